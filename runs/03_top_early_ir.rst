Early static drop of the top grid
=================================

The top's grid was sized before the first full pass by a static drop run on
the top alone, with each slice as a current sink at its power pins. Each
slice was taken as 94.3 mW (76.3 mW of logic from the placed slice at an
activity of 0.1 without a clock tree, plus 18 mW of SRAMs from the
requirements), the stream table as 2.0 mW and each response queue as 0.8 mW,
402 mW in all at 0.63 V. Bumps stand 9 by 9 at a 50 um pitch with the rails
alternating, and each feeds the M9 mesh over a 16 um pad.

================================================= ======== ========
grid                                              VDD      VSS
================================================= ======== ========
M7 every 21.6 um, mesh 1.6 um straps every 12.48  2.83 %   2.45 %
M7 every 10.8 um only                             2.08 %   1.88 %
M6 every 5.4 um only                              1.64 %   1.71 %
M7 every 10.8 um, mesh 2.0 um straps every 6.24   1.48 %   1.28 %
================================================= ======== ========

The last grid is kept. It spends M7, M8 and M9 and leaves M6 sparse for the
CHI and GPU nets that cross the slices. Its worst drop, 9.74 mV (1.55 %) on
VDD and 9.87 mV (1.57 %) on VSS, is inside the top's 2.0 % share.

Not checked: the M8 and M9 resistances were set to 8.4e-3 and 8.9e-3 ohm per
square in the run because the platform gives none, while the sign-off
command uses the kit's values, so its figure may read higher. The slice
current is an estimate. The run was made on the first top placement, before
the centre logic moved into the notches.
