Top grid against the sign-off drop model
========================================

The top's whole sign-off run on 8ac9b83 read a static drop of 5.25 % on VDD
and 5.17 % on VSS against the top's 2.0 % share, where the project's early
drop run had read 1.55 %. The command's drop model feeds the grid over the
M9 straps, sets every layer to the kit's sheet and cut resistance (M5
0.463, M6 0.38, M7 to M9 0.401 ohm per square, one V5 cut 11.8 ohm), and
draws each slice's current at one node in the middle of each of its supply
pin shapes.

Cause
-----

Each slice draws 101.6 mA (71.1 mW at 0.7 V) over its 34 M5 supply pins,
which are 0.12 um wide (3.86 ohm per um). The middles of the long pins lie at
y 96.12 and 278.64 um, exactly halfway between two M6 straps of their net
(90.756 and 101.556 um on the bottom row). About 1.5 mA therefore ran each
way along 5.4 um of M5, through 20.8 ohm, which is some 30 mV of the 36.7 mV
read at the worst slice. The V5 bars under the M6 straps were not the cause
(eight cuts each, 0.74 ohm). The two fakeram7_64x28 of the response queues
had their pin middles 2.3 um from the nearest M5 strap and no M6 strap over
the macro, and read 31 mV.

Fix
---

The grid stage reads the middles of the slices' supply pins from the placed
slices and centres a band of M6 straps (0.288 um, VSS and VDD) on each row of
middles: two pairs on the long-pin rows and one pair on the short-pin rows.
The twelve band straps take 73 M6 tracks, 37 for each row of slices, all
below the notch. Each SRAM gets M6 pairs at a 0.72 um pitch, and the M5
offset puts one pair astride the response-queue SRAMs. A band check stops the
grid stage when a band strap is missing (seen to fail on a band shifted on
purpose). M7, M8 and M9 are unchanged.

Results
-------

Figures from the branch runs of the grid change (the slice of e6663c6 as the
block, the flow at 6 threads), the command's drop check alone on the new
final top (``--only power,ir``, with the slice's power from its own run), and
the project's drop run (``make wsb_top_ir``).

=========================================== =================== ===================
run                                         old grid            new grid
=========================================== =================== ===================
sign-off drop check, VDD / VSS              5.25 % / 5.17 %     1.40 % / 1.16 %
project drop run, VDD / VSS                 8.80 % / 8.60 %     2.66 % / 2.72 %
global-route overflow (tracks)              21                  21
router markers, wiring faults               0, 0                0, 0
setup WNS, slow corner, routed              -32.9 ps            -87.4 ps
hold WNS, fast corner, routed               +2.0 ps             +4.8 ps
=========================================== =================== ===================

The project's drop run keeps the bump pads as sources and the planning loads
(94.3 mW for each slice at 0.63 V), which are heavier than the sign-off
workload, and now adds an estimate of the run along each block pin from its
middle to the nearest via of its net, which the router's own drop analysis
leaves out because it spreads a block's current over every node of its pins.
On the old grid that term brought it from 1.93 % to 8.80 %, so the run fails
its 2.0 % share with the new grid at those loads.

The timing cost grew with the metal added on M6. Intermediate runs gave
-51.6 ps with the SRAM and M5 changes alone and -65.5 ps with one pair for
each band. The flow is repeatable at a fixed thread count (the old grid
gave -32.9 ps again), but single runs of it move by tens of ps, so these are
a trend. The new misses are the SRAM address paths and the slice-to-crossbar
copies.

Not checked here: DRC of the new grid by the sign-off command (four small
windows of the GDS were compared with the platform's KLayout deck, and
short-overlap markers on M5 next to the SRAM pins rose from 28 to 92, not
concluded), and the whole sign-off run, which is recorded with the top's
run of this pass.
