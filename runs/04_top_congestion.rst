Top global route over the east slices
=====================================

The top was globally routed to see whether the CHI nets, about a thousand per
east slice, can cross the slices on M6 and M7 beside the sparse M6 straps.
Global routing ended with no overflow (74,510 tracks over capacity after the
first pass, the tightest spot at 123 %, 3.4 % of the die above 100 %).

========= ======================= ========== ==========
slice     CHI nets on M6 and M7    M6 mean    M6 peak
========= ======================= ========== ==========
u_slice1  778 of 1,143            36 %       98 %
u_slice3  712 of 1,508            31 %       97 %
========= ======================= ========== ==========

The bin usage comes from the routing guides, which are wider than the
routes, so it is an upper bound. The run was made on the first top
placement, before the centre logic moved into the notches, and has not been
repeated since.
