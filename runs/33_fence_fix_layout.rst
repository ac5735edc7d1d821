Fence close ordering: the fix, the top placed from its earlier placement, and the sign-off runs
=================================================================================================

The bench's fences run gained a case, close_done_backlog, in which domain
31's ``close_done_`` waits behind those of thirty other domains while a write
of its fourth epoch is tagged. On the RTL of 3937bf5 it fails::

  ERROR cycle 9819: write 426 (epoch 4) reached CHI while write 422 of
  epoch 1 was still open

The fence unit advanced the domain's oldest epoch when the fence completed,
so the tagger took a fourth fence and reused the number of an epoch that the
slices still held as the oldest. The fix counts a completed fence as open
until its ``close_done_`` has been sent. The first form (395673d) added the
fence unit's announce flags to the tagger's open count. The second
(b147661) keeps the fix inside the fence unit, which gives the tagger the
oldest epoch that the slices hold, one behind while the ``close_done_`` is
outstanding. The two are the same modulo four, and every bench run passes
on both in the four-state simulator.

Top placement
-------------

The slice's RTL did not change, and the slice was rebuilt from the checkout
to the same layout as 1a07f20 (+21.5 ps setup, +15.5 ps hold, 870 notch-pin
markers). The top did not place as before:

=== ========================================== ============ ============ ===============================
run netlist and change                         placed WNS   after tree   global route overflow
=== ========================================== ============ ============ ===============================
1   3937bf5, before the fix (reference)        -100.1 ps    -9.1 ps      20 tracks (1104345)
2   395673d, announce flags to the tagger      -155.1 ps    -179.7 ps    378 tracks
3   run 2 with placement effort high           -337.8 ps    not run      not run
4   run 2 without register spreading           -155.1 ps    not run      not run
5   b147661, fix inside the fence unit         -108.1 ps    -91.4 ps     411 tracks
6   b147661 as a change on run 1's placement   -4.1 ps      -33.3 ps     30 tracks
=== ========================================== ============ ============ ===============================

Runs 2 and 5 placed the units elsewhere: the tagger moved 36 um east, the
fence unit to the center's east edge, and response queue 1 into the north
channel. Their global routes overflowed north of the center, where the links
of slices 2 and 3 leave along the north strip for the east edge registers
(325 and 269 link nets in the overflowing gcells of run 5). Runs 3 and 4
changed the two placement settings that the worst paths pointed at, and were
not kept.

From a2a1ea9 the top's placement stage places the RTL of 3937bf5 in a build
folder of its own and takes the present netlist as a change on that
placement: 2 of 74,204 register, block and port inputs take another signal,
169 gates come and 36 go. Only the new cells are legalized, and setup is
repaired once more. The base's RTL is the present RTL with a patch that the
flow applies and checks file by file against the base commit's checksums.

Routed top
----------

================================ ======================
figure                           top of a2a1ea9
================================ ======================
routed, before repair            -11.9 ps setup, +1.0 ps hold
capture drive repair             -61.1 ps before, +1.9 ps after (13 cells)
final, flow's extraction         +1.9 ps setup, +3.7 ps hold
router markers, wiring faults    0, 0
cells, cell area                 119,501, 16,261.6 um2
SLVT cells, hold buffers         18.4 %, 6.28 %
scan chains                      8 x 2,127 flops, 10 lockup latches
================================ ======================

Checks of the project's own on this layout
------------------------------------------

================================ ============================================
check                            result
================================ ============================================
flat timing, every mode          setup +6.1 ps, hold +1.5 ps; shift +145.2 ps
port-path skew                   up to 56.3 ps slow, 35.8 ps fast (listed)
scan_en, shift                   steady 1,898.9 ps before an edge at the pin
cell mix                         SLVT 3.1 % slice, 18.4 % top; hold buffers
                                 3.20 % and 6.28 %
own drop, top, slice, levels     2.69/3.92 %, 0.62/0.59 %, 3.38/4.58 %
                                 (VDD/VSS, listed; the grid is unchanged)
reset, memory test, scan shift   pass on the final netlists
================================ ============================================

Sign-off runs
-------------

The runs were made with the command's version 1.6d, each in its own output
folder. The slice's whole run (``-j 4 --record``, 52 minutes) on the RTL of
395673d, whose slice is the present one::

  SIGNOFF PASS wsb_slice: 27 passed; not applicable: frozen, antenna,
  rebuilt, levels, goals, faults, record

It reads setup +23.4 ps and hold +15.0 ps in all four modes, drop 0.32 %,
power 72.1 mW, coverage 99.68 % of lines and 99.45 % of branches, and
mutants 28 of 30 and 20 of 20.
A second whole run (``-j 4 --record``, 50 minutes) on the RTL and bench of
f9901de said SIGNOFF PASS with the same figures.

The top of a2a1ea9 passed slack (+6.4 ps setup, +2.9 ps hold), DRC and the
layout checks, and failed clocks on the typical corner's clock slew::

  fail slew/func/TT: 61.73 ps (at most 60), port_rst[1]$_DFF_P_/CLK;
  18 of 17090 pins over

The finishing stage's bound on leaf slew at the slow corner went from 85 to
70 ps (e5cf3c1), which made three leaves stronger. The runs on the top of
e5cf3c1:

============================ ==================================================
run                          result
============================ ==================================================
timing (``-j 6 --record``)   slack 84 of 84 (+7.2 ps setup, +1.9 ps hold),
                             electrical 25 of 25, constrained 33 of 33, sdc 39
                             of 39, exceptions, corners, parasitics, levels;
                             clocks 40 of 45, the typical corner's slew in
                             four modes (listed) and the stale port-skew row
DRC (``-j 4``, 44 minutes)   PASS, 305 of 1,521 windows
layout (``-j 2``)            lock, size, structure, design, equiv 6 of 6,
                             crossings 15 of 15, grid, LVS 7 of 7, power
                             (351.1 mW), routing, gatesim 24 of 24; ir open
                             (2.098 % and 2.143 %, listed), placement and
                             macros open (tool rows)
rtl (``-j 2``)               6 of 6
function (``-j 2``), bench   bench 16 of 16, coverage 99.56 % and 99.18 %,
of f9901de                   goals (556 lines per 1,000 cycles, fence latency
                             7), mutants 26 of 30 and 16 of 20
============================ ==================================================

::

  fail slew/func/TT: 61.279 ps (at most 60),
  u_crossbar.g_slice[0].u_req_fifo.entry[0][6]$_DFFE_PP_/CLK;
  18 of 17090 pins over

With the stronger leaves the worst clock pin reads 66.2 ps at the slow
corner, and the typical corner still finds 18 pins over its limit: the clock
wires' RC keeps the typical slew close to the slow one, so a bound at the
slow corner does not stand in for the typical one. The miss is listed.

The goals item of the timing run has no bench figures in a run without the
bench, as before; it passes in the function run. The first layout run on
this top was ended by the machine's memory beside the timing and function
runs, and was made again alone. In the function run the command's proofs of
the survivors were ended by memory too (``yosys exited with -9``), so no
survivor is proved equivalent.

The draw's survivor 29 (bit 0 of a slot's fence epoch forced to 1 in port
0's response queue, slot 21) is caught by the fences run's case
fence_slot_parity, and the case close_done_backlog_empty shows survivor 7's
fault for domain 31 (a write of epoch 4 reaching CHI while a write of epoch
2 is open). The draw puts survivor 7 on domain 3 alone, whose close_done
waits behind three domains at most, so it still survives. The survivors 8,
11, 19, 91, 100, 106 and 107 are unchanged from run record 32.

Not run here: a comparison of the top's hand-off views' timing with the
flat timing, and CI on the final commit.
