Both levels with overflow lines
===============================

The merge store's overflow lines (``runs/26_edge_overflow.rst``) add 468 um2
of cells and 779 registers to the synthesized slice, so the slice outline
was derived again and both levels were laid out anew at 8 threads. The
bench of this RTL passes every run, the edge run included.

Slice
-----

The floorplan stage takes the new synthesis area (10,159 um2 of cells and
16,713 registers, so 1,218 um2 of scan) and the growth measured before. Its
rule, the first side on the 2.16 um step whose core holds the target, gives
174.96 um at 60.4 % estimated (172.80 um would give 62.1 % on a core 0.1 %
short). The own layout checks of CI hold the routed slice to the outline.

============================== ============ ============
figure                         562f530      with overflow lines
============================== ============ ============
side of the L                  170.64 um    174.96 um
cells, synthesis               63,428       65,889
placed WNS, after repair       n/a          +20.7 ps
routed setup WNS, slow         +26.7 ps     +24.9 ps
routed hold WNS, fast          +12.4 ps     +14.3 ps
utilization of the L           62.1 %       60.6 %
cells, routed                  75,551       77,868
cell area, routed              12,119.9 um2 12,640.3 um2
router markers                 870          870 (notch-edge pins, tool row)
OpenROAD rule-check markers    480          427
============================== ============ ============

Top
---

The top's die grows to 385.128 by 383.400 um. Its grid stage then stopped:
two of the four M6 bands over the slices fell on die-wide M6 pairs, and the
generator dropped their straps (``4 of 12 band straps missing``). The first
fix moved the die-wide pairs in steps of a band pitch until every band was
clear, which took them from 2.7 um to 4.86 um (aaae7d4). That top placed at
-46.1 ps, but detailed routing left 503 markers, nearly all on M6, V6 and M7,
and the finishing stage could not clear them::

  Violations left: 127 Cut Spacing on V6, 115 Short on M6, 74 Lef58EolKeepOut on M6, 57 Short on M7, ...
    19 at ( 135.42 212.15 ) - ( 136.54 212.77 ): more nets than tracks
    14 at ( 203.04 18.93 ) - ( 204.32 20.03 ): more nets than tracks
     8 at ( 143.16 125.25 ) - ( 143.42 125.28 ): more nets than tracks

The worst places lie on the moved pairs (y = 1.08 + 4.86 + 10.8 k gives
211.1, 16.7 and 125.3 um), across the bus crossings at the west notch edge,
in the south strip and at the center region. The finished top kept 387
markers and a hold miss of -19.4 ps, so it was set aside. The second fix
keeps the die-wide pairs at their nominal offset and leaves out a band that
meets one, since that pair already lies on the pin row and carries both
nets (645cba3). Two bands of the twelve straps were left out. With the
slice of the main line no band meets a pair, so its grid is unchanged.

================================ =============== ===============
figure, slow corner              aaae7d4         645cba3
================================ =============== ===============
placed WNS, after repair         -46.1 ps        -99.1 ps
global-route overflow            23 tracks       11 tracks
routed, before finishing         -37.8 ps, 503   -54.3 ps, 0
                                 markers         markers
final setup WNS                  +6.1 ps         +6.1 ps
final hold WNS, fast             -19.4 ps        +2.2 ps
useful-skew buffers              116             152
stronger clock leaves            0               1
router markers, final            387             0
cells, final                     118,649         113,459
cell area, final                 15,613.0 um2    15,430.2 um2
================================ =============== ===============

The placed WNS moved from -46.1 to -99.1 ps between the two builds, which
differ only in the bands, so it does not meet the specification's aim of
about -42 ps on this netlist. Repair on the routed database and the useful
skew close setup on both.

Sign-off runs
-------------

The sign-off command ran on both layouts of 645cba3, each run in its own
output folder. The slice ran whole except its mutant draw, whose proofs did
not fit beside the other runs (``-j 4 --record``):

::

  PASS   lock, design, size, structure, placement, grid, equiv, lvs,
         crossings (6 of 6), bench (15 of 15, edge 500), rtl, coverage,
         macros, parasitics, electrical (25 of 25), slack (72 of 72),
         corners, power (72.4 mW), ir (0.35 %), routing (6 of 6),
         exceptions, constrained (33 of 33), clocks (20 of 20, largest
         register clock-pin slew 31.0 ps at the typical corner), sdc (38 of
         38), drc (65 of 324 windows, clean)
  FAIL   gatesim (24 of 26): every run passes on both netlists, the edge
         run included, and the check failed only on the two pending rows
         for the old edge miss, which have since been removed
  N/A    frozen, antenna, rebuilt, levels, goals, faults, record (15
         figures written to runs/signoff.csv)
  NOT RUN mutants

Setup is +25.0 ps at the slow corner and hold +13.7 ps at the fast corner
in every mode. The run took 81 minutes. The figures it recorded replace the
slice's in ``runs/signoff.csv``; the top's there are still those of 20b5b36.

The top's timing run (``-j 8 --record``) passed its first four checks, then
was stopped in its constraint audit, which takes about 2 hours 20 minutes
and would not have ended before this pass ended::

  PASS  parasitics   3 of 3 items passed, 1448 s
  PASS  electrical   25 of 25 items passed, 1449 s
  PASS  slack        84 of 84 items passed, 1455 s
  PASS  corners      17 of 17 items passed, 1457 s

Setup is +6.2 ps at the slow corner (``u_port1.awready``) and hold +1.5 ps
at the fast corner (a held-beat copy's scan input) in every mode. Its clock,
sdc, constrained, exceptions, levels, goals and record checks have no
verdict on this layout. The top's layout and netlist run (``-j 2``) was
started twice beside the slice's run and stopped both times by the memory
guard of this pass (46 GB in use while the slice's run held 18.8 GB). A
third start, alone with the DRC run, had reached these verdicts when this
record was written::

  PASS  lock, size, structure, design, equiv (6 of 6), grid (7 of 7),
        crossings (13 of 13), lvs (7 of 7)
  OPEN  placement, macros: the slices' bounding boxes (tool rows)
  N/A   frozen, rebuilt, antenna

Its power, ir, routing and gate-level checks, and the DRC run, had not
ended. So the top's drop, routing, DRC and gate-level runs have no verdict
on this layout.

The project's own checks ran on the final netlists of 645cba3:

=================================== =========================================
check                               result
=================================== =========================================
equivalence of the top with its RTL pass
scan shift, 72 chains               74 of 74 (slice chains of 1,044 to 1,045)
four-state reset                    33 of 33
memory test through the TAP         51 of 51, faulty macro found
cell mix                            SLVT 2.8 % slice, 15.4 % top; hold
                                    buffers 3.10 % and 4.92 %
flat timing, every mode             setup +6.1 ps, hold +2.2 ps; port-path
                                    skew up to 105.2 ps slow, 42.0 ps fast
                                    (listed)
drop, project's run                 top 2.69 % VDD, 3.92 % VSS; slice 0.67 %;
                                    levels 3.43 % and 4.66 % (listed)
=================================== =========================================

The top's VSS drop by the project's run rose from 2.72 % to 3.92 % with the
two bands left out, so the grid fix costs drop at the planning loads. A band
placed beside the die-wide pair, instead of left out, is the next step.

CI
--

CI now runs its steps in groups side by side (034536a) and draws the top's
mutants beside them. Its run on the layouts of aaae7d4 took 78 minutes and
passed 24 of its 27 steps: the mutant check failed only on the old pending
row, which is removed, and the top's router-marker and flat-timing steps on
that top's 387 markers and shorts. The mutant draw caught 27 of 30 and 16
of 20 (survivors 0, 11 and 20 of the whole draw, 91, 100, 106 and 107 of the
control draw). Survivor 0 is new: ``apply_overflow`` inverted in the
overflow table's set condition of slice 3, which fills a table entry on an
ordinary allocation. It needs a test that sees such an entry hold back a
later write. No whole CI run of 645cba3 was made here.

Not checked
-----------

The slice's mutant draw; the top's constraint audit, drop, routing,
gate-level and DRC checks on this layout (above); DRC on the windows the command does
not draw; devices in LVS.
