Top grid: bands moved off the die-wide M6 pairs
===============================================

The top of 645cba3 leaves out the two M6 band straps that fall on a die-wide
M6 pair over the slices (run record 28), which raised the project's own VSS
drop of the top from 2.72 % to 3.92 %. This trial (9e91ba6) moves such a band
instead, by whole band pitches of 0.72 um and at most four of them, and
checks that every slice supply pin of its row still runs under the moved
strap. It was built at 8 threads on the slice of 645cba3, rebuilt unchanged
(+24.9 ps setup at the slow corner, +14.3 ps hold at the fast corner).

Grid
----

Both clashing bands moved by two band pitches, from 67.261 to 65.821 um and
from 283.500 to 284.940 um. Every supply pin stayed covered, all twelve M6
band straps were drawn, and 74 M6 signal tracks remained over the slices.

Placement, clock tree and global route
--------------------------------------

================================= ===========================
figure, slow corner               9e91ba6
================================= ===========================
cells, placed                     102,145
placed WNS, after repair          -44.3 ps
placed TNS                        -1,914 ps
WNS after the clock tree          -60.2 ps
global route, first pass          99 tracks overflow
global route, after its repair    347 tracks overflow
================================= ===========================

The global route's repair inserted 9,075 buffers and about 4,900 hold
buffers. The clock insertion estimate rose from 486 to 623 ps at the top's
registers and from 236 to 330 ps at the slice pins, and the router's log
gave 347 tracks of overflow after the repair. The routing stage reads the
congestion report written with the route and stopped on its limit of 80
tracks (the report counts 367)::

  the global route overflows by 367 tracks

The overflow lies in the center column between x = 160 and 240 um: the
north strip (y = 360 to 383 um, horizontal), the south strip (y = 0 to
40 um), the bottom of the center region (y = 120 to 160 um, vertical), and
M6 and M7 over the east slices (up to 226 % over u_slice1 and 239 % over
u_slice3). None of it lies at the moved bands, and the two builds differ
only in the bands, so this run does not show the cause: the placement
differs between the builds (-99.1 ps against -44.3 ps placed) and the
overflow follows the repair's buffers in the center. The trial was not
routed further and was reverted (2ed78f4); the main line keeps the bands
left out.

Not checked
-----------

Detailed routing, drop and sign-off of this grid; a second build of it with
a different placement to separate the grid's share from the placement's.
