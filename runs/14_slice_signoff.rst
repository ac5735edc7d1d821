Slice sign-off run
==================

The sign-off command ran whole on the routed slice of commit e6663c6 (RTL
frozen at 249c211), in all four modes, with ``-j 5``. It took 59 minutes and
19.3 GB at its peak, and wrote its figures to ``runs/signoff.csv``. The
verdict was SIGNOFF FAIL: 20 checks passed, six failed and the bench run
``edge`` is open.

::

  PASS   size, placement, structure, grid, design, lvs, crossings, equiv,
         parasitics, corners, slack (72 of 72), macros, rtl, routing, power,
         drc, exceptions, constrained, sdc, lock
  FAIL   electrical   21 of 25 items passed
         fail slew/func/SS: 9 pins over; worst rebuffer108/A 0.3361 ns (at most 0.32)
  OPEN   bench        14 of 15 items passed
         fail run/test=edge: edge_write_lines_per_kcycle is 496, goal 500
  ERROR  coverage     run test=edge of wsb_tb does not pass
  ERROR  mutants      with no mutant on, run test=edge of wsb_tb does not pass
  FAIL   ir           drop/VDD: 0.63843 % (at most 0.4), 4.47 mV at clkbuf_leaf_103_core_clk
                      drop/VSS: 0.64571 % (at most 0.4), 4.52 mV at u_merge_tags.g_way[0]...
  FAIL   gatesim      22 of 24 items passed (the edge run on both netlists)
  FAIL   clocks       slew/func/TT: 73.597 ps (at most 60); 20 of 15950 pins over
  SIGNOFF FAIL wsb_slice (not signed off): 20 passed

Setup slack is +3.3 ps and hold slack +15.6 ps over all four modes at the
corners the command times (the flow's own figures were +21.9 ps and
+17.5 ps). The DRC deck ran on 65 of the die's 324 windows, which the
command draws, and found nothing that it judges. The kit has no LVS deck,
so LVS traced the GDS's metal and vias to the cells' pins without device
extraction. Paths through the SRAMs rest on their typical-only views.

An earlier whole run on the slice before e6663c6 (1 hour 2 minutes) read a
GDS streamed from an older DEF, so its LVS and DRC compared the wrong
layout. It showed the faults that e6663c6 mended: ten ports meeting logic
with no buffer, 26 scan-enable pins and 27 clock pins over their slew
limits, two lockup latches 52.7 ps from the mean clock arrival of the port
registers, and a drop of 0.95 % at the tag SRAMs.

==================================  ==================  ==================
item                                first run           run of e6663c6
==================================  ==================  ==================
ports meeting logic unbuffered      10                  0
pins over the slew limit (SS)       26 (scan enable)    9 (repair buffers)
clock pins over 60 ps (TT)          27                  20
port register clock skew            52.7 ps (2 over)    within 41.7 ps
static drop, VDD                    0.95 %              0.64 %
==================================  ==================  ==================

Coverage, mutants and the edge items of gatesim cannot pass while the edge
run misses its goal. The drop is still over the slice's 0.4 % share at a
clock leaf buffer and the tag SRAMs by the notch, though the two levels
added stay within 2.4 % by the project's own check (2.13 % and 2.26 %).
The remaining clock and slew pins lie on clock leaves that also drive an
SRAM clock pin and on repair buffers after the last repair; an ECO round on
the routed slice has not been run for them.
