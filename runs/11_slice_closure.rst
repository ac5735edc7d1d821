Routed slice at 62 %, and the top on it
=======================================

The first routed slice filled 49.2 % of its L. Its outline had been sized by
counting the SRAMs twice (the synthesized area already holds them) and by
sizing the die where the core was meant. With the growth measured on that
slice (10.4 % from the scan netlist to routing) the core needs 25,048 um2,
which a side of 170.64 um gives on the 2.16 um step. Soft blockages at both
ends of every bank channel removed the overflow and markers at the bank
corners, and the notch pins now skip the tracks within the wide-metal
spacing of the M5 strap pairs. The final stage repairs hold below 12 ps.

The figures below come from the CI run on the commit that carried these
changes (a clean checkout, full flow through make).

========================= ============== ===============
quantity                  first routed   at 170.64 um
========================= ============== ===============
utilization of the L      49.2 %         62.3 %
setup, slow (extracted)   +40.5 ps       +26.2 ps
hold, fast (extracted)    +2.1 ps        +17.8 ps
cells                     72,132         75,883
hold buffers              2.6 %          4.1 % of area
SLVT cells                2.2 %          1.9 %
global route overflow     9 tracks       none
router's own markers      949            870, all at notch-edge pins
OpenROAD's rule check     47 (2 strips)  605 (whole die)
========================= ============== ===============

The router's own check marks a short and an end-of-line spacing at every
notch-edge pin, counting the notch as an obstruction where no metal lies.
OpenROAD's checker marks none of them, so it stands in for the router's
count there. Its 605 markers elsewhere are real: 409 lie on a 23.94 um grid
where the router's work regions meet, for example an 8 nm gap between two
vias on a short M3 jog. They are open. Clock insertion is 201 to 348 ps at the
slow corner, a skew of 147 ps against the tree's 25 ps target, also open.

The top on the new slice outline (a die of 375.5 um) placed at -140.5 ps
after repair and reached -189.9 ps at global route, on RTL before the last
register stages of the top were added; the earlier -27.7 ps was on the old
outline. The top's setup is open.
