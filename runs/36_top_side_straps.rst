Top grid: the left-out band's pair beside the die-wide pair
==========================================================

The top of aa7cb6a passed every sign-off check but its static drop and the
two tool rows. The drop check read 2.085 % (VDD) and 2.130 % (VSS) against
the top's 2.0 %, at u_slice3 (run record 35).

Cause
-----

The grid stage leaves out the two-pair band of the upper slices' long-pin
row (pin middles at y = 285.12 um), because the die-wide M6 pair at 284.58
(VSS) and 285.156 um (VDD) lies on it. The sign-off drop model draws a
slice's current at the middle of each of its M5 supply pins. With the band
left out, each pin's current reaches M6 through the one 1x2 V5 via at the
die-wide strap of its net (5.9 ohm), since the next crossing is 10.8 um of
0.12 um M5 away. On the lower row, where no pair meets the band, u_slice1
read 1.62 %.

A trial on the signed-off layout of aa7cb6a drew the band's missing straps
beside the die-wide pair, with its vias, and ran the command's drop model on
that database (signal wiring left as it was, so it shows the drop only):

================================= ============== ============== ==============
figure                            aa7cb6a        one pair       two pairs
================================= ============== ============== ==============
drop, VDD                         2.085 %        1.62 %         1.62 %
drop, VSS                         2.130 %        1.80 %         1.80 %
worst, VDD                        u_slice3       u_slice1       u_slice1
================================= ============== ============== ==============

Fix
---

The stitch stage now starts by drawing the pair beside the die-wide pair,
at the band's width and spacing and on the side of the row's middle, with
the die-wide pair's own V5 and V6 vias at each M5 shape and M7 strap of its
net that it crosses (fe7ba0d). The die-wide pair stands in for the band's
other pair, and a one-pair band that meets a die-wide pair gets nothing
more. Drawing the straps after placement leaves the placement as it was,
since the placer's router model reads the grid. The two straps take 13 M6
tracks across the upper row and carry 136 V5 and 66 V6 vias::

  row at y = 68.521: the die-wide pair at 68.580 stands in for its one pair
  VSS strap at 285.516 um: 68 V5 vias (66 slice pins), 33 V6 vias
  VDD strap at 285.876 um: 68 V5 vias (66 slice pins), 33 V6 vias

The script stops when a strap would meet another M6 shape, when a net is
already routed, or when a slice pin under a strap has no via. It was seen to
fail on a strap drawn in its way and on the routed database.

Layout
------

The top was built again from the stitch stage at 8 threads, on the slice of
aa7cb6a, in 17 minutes.

================================ ====================== ======================
figure, flow's extraction        top of aa7cb6a         top of fe7ba0d
================================ ====================== ======================
placed (repaired)                -67.6 ps               -67.6 ps (the same)
global route overflow            22 tracks              18 tracks
setup, slow                      +9.8 ps                +2.0 ps
hold, fast                       +2.4 ps                +3.9 ps
cells, cell area                 116,462, 16,083 um2    115,638, 16,008 um2
SLVT cells, hold buffers         22.0 %, 6.47 %         18.1 %, 6.24 %
router markers                   0                      0
================================ ====================== ======================

Sign-off runs
-------------

The runs were made with the command's version 1.6d on the top of fe7ba0d,
each in its own output folder, with the slice's whole run of record 35 in
place. The RTL and the bench are those of record 35, and their runs were
made again on 8214f64 and e1977ce, which change only documents.

============================ ==================================================
run                          result
============================ ==================================================
top timing (``-j 6``,        slack 84 of 84 (+2.2 ps setup, +3.6 ps hold in
``--record``, 86 minutes)    every mode), clocks 44 of 44 (typical slew
                             50.5 ps at most, 0 of 17,090 pins over),
                             electrical 25 of 25, constrained 33 of 33, sdc 39
                             of 39, exceptions, corners, parasitics
top layout (``-j 2``, 41     lock, size, structure, design, equiv 6 of 6, grid,
minutes)                     crossings 15 of 15, LVS 7 of 7, power, routing 6
                             of 6, gatesim 24 of 24, levels; ir failed only on
                             its pending row, which no longer held a miss;
                             placement and macros open (tool rows)
top power and ir (``-j 2``,  power 352.65 mW, ir 2 of 2 (1.62 % VDD, 1.71 %
19 minutes), after the ir    VSS)
row was removed
top DRC (``-j 4``, 54        PASS, 305 of 1,521 windows
minutes)
top rtl (``-j 2``)           6 of 6
top function without         bench 16 of 16, coverage 99.56 % of lines and
mutants (``-j 2``, 8         99.17 % of branches, goals (556 lines per 1,000
minutes)                     cycles, fence latency 7)
top mutants (``-j 1``, 69    27 of 30 and 16 of 20; survivors 7, 10, 19, 91,
minutes)                     100, 106 and 107, as in record 35
============================ ==================================================

Excerpts::

  ir           2 of 2 items passed
    drop/VDD: 1.6163 % (at most 2), 11.3 mV at u_slice1 (287.368, 90.163)
    drop/VSS: 1.7104 % (at most 2), 12 mV at hold178259 (134.541, 195.48)
  setup/func/SS 0.002195 ns (at least 0), u_slice0/wdat_ready to
    u_crossbar.beat_copy[433]$_DFFE_PP_/D
  hold/func/FF 0.0036 ns (at least 0), u_fence_unit.oldest_drained[12]$_DFF_P_/QN
    to u_fence_unit.announce_epoch[18]$_DFFE_PP_/SI

Own checks on the final netlists: flat timing +2.3 ps setup and +3.9 ps hold
in every mode, with the port-path skew at 54.7 ps (slow) and 30.8 ps (fast)
against 25 ps (listed, down from 64.2 and 37.9); reset 33 of 33, memory
test 51 of 51 with its faulty-macro run, scan shift 74 of 74. The project's
own drop run at the planning loads reads 2.69 % (VDD, unchanged) and 3.38 %
(VSS, from 3.92 %) at the slice pins, and both levels added 3.22 % and
3.90 % (listed).

Surviving faults 7, 91, 100, 106 and 107 were each emulated on a copy of
the RTL. All passed the twelve bench runs, and none could be given a bench
case that sees it at the pins. The README gives the reason for each, worked
out by hand and not proven.

Not run: CI on this layout.
