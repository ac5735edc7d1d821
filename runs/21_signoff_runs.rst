Sign-off runs of 562f530
========================

Both levels were rebuilt from an empty build folder at commit 562f530, by the
CI run of that commit, and gave the same layouts as the third pass: the slice
routed at +26.7 ps setup and +12.4 ps hold with 62.1 % of the L, and the top
placed at -43.0 ps (TNS -1,871 ps) and routed at -43.7 ps setup (TNS
-5,702 ps) and +4.2 ps hold, with no router marker. The slice's route now
leaves only the 870 notch-pin markers that the router's own check draws.

Slice
-----

``signoff run signoff/wsb_slice.toml -j 5 --record`` on the routed slice of
562f530 took 85 minutes, beside the CI run of that commit. Its figures equal
those of the run of a54fcbb, so ``runs/signoff.csv`` did not change.

::

  PASS   lock, placement, size, structure, grid, design, lvs, equiv,
         crossings, rtl, electrical (25 of 25), parasitics, slack (72 of 72),
         corners, macros, power, routing, ir, drc, exceptions, constrained,
         clocks (20 of 20), sdc
  OPEN   bench (edge, 496 of 500), coverage, mutants, gatesim (edge on both
         netlists)
  SIGNOFF OPEN wsb_slice (not signed off): 23 passed

============================= ==============
item                          run of 562f530
============================= ==============
setup slack, four modes       +22.2 ps
hold slack, four modes        +11.8 ps
static drop                   0.23 %
power (typical corner)        71.8 mW
port skew                     10.6 ps
clock slew                    28.9 ps
cell area                     12,120 um2
DRC windows                   65 of 324
============================= ==============

Top
---

The top ran as two runs on commit 6fcf76d, whose layout inputs equal those
of 562f530 (the later commits change the bench, CI and records). Every
check but DRC ran with ``-j 2 --record`` from 12:29, and DRC alone with
``-j 6`` in 83 minutes, started once the synthesis-heavy checks of the first
run had ended. The first run's memory peaked at 34.5 GB (the rtl and mutant
checks each hold one synthesis process of 17 to 19 GB, beside the command's
own 11 to 16 GB), and the two runs together at 32.3 GB.

::

  PASS   lock, design, size, structure, grid, equiv, lvs, crossings
         (13 of 13), rtl, power, ir, electrical (25 of 25), parasitics,
         corners, routing (6 of 6), drc (separate run)
  OPEN   slack (81 of 84), bench (15 of 16), coverage, mutants, gatesim
         (22 of 24), placement (tool row), macros (tool row)
  N/A    rebuilt, frozen, antenna
  still running when this was written, three hours in: clocks, sdc,
         constrained, exceptions, levels, goals, faults, record

============================== ====================================
item                           runs of 6fcf76d
============================== ====================================
setup, func, capture, mbist    -44.5 ps, 333 of 35,554 endpoints,
                               TNS -5.55 ns
worst setup path               ``u_slice0/wdat_ready`` to
                               ``u_crossbar.beat_copy[365]``
                               (slice 0's own copy)
hold, every mode               met
static drop                    1.40 % VDD (9.8 mV), 1.15 % VSS
electrical                     25 of 25
crossings                      13 of 13
DRC windows                    289 of 1,444, clean; 329,609 markers
                               in 17 rules that stock blocks break
                               too, not judged
LVS                            metal and vias traced to the cells'
                               pins; no device extraction in the kit
gate-level runs                22 of 24 (edge on both netlists)
============================== ====================================

The worst setup path, from the command's report for func at the slow
corner (times in ns)::

  0.2507 ^ u_slice0/core_clk (wsb_slice)
  0.6902 ^ u_slice0/wdat_ready (wsb_slice)
  0.8159 ^ _086787_/Y (AND3x4_ASAP7_75t_SL)
  0.9826 ^ _102392_/Y (OR2x6_ASAP7_75t_SL)
  1.0499 ^ load_slew57864/Y (BUFx12f_ASAP7_75t_SL)
  1.3026 ^ u_crossbar.beat_copy[365]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_SL)
  1.2863 ^ u_crossbar.beat_copy[365]$_DFFE_PP_/CLK (capture, 453 ps of tree)
  1.2582   data required time
  -0.0445  slack (VIOLATED)

The slice's view gives 439 ps from its clock pin to ``wdat_ready``, and the
top spends 612 ps from that pin to the copy, through the shared load enable
(the OR over the four slices at 0.98 ns and its fanout of 24) and then 250
ps of inverter pairs on the way to the copy's mux.

The open items are the ones listed before this run: the edge run and the
checks that wait on it (bench, coverage, mutants, gate-level simulation),
the setup miss on the held-beat copies, and the two tool rows that judge the
slices by their bounding boxes (placement and macros). In the coverage
check's line build the edge run read 494 lines per 1,000 cycles, against
496 in the bench, because that build draws other random start values. The
gate-level runs pass the bench of 6fcf76d, with its own SRAM models and the
stuck-cell march, on both netlists in every run but edge.

The last eight checks had not ended when these records were written. They
wait on the constraint audit, which times every pin of the flat top in each
mode on one core: the audit of the func mode alone had run for an hour
(from 14:31) and written 50,600 rows, at about 85 rows a minute by the end,
where the slice's took 27 minutes for 72,700. The timer warns there that
``core_clk`` and ``tck`` have no common period (STA-1010). Their verdicts, and the figures that ``--record`` writes at the end
of the run, are therefore not in ``runs/signoff.csv``. They were reached on
the next layout of the top, which differs only by useful skew, in
``runs/23_top_signoff.rst``.

Not checked here: DRC on the 1,155 windows the command did not draw, and
devices in LVS. A whole run of every check in one invocation was not made.

Bench at the slice level
------------------------

The bench of 6fcf76d brings its own models of the tag and byte-valid SRAMs,
and the sign-off command takes them in place of the macro models only where
the design description lists the bench file that holds them. The slice's
description did not, so its bench check ran the stuck-cell march on the
plain models and failed the mbist run (``MBIST status 00000000001 with stuck
cells in the tag ways and byte-valid banks, expected 021f0f87c3d``). With
the file listed, ``signoff run signoff/wsb_slice.toml --only
lock,design,bench`` passes 14 of 15 runs, all but edge. The slice's
gate-level runs were not repeated with this bench.
