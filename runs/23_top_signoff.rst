Top sign-off runs of the useful-skew layout
==========================================

The top of commit 877bcbc takes the slice of 562f530 unchanged and differs
from the layout of ``runs/21_signoff_runs.rst`` only by the finishing
stage's useful skew (``runs/22_top_useful_skew.rst``). Its sign-off ran as
four runs of the command, each with its own output folder, because a whole
run does not fit the machine's memory and the constraint audit runs one
core a mode:

============================== ============================================== ============
run                            checks                                         cores
============================== ============================================== ============
timing (``--record``)          slack, clocks, electrical, parasitics,         8
                               corners, sdc, constrained, exceptions,
                               levels, goals, faults, record
layout and netlist             lock, design, size, structure, grid, equiv,    2
                               lvs, crossings, power, ir, routing,
                               placement, macros, gatesim, antenna,
                               rebuilt, frozen
rtl                            rtl                                            2
drc                            drc                                            6
============================== ============================================== ============

The bench, coverage and mutant checks read only the RTL and the bench,
which have not changed since their run on 6fcf76d, and were not run again.

The runs started at 18:34 (DRC), 18:37 (timing), 18:44 (layout and
netlist) and 19:52 (rtl), beside one another, and the timing run ended last
at 21:05. A fifth run, ``--only bench,goals``, gave the goals check the bench
figures that the timing run does not measure. Memory peaked at 43.4 GB
(19:06, with the layout run in its equivalence, LVS and crossing checks
beside the other two), within 4 GB of the machine.

::

  PASS   lock, design, size, structure, grid, equiv, lvs, crossings
         (13 of 13), rtl, power, ir, routing (6 of 6), drc, electrical
         (25 of 25), parasitics, corners, slack (84 of 84 items), sdc
         (39 of 39), constrained (33 of 33), exceptions (3 of 3), goals
         (separate run: 555 lines per 1,000 cycles, fence latency 7)
  FAIL   clocks (40 of 44): slew at the typical corner
  OPEN   placement, macros (tool rows), gatesim (22 of 24, edge), bench
         (15 of 16, edge, separate run), levels (the slice's run is OPEN)
  N/A    rebuilt, frozen, antenna, faults, record (figures written)

The slack check failed only on the pending row for the old setup miss,
which nothing failed under any more, and the row has since been removed.
The goals check of the timing run erred for want of the bench figures, and
passed in the run that measured them.

=============================== ========================================
item                            runs of 877bcbc
=============================== ========================================
setup, every mode               +7.2 ps (func, slow corner)
hold, every mode                +1.8 ps (fast corner)
timed endpoints                 148,560, of which 4,616 under the 19
                                exceptions
clock-pin slew, typical         70.1 ps at 10 of 16,470 pins (60 allowed)
static drop                     1.40 % VDD (9.8 mV), 1.15 % VSS
power, typical corner           352.2 mW, 300.8 mW of it in the slices and SRAMs
DRC windows                     289 of 1,444, clean; 330,002 markers in
                                17 rules that stock blocks break too,
                                not judged
LVS                             metal and vias traced to the cells' pins;
                                no device extraction in the kit
gate-level runs                 22 of 24 (edge on both netlists)
=============================== ========================================

The ten slow clock pins hang on one leaf of the top's tree,
``clkbuf_leaf_707``, a BUFx4 whose ten registers (eight request-FIFO
registers of slices 0 and 2 and two held-beat copies) lie spread over the
center region. They reach 104.9 ps of slew at the slow corner, where every
other register clock pin of the top stays under 53 ps. The same ten pins
read 106.2 ps at the slow corner in the flow's own timing of the layout of
562f530, before the useful skew, so the miss comes from the tree itself and
was hidden only because that run's clock check never ended. The clocks
check's other items pass, among them the registers on port paths.

The constraint audit that had not ended in the fourth pass took about 70
minutes a mode here: the command ran it for three modes side by side and
then for the fourth, and each spent most of its time on the top's 2,627
ports. The timing run took 2 hours 27 minutes in all.

Not checked here: DRC on the 1,155 windows the command did not draw, and
devices in LVS. Bench, coverage and mutants were not run on this layout,
since they read only the RTL and the bench. The own checks on the final
netlists of 877bcbc passed: scan shift through all 72 chains (74 items),
the four-state reset check (33 items) and the memory test through the TAP
(51 items, with the faulty macro found).
