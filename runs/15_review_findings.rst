Review findings covered by the first full pass
==============================================

This record gives, for each serious review finding that the first full pass
covers, the runs that cover it and what they showed. The netlists are the
final ones of the slice (commit e6663c6) and of the top (commits a4b77d5
and 8ac9b83). The sign-off figures come from the whole runs recorded in
``runs/signoff.csv``.

R6, a core reset in mid-traffic
-------------------------------

The bench run ``core_reset`` resets the core and the interconnect model
together in mid-traffic, brings the links up again before the first request
and offers an access in the first cycle after release. It passed in the
sign-off bench on the RTL, and in the sign-off gate-level simulation on the
synthesized and the final slice netlists from three random starts and from
all ones (gatesim, 22 of 24 items, the two misses being the edge run). The
project's four-state reset check passed on the final netlists of both levels
(reset-x, 33 of 33 items): no control output is unknown after reset.

R7, a memory test during mission traffic
----------------------------------------

The bench run ``mbist`` tries a TAP start while both ports stream and checks
that it is refused and flagged. It passed on the RTL and in gatesim on both
slice netlists. The project's memory test through the TAP passed on the final
netlists of both levels (51 of 51 items, every one of the 39 macros
passing), and the run with a faulty model of the top's stream table failed
exactly that macro (macro 36) and passed the rest.

R9, scan flops without a reset pin
----------------------------------

Every flop outside the TAP is a scan flop with a synchronous reset: the
floorplan check counts 16,443 scan flops and no plain flop in the top, and
the slice's structure check in the sign-off run passed (7 of 7 items). The
scan shift through every chain on the final netlists passed 74 items: eight
top chains of 2,055 to 2,056 flops and 64 slice chains of 995 to 996, in
31 s. With one scan input of the routed slice tied low, the same check
failed on slice chain 13.

R12, the CHI crossing over the east slices
------------------------------------------

The top's global route gives each slice's use of M6 and M7 over its L, in
bins of 10.8 um (90 % marks a bin as full):

=========  =====  ====  ========  ======  ======  ========  ======  ======
slice      nets   CHI   M6 mean   M6 max  full    M7 mean   M7 max  full
=========  =====  ====  ========  ======  ======  ========  ======  ======
u_slice0   1,254   29    14.4 %   114.1 %    10    16.2 %   122.3 %    10
u_slice1   2,018  182    42.8 %   126.9 %    23    34.2 %   129.7 %    28
u_slice2   1,699   21    19.5 %   120.5 %    10    19.8 %   120.3 %     9
u_slice3   2,215  163    47.6 %   149.4 %    27    37.4 %   120.9 %    31
=========  =====  ====  ========  ======  ======  ========  ======  ======

The east slices carry about half of their M6 and a third of their M7, and
the global route ended with 21 gcell edges one track over on the whole die.
The detailed router then routed the top with no marker.

R13, the slice's utilization
----------------------------

The routed slice fills 62.4 % of its L's core (25,250 um2) with 76,853
cells of 12,200 um2, taps and its nine SRAMs, against the 62 % it was sized
for. The sign-off placement check passed.

R14, the drop split between the levels
--------------------------------------

==================================  ============  ============  ==========
drop, % of the supply               VDD           VSS           share
==================================  ============  ============  ==========
slice, sign-off ir check            0.64          0.65          0.4
slice, project's own run            0.78          0.78          0.4
top, sign-off ir check              5.25          5.17          2.0
top, drop run on the placed top     1.86          1.79          2.0
levels added (own check, 0.63 V)    2.72          2.66          2.4
==================================  ============  ============  ==========

The slice stays over its share at a clock leaf buffer and the tag SRAMs,
after two strap pairs were put over each tag SRAM (0.95 % before), and the
levels added miss the requirement's 2.4 %. The top's run feeds the grid
from 16 um pads at the bumps and sinks 380.8 mW in the slices and SRAMs;
on the first placed top it gave 1.55 % and 1.57 %. The sign-off command
reads M8 and M9 at 0.401 ohm a square, where the project's run set them to
8.4 and 8.9 milliohm a micron, and finds the top at 5.25 % and 5.17 % at the
slices' supply pins: the M8 and M9 mesh must be rebuilt, and the early run's
figure did not size it.

R16, the mirrored slices on the top's tracks
--------------------------------------------

The top's floorplan stage stops if any pin shape of any of the four slice
copies lies off a top track, and it passed. The floorplan check found the
slices in R0, MY, MX and R180 and no instance on an L, and the top's detailed
route left no marker at the slice pins or anywhere else.
