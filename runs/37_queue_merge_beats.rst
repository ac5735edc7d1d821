Queue ahead of the tracker: no line with a write in flight, both levels laid out again
======================================================================================

The repair of 0152780 keeps every line with a write in flight out of the queue
ahead of the tracker, so that the queue's head waits only for a tracker entry.
Both levels were laid out again for it, and their sign-off runs were made
again.

Cause
-----

Since ff35d89 a line in that queue took merges, and since 74f2c4c the lookup
took lines with writes in flight and left them open until they stood at the
head. The queue orders lines by lookup, not by tagging, so its head could wait
for the W beat of a write tagged after a line that waited behind it. That beat
follows, on its port, the beats of earlier writes to another slice, and those
writes could wait through a held overflow line for a fence over the line
behind the head. With legal traffic on both ports and every Comp returned, the
ports stopped taking W beats and the fence was never answered.

Repair
------

The lookup takes only a line with no write taken, queued or in progress, from
the data side's per-line busy vector. A line that the lookup may pick in this
or the next cycle, one being looked up or fetched, and the queue head once the
tracker has an entry for it take no merge; a write to such a line allocates a
line of its own. A merge into any other line of the queue takes that line out
of the queue again until the merge has been written, so lines waiting for a
full tracker keep taking merges. A ready line with a write in flight closes
once the tracker has a free entry, so that a line written every cycle drains
and is looked up. The queue itself still fills ahead of the tracker, so a
freed entry is taken again at once and the edge run keeps 500 lines per 1,000
cycles.

A first version that reserved a tracker entry at the lookup, so that the queue
never held more lines than free entries, met the fault but gave 494 lines per
1,000 cycles in the edge run, because every freed entry then waited for the
lookup. It was not committed.

Bench
-----

Two cases were added to the merges run, written from the interface and the
plan by an author other than the RTL's:

* queued_merge_late_beats (690ff01) drives the stop: slice 1's Comps are held
  while port 1 fills its tracker and puts four lines in its queue, port 0
  writes a line and a fence of domain 0, then writes to slice 3 that wait
  for that fence, and last four merges into the queued lines whose beats
  stand behind the others on port 0. On the RTL of 2b14441 it fails at 44
  and 80 tracker entries::

    ERROR cycle 39949: block stopped: fence 3992 of domain 0 not answered
    within 2000 cycles after slice 1's Comps went out, line 103cc4b7b of
    domain 0 never sent, port 0 took 0 of the 4 beats of its merges into the
    queued lines (wready 0), 0 transactions open at the interconnect

  On 0152780 the fence is answered 90 cycles (126 at 80 entries) after the
  release. Two of the merges joined their queued lines and two took lines of
  their own, which the interface leaves free.
* ready_line_drain_ways (fd42ae1) streams writes into a ready line and into a
  held line in every way of every set, slice s working in way s. It was added
  for three faults of the slice's mutant draw on the new ``draining`` term
  (101, 105 and 108 below), and fails on each of them applied by hand, for
  example::

    ERROR cycle 46592: slice 2 set 8: ready line 0675b2708 in way 2 did not
    reach CHI within 51 cycles of the B of its first write while 34 writes to
    it streamed

  Each of the three faults was applied to each of the 128 lines in turn, and
  the case caught all 384. The merges run now ends at cycle 51,930 (55,250
  at 80 entries), and its watchdog was raised from 50,000 to 60,000 cycles.

A scratch random stress bench, outside the repository, drove both ports over
all four slices with fences in several domains. It stopped in 24 of 30 seeds
on 2b14441 at 44 entries (7 of 10 at 80), and in none on 0152780 (30 seeds at
44 entries, 10 at 80). A
scratch single-slice rate bench (full lines from both ports to one slice,
Comp 20 cycles after each request, lines counted by REQ over 4,000 cycles
after 500 of warm-up) carried 961, 1,000, 1,000 and 961 lines over four
seeds at 44 entries and 986 to 1,000 at 80, the same on both RTLs; the plan's
Throughput section gives that figure.

On 0152780 every bench run passes at 44 entries (workload 556, edge 500 lines
per 1,000 cycles, fence latency 7), and merges and orders pass at 80. A line
streamed every cycle now reaches CHI every 41 to 42 cycles and its port takes
one write every 6.2 cycles (4.6 to 5.1 before), because a ready line with a
write in flight closes once the tracker has room. ``make edge-band`` still
reads 490, as on 2b14441.

Layouts
-------

Both levels were built from the checkout at 8 threads. The top's base
placement (the RTL of 3937bf5) was placed again on the new slice's views.

================================ ====================== ======================
figure, flow's extraction        layouts of fe7ba0d     layouts of 0152780
================================ ====================== ======================
slice synthesis cells            65,537                 67,207
slice setup, slow                +26.9 ps               +24.2 ps
slice hold, fast                 +16.0 ps               +16.5 ps
slice cells, cell area           77,790, 12,715 um2     81,921, 13,035 um2
slice rule-check markers         513                    464
top placed (repaired)            -67.6 ps               -38.5 ps
top global route overflow        18 gcell edges         122 gcell edges
top setup, slow                  +2.0 ps                +6.2 ps
top hold, fast                   +3.9 ps                +6.1 ps
top cells, cell area             115,638, 16,008 um2    114,005, 16,002 um2
top SLVT cells, hold buffers     18.1 %, 6.24 %         21.1 %, 5.91 %
top clock-pin slew, typical      49.0 ps                48.0 ps
router markers, top              0                      0
================================ ====================== ======================

The slice grows by 4,100 cells with the per-line busy vector and the queue's
compaction. The top's global route left 122 gcell edges one track over, 70
of them along the centre region's lower edge and the rest at the mouths of
the channels on the die's top and bottom edges, against the 80 that the
route stage allowed. The detailed router cleared all of them, and the stage
now allows 130 (413ba90).

The first finished top (on 413ba90) failed two checks:

* Sign-off's electrical check found ``gpu0_awfence`` meeting logic with no
  buffer. Setup repair in the base placement had rebuilt the logic behind it
  and taken its port buffer away. The finishing stage now gives a buffer
  back to every input that meets logic directly: ``gpu0_awfence`` and scan
  inputs 0, 1, 2 and 35 took one (787b809).
* The flat timing missed setup by 12.8 ps at ``chi0_txdat_flit[8]`` and hold
  by 15.7 ps at ``u_edge0.slice_rxrsp_flit[8]``, with the slices' registers
  37 ps before the top's. The tree builder balances each slice clock pin
  with the view's latest latency (289.5 ps), while the slice's registers sit
  281.6 ps behind the pin on average, and the port budgets count from the
  mean of every register of the flat design. The slice's mean latency is now
  written from the routed slice, and the finishing stage puts a BUFx4 in
  front of each slice clock pin until that mean meets the top's. Its routed
  hold repair keeps 6 ps instead of 2, because two input paths that met 2 ps
  there missed the flat timing by 1.1 ps on the first try (8f11e95).

================================ ====================== ======================
flat timing, every mode          first top of 0152780   final top of 0152780
================================ ====================== ======================
setup, slow                      -12.8 ps               +6.2 ps
hold, fast                       -15.7 ps               +1.7 ps
slice registers less top, slow   -34.1 to -37.8 ps      -1.6 to +1.5 ps
port-path skew, slow and fast    67.6 ps, 43.6 ps       31.3 ps, 25.2 ps
scan_en, shift, before an edge   1,973 ps               1,939 ps
================================ ====================== ======================

Sign-off timing and the ECO round
---------------------------------

The first sign-off timing run of the finished top read hold at -1.4 ps on
one input path, ``chi3_txdat_lcrdv`` to ``u_edge3.slice_txdat_lcrdv``, in
every mode, where the finishing stage read +6.1 ps. The sign-off timer counts
the port budgets from the arrival at one register of its choice, here 18 ps
before the mean that the flow's constraints use at the fast corner. The ECO
round (``make wsb_top_eco``) read the same path at +1.3 ps of hold with the
sign-off parasitics, added one hold buffer and routed two nets again, with no
router marker. The delivered top is that of the ECO round, and every run
below was made on it.

Sign-off runs
-------------

The runs were made with the command's version 1.6d, each in its own output
folder, the timing runs with ``--record``. Earlier top runs on the layouts
before 787b809 and 8f11e95 were stopped once those faults were found. Two top
mutant runs were stopped when the machine's free memory fell under 1 GB
beside the timing, DRC and layout runs, the first by hand, which also ended
the runs started with it, the second by a watch on free memory; the third
ran beside the timing and DRC runs alone.

============================ ==================================================
run                          result
============================ ==================================================
slice, whole, bench of       SIGNOFF PASS, 27 checks: setup +22.7 ps, hold
ad39353 (``-j 5``,           +16.0 ps in all four modes, power 71.3 mW, drop
``--record``, 65 minutes)    0.32 % and 0.28 %, coverage 99.69 % of lines and
                             99.45 % of branches, mutants 28 of 30 and 17 of
                             20, bench 15 of 15, gate-level runs 24 of 24, DRC
                             on 65 of 324 windows
slice function (``-j 4``,    bench 15 of 15, coverage 99.69 % and 99.45 %,
19 minutes), bench of        mutants 28 of 30 and 20 of 20 (survivors 8 and 16;
ed67cf6                      101, 105 and 108 caught)
top timing (``-j 6``,        slack 84 of 84 (+10.7 ps setup, +2.0 ps hold in
``--record``, 81 minutes)    every mode), clocks 44 of 44 (typical slew 47.1 ps
                             at most, 0 of 17,090 pins over), electrical 25 of
                             25, constrained 33 of 33, sdc 39 of 39,
                             exceptions, corners, parasitics
top DRC (``-j 4``, 58        PASS, 305 of 1,521 windows
minutes)
top layout (``-j 2``, 44     lock, size, structure, design, equiv 6 of 6, grid,
minutes)                     crossings 15 of 15, LVS 7 of 7, power (348.6 mW),
                             ir (1.61 % and 1.60 %), routing 6 of 6, gatesim
                             24 of 24, levels; placement and macros open (tool
                             rows, seen again with 1.6d)
top rtl (``-j 1``)           6 of 6
top function without         bench 16 of 16, coverage 99.56 % of lines and
mutants (``-j 2``), bench    99.18 % of branches, goals (556 lines per 1,000
of ed67cf6                   cycles, fence latency 7)
top mutants (``-j 1``),      27 of 30 and 16 of 20; survivors 7, 11, 19, 91, 100, 106 and 107, the faults of record 36 (11 was 10)
bench of ed67cf6
============================ ==================================================

Excerpts::

  slice:  SIGNOFF PASS wsb_slice: 27 passed; not applicable: frozen,
          antenna, rebuilt, levels, goals, faults, record
          figures: setup_slack_ns=0.022687 hold_slack_ns=0.015967
  top timing, first run: fail hold/func/FF: -0.001425 ns (at least 0),
          chi3_txdat_lcrdv to u_edge3.slice_txdat_lcrdv$_DFF_P_/D; 1 of
          36740 endpoints miss
  top timing: PASS  slack        84 of 84 items passed
          PASS  clocks       44 of 44 items passed
          figures: period_ns=0.8333 setup_slack_ns=0.010678
          hold_slack_ns=0.001965
  top layout: PASS  ir           2 of 2 items passed
          OPEN  placement    3 of 4 items passed
          OPEN  macros       14 of 15 items passed
          SIGNOFF PARTIAL wsb_top (not signed off): 13 passed; open:
          placement, macros
  top DRC: PASS  drc          3 of 3 items passed

Checks of the project's own
---------------------------

================================ ============================================
check                            result on the delivered layouts
================================ ============================================
flat timing, every mode          setup +6.2 ps, hold +1.7 ps; shift +65.3 ps
slice registers less top         -1.6 to +1.5 ps (slow), -7.0 to -2.8 ps
                                 (fast)
port-path skew                   up to 31.3 ps slow, 25.2 ps fast (listed)
scan_en, shift                   steady 1,939 ps before an edge at the pin
                                 and 138 ps after
cell mix                         SLVT 3.4 % slice, 21.1 % top; hold buffers
                                 4.38 % and 5.91 %
own drop, top, slice, levels     2.69/3.38 %, 0.66/0.71 %, 3.42/4.17 %
                                 (listed)
reset, memory test, scan shift   33 of 33, 51 of 51, 74 of 74 (ECO netlist)
slice rule check (OpenROAD)      464 markers, none at notch pins (listed)
================================ ============================================

Not checked
-----------

The slice's whole run was made on the bench of ad39353, before
ready_line_drain_ways was added, and only its bench, coverage and mutant
checks were run again on the bench of ed67cf6. Slice survivors 8 and 16 are
the two faults of run record 35 (16 was 15 there), which change nothing at
the block's pins.

No single whole top run was made; the groups ran in separate folders. The
release script's new first timing run and ECO round (scripts/signoff.sh) were
not run as a whole; the same steps were run by hand here. ``make ci`` builds
the top without the ECO round, so its top lacks the one hold buffer.

queued_merge_late_beats does not check that it reached the stop state; that
was seen once with probes on 2b14441, with slices 1 and 3 and set 12 only.
The bound of ready_line_drain_ways (51 cycles) lies well above the 26 cycles
seen. The scratch stress and rate benches are outside the repository. The
slice's own drop rose from 0.48 % to 0.71 % with the larger slice and is
listed, not examined.
