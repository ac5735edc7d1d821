The L-shaped slice at the top
=============================

The first top placement used a slice abstract whose M1 to M5 obstructions
cover only the L. The placer and the legalizer still treated each slice as
its bounding box: the tap step removed the rows under the notch, the global
placer counted the notch as blocked (23,000 um2 of free area) and the
legalizer put no cell there even after rows were added. The top's logic then
sat in the 11.88 um channels and the edge strips, and placed setup slack was
-1077 ps before any repair.

The slice's L is now also drawn on the OVERLAP layer of its abstract, read
through a run-time copy of the technology LEF in which that layer is enabled.
During placement the slices count as cover cells, with hard blockages over
each L and rows rebuilt over the notches. The result, on the placed top:

================================= ===============================================
tool                              what it did with the L
================================= ===============================================
global placer                     free area 31,516 um2; 53,414 cells in the centre
legalizer                         no cell on an L, last pass moved nothing
check_placement (slices as cover) clean
check_placement (slices as block) padding fault on each of the four slices
own L check                       no instance on an L; fails on a doctored layout
sign-off, placement               fail: padding on u_slice0 to u_slice3
sign-off, macros                  fail: 43,740 overlaps of top cells with slice boxes
sign-off, early                   placement pass (taps only)
================================= ===============================================

The sign-off command's placement and macro checks judge a hardened block by
its bounding box, so they cannot accept logic in the notch that the plan
puts there. Both items are listed as tool faults in the pending list, and the
flow's own L check and the floorplan check's slice_l item stand in.
