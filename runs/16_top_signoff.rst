Top sign-off run
================

The sign-off command ran whole on the routed top of commit 8ac9b83, on the
slice of e6663c6, with the configuration of commit 057c579, in all four
modes. Two earlier attempts were stopped by the machine's memory: the
command's own process grew to 26 and 32 GB while a CI run shared the
machine, and the kernel ended it. This run had the machine to itself and
ran with ``-j 2``, which took about 90 minutes to reach the checks below.
The lines are from its log as they came in; the checks that had not ended
when this record was written are listed below.

::

  PASS   lock, size, design, structure (11 latches and 35 unread inputs listed)
  PASS   equiv (6 of 6), rtl (6 of 6), crossings (13 of 13), grid, lvs (7 of 7)
  PASS   power (4 of 4), parasitics, corners (17 of 17)
  OPEN   placement    fail legal: check_placement: padding (4): u_slice0, u_slice1 and 2 more
  OPEN   macros       fail overlap: 238834 overlaps: u_resp_queue0...u_macro and u_slice0 ...
  OPEN   bench        fail run/test=edge: edge_write_lines_per_kcycle is 496, goal 500
  OPEN   coverage     run test=edge of wsb_tb does not pass
  FAIL   ir           drop/VDD: 5.247 % (at most 2), 36.7 mV at u_slice1 (278.59, 88.681)
                      drop/VSS: 5.1714 % (at most 2), 36.2 mV at u_slice2 (97.716, 286.075)
  FAIL   slack        setup/func/SS: -0.034122 ns, u_slice1/wdat_ready to
                      u_crossbar.beat_copy[2161]$_DFFE_PP_/D; 101 of 35554 endpoints miss
  FAIL   electrical   slew/func/SS: 70 pins over; worst clockgate$_108/SE 0.6578 ns (at most 0.32)
  ERROR  mutants      (the edge run does not pass)
  PASS   routing      6 of 6
  FAIL   gatesim      0 of 24: wsb_tracker.sv:622: Assertion failed in
                      wsb_tb.dut.u_u_slice2.u_issue.u_tracker.a_pick_free

Setup misses by 34.1 ps in func, capture and mbist at the slow corner, on
the paths from the slices' ``wdat_ready`` into the held-beat copies, as the
flow's own timing showed (-32.9 ps); every hold check passes. The slew
misses are the test enables of clock gates at the leaves of the top's own
scan-enable tree, which the flow builds after stitching and design repair
leaves under case analysis. LVS traced the top's metal and vias to the
cells' and the slices' pins (the kit has no LVS deck), and looked inside
neither the slices nor the SRAMs.

The drop is the largest miss. The command reads M8 and M9 at 0.401 ohm a
square and feeds each net over its 60 M9 pin shapes; the project's own drop
run set M8 and M9 to 8.4 and 8.9 milliohm a micron and gave 1.86 % and
1.79 %, so the M8 and M9 mesh was sized on a figure far too low. (A
later reading of the command's drop files showed another cause: the model
draws each slice's current at the middle of each M5 supply pin, 5.4 um from
the nearest M6 strap, and that run along the pin was some 30 mV of the
36.7 mV. The record of the top grid gives the cause and the fix.)

Every gate-level run of the top failed from its random starts. The slices
run there as RTL, and the tracker's assertion ``a_pick_free`` fires on a
slice's random state before the top's reset stages have reached the slice,
so the assertion needs a guard until reset has been seen. That is an RTL
change after the freeze and has not been made; the slice's own gate-level
runs, where the slice is a netlist, passed every run but edge.

Still running when this record was written: drc, clocks, sdc, constrained,
exceptions, record and levels.

The placement and macro items are the command's bounding-box judgement of
the L-shaped slices, listed as a tool row; the flow's own L check and the
floorplan check stand in for them and pass. Bench and coverage stop on the
listed edge run.
