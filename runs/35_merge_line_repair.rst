Merge line repair: both levels laid out again, and the sign-off runs
====================================================================

The repair of 74f2c4c changes the slice's tag pipeline in two places. An
allocation into an overflow line now closes the older lines of its address in
the home set that the decision looked up, and a line closes to merges once it
stands at the head of the queue ahead of the tracker with an entry free. The
tracker lookup no longer waits for a line with no write in flight, and the
data side's per-line busy vector, which had no other reader, is gone.

Cause
-----

Since ff35d89 readiness no longer closes a line. Two parts of the tag
pipeline still relied on it:

* An overflow allocation registered an empty hit vector, and the new line
  lies in another set, so the lines of its address in the home set stayed
  open. A later write of their domain merged into the older line, which then
  reached CHI with the later bytes ahead of the overflow line.
* The lookup took only a line with no write in flight, and the queue head
  took its entry only once no write into it was in flight. A line written
  every second cycle therefore never reached the tracker, and at the head of
  the queue it held back every line of its slice.

Bench
-----

Two cases were added to the merges run, written from the interface and the
plan (5dff6b5, acdba1e). Each fails on the RTL of f88d7ca and passes on
74f2c4c, at 44 and 80 tracker entries::

  ERROR cycle 31146: line 1d8ac4dc9 reached CHI 5 times, enables ff ff00
  ff0000 ffffffff ffffffff, expected six lines, the last two of writes 2847
  and 2848
  ERROR cycle 33182: round 1: fence of domain 1 in slice 2 answered 634
  cycles after its AW while line 0ff76a751 took writes, limit 200

After the repair the streamed line first reaches CHI 36 to 42 cycles after
its stream starts and the other port's fence is answered in 107 to 114
cycles. The port then takes one write every 4.6 to 5.1 cycles (3.0 before),
because every closed line of the address waits for the Comp of the one
before it.

set_full_order failed on the repaired RTL. In its rounds the fence's epoch
close reached the slice while the fifth write was still stalled, so every
line of the set became ready and the write took an overflow line, whose order
against the set the interface leaves free. The overflow line now reaches the
tracker before the set's older lines because its first write no longer holds
back its lookup. The case now presents its fence once four lines of the set
have completed (0a857b1), so that each later write stalls and readies the
oldest line as its comment says, and it fails on a scratch RTL whose stall
readies the youngest line. tracker_line_pairs mapped more streams than there
are domains at 80 entries, which failed the orders run there on both RTLs;
pairs above 32 now share domains (136daa2).

Layouts
-------

Both levels were built from the checkout at 8 threads. The top's base
placement (the RTL of 3937bf5) was placed again on the new slice's views and
came out different from record 33's.

================================ ====================== ======================
figure, flow's extraction        layouts of dd19167     layouts of aa7cb6a
================================ ====================== ======================
slice setup, slow                +21.5 ps               +26.9 ps
slice hold, fast                 +15.5 ps               +16.0 ps
slice cells, cell area           78,444, 12,763 um2     77,790, 12,715 um2
slice rule-check markers         538                    513
top placed (repaired)            -4.1 ps                -67.6 ps
top global route overflow        30 tracks              22 tracks
top setup, slow                  +5.5 ps                +9.8 ps
top hold, fast                   +3.5 ps                +2.4 ps
top cells, cell area             119,503, 16,263 um2    116,462, 16,083 um2
top SLVT cells, hold buffers     18.4 %, 6.28 %         22.0 %, 6.47 %
top clock-pin slew, typical      37.5 ps                53.1 ps
router markers, top              0                      0
================================ ====================== ======================

The first top finish (on 74f2c4c) left the capture-mode path from
``core_rst_n`` through port 1's reset mask to ``gpu1_awready`` at -7.9 ps in
the flat timing, after the drive repair had no cell left slewing past its
limit. Three hold buffers that the mission output needs stand in front of the
pin. The finishing stage now moves the other cells of such paths to the SLVT
flavour (aa7cb6a), which keeps their place and wires: four cells moved, and
the path reads +46.6 ps.

Sign-off runs
-------------

The runs were made with the command's version 1.6d, each in its own output
folder. The first top layout run was stopped after 12 minutes by a memory
guard while the timing and DRC runs ran beside it, and a first function run
with mutants was stopped when its equivalence proofs (18 GB) met the slice's
whole run; both were run again alone.

============================ ==================================================
run                          result
============================ ==================================================
slice, whole, bench of       SIGNOFF PASS, 27 checks: setup +28.9 ps, hold
58b31d0 (``-j 5``,           +14.7 ps in all four modes, power 71.6 mW,
``--record``, 61 minutes)    coverage 99.68 % of lines and 99.44 % of
                             branches, mutants 28 of 30 and 19 of 20, bench 15
                             of 15, gate-level runs 24 of 24, DRC on 65 of 324
                             windows
slice, whole, bench of       SIGNOFF PASS, 27 checks, the same figures but
6243e21 (``-j 5``,           drop 0.27 % (VDD and VSS) and mutants 28 of 30 and
``--record``, 49 minutes)    20 of 20
top timing (``-j 6``,        slack 84 of 84 (+8.9 ps setup, +0.2 ps hold in
``--record``, 72 minutes)    every mode, the capture path to gpu1_awready at
                             +39.0 ps), clocks 44 of 44 (typical slew 53.0 ps
                             at most, 0 of 17,090 pins over), electrical 25 of
                             25, constrained 33 of 33, sdc 39 of 39,
                             exceptions, corners, parasitics
top DRC (``-j 4``, 53        PASS, 305 of 1,521 windows
minutes)
top rtl (``-j 2``)           6 of 6
top layout (``-j 2``, 36     lock, size, structure, design, equiv 6 of 6, grid,
minutes)                     crossings 15 of 15, LVS 7 of 7, power (352.9 mW),
                             routing 6 of 6, gatesim 24 of 24, levels; ir open
                             at 2.085 % and 2.130 % (listed), placement and
                             macros open (tool rows, seen again with 1.6d)
top function without         bench 16 of 16, coverage 99.56 % of lines and
mutants (``-j 2``), bench    99.17 % of branches, goals (556 lines per 1,000
of 6243e21                   cycles, fence latency 7)
top mutants (``-j 1``, 67    27 of 30 and 16 of 20; survivors 7, 10, 19, 91,
minutes), bench of 6243e21   100, 106 and 107, the forms of record 34 (10 is
                             its 11, and 8 in the busy vector is gone with
                             the vector)
============================ ==================================================

Excerpts::

  slice:  SIGNOFF PASS wsb_slice: 27 passed; not applicable: frozen,
          antenna, rebuilt, levels, goals, faults, record
          figures: setup_slack_ns=0.028884 hold_slack_ns=0.014731
  top layout: OPEN  ir           0 of 2 items passed
          fail drop/VDD: 2.0853 % (at most 2), 14.6 mV at u_slice3
          (287.368, 293.236)
          fail drop/VSS: 2.1304 % (at most 2), 14.9 mV at u_slice3
          (287.56, 293.232)
          SIGNOFF PARTIAL wsb_top (not signed off): 12 passed; open:
          placement, macros, ir
  top DRC: PASS  drc          3 of 3 items passed
  top timing: hold/func/FF 0.000197 ns (at least 0),
          u_fence_unit.report_now_failed[7]$_DFF_P_/QN to
          u_fence_unit.report_now[28]$_DFF_P_/SI
          output_setup/capture/SS 0.039018 ns (at least 0), core_rst_n to
          gpu1_awready
          figures: setup_slack_ns=0.008862 hold_slack_ns=0.000197

The slice's first whole run left three survivors: 8 (``rst`` stuck at 1 in
the slice's memory-test start pulse), 15 (bit 2 of a line timer's write
address inverted) and 101 (the new home-set term of ``closed_by_newer`` stuck
at 0 for line 38). The merges run gained domain_switch_ways (6243e21), a
domain change on a line in every way of every set, which fails on a scratch
RTL with 101 applied and catches it in the second run. 8 and 15 get no case,
because neither changes the block's pins. The TAP sets ``mbist_start`` only
while the core is in reset, and the start and the slice's reset reach the
pulse through the same two flops, so ``rst`` is 1 whenever the pulse's other
terms are. The mutated cell of 15 is the reset clear of line 108's timer,
which then clears line 104's; line 108's timer is written again at its
allocation and read only while the line is valid. A sweep of the core reset's
release against the start, and a probe of line 108 after every reset, showed
neither mutant at the pins in simulation.

The top's hold of +0.2 ps is on a scan path inside the fence unit, which
meets with the 8 ps of hold uncertainty counted in. The ECO round was not run
on this layout.

Checks of the project's own
---------------------------

================================ ============================================
check                            result on the layouts of aa7cb6a
================================ ============================================
flat timing, every mode          setup +10.0 ps, hold +2.4 ps; shift +162.9 ps;
                                 capture +10.0 ps (-7.9 ps on the first finish)
port-path skew                   up to 64.2 ps slow, 37.9 ps fast, both at
                                 u_slice2 (listed)
scan_en, shift                   steady 1,963 ps before an edge at the pin and
                                 163 ps after
cell mix                         SLVT 2.4 % slice, 22.0 % top; hold buffers
                                 3.37 % and 6.47 %
own drop, top, slice, levels     2.69/3.92 %, 0.48/0.47 %, 3.22/4.44 %
                                 (listed)
reset, memory test, scan shift   33 of 33, 51 of 51, 74 of 74
slice rule check (OpenROAD)      513 markers, none at notch pins (listed)
================================ ============================================

Not checked
-----------

The top's port-path skew grew from 50.1 to 64.2 ps with the new placement and
is listed, not repaired. The bench's streamed-line case stops at 250 writes,
because the bench numbers the writes to one line in a byte, so it runs about
1,000 cycles instead of the 4,000 of the fault's description. The bench was
run at 80 tracker entries by hand on scratch copies, not in the sign-off list.
