Top clock tree and global route
===============================

The top was carried from placement through scan stitching and its clock tree
to global route, timing the slices by the Liberty views of the first routed
slice (slow for setup, fast for hold). Detailed routing was not started,
because the global route still overflowed and setup was not nearly met.

============== ======== ============== ========== ============ ========== ===========
stage          runtime  setup slow     hold fast  overflow     cells      centre use
============== ======== ============== ========== ============ ========== ===========
placement      ~3 min   -109.9 ps      n/a        none         91,213     51.8 %
scan stitch    10 s     -322 ps (est.) n/a        n/a          87,884     50.0 %
clock tree     ~1.5 min -88.7 ps       +0.9 ps    n/a          96,844     52.3 %
global route   ~1.5 min -27.7 ps       +1.1 ps    27 tracks    103,006    56.5 %
============== ======== ============== ========== ============ ========== ===========

The setup figures are after repair; before repair they were -493, -365 and
-183 ps. The eight top chains hold 1,734 flops each, over three clock trees,
with eleven lockup latches. After the tree the top registers sit from -40.5
to +47.1 ps around a mean insertion of 576 ps at the slow corner, and the
slices' registers 20 to 35 ps before that mean, by their views.

Two fixes came out of these runs. The edge regions kept the tree's buffers
out of the west strip, so the strip's registers were clocked 260 ps late
(WNS -278 ps): the regions are now dropped before the tree is built. Design
repair on the global routes added 37,600 buffers and overflowed 20,000 edges,
so only setup and hold are repaired there.

All 27 overflowing gcell edges lie along the notches' south edges, where each
slice has 357 M5 pins at a 0.144 um pitch. The worst setup paths, each with
12 to 19 gates and up to 360 um of wire, run from the response queues' link
state into the B queues, from the fence unit into the response queues' flags,
inside the tagger, and from gpu0_awfence to awready, which is not registered
first. They need register stages in the RTL.
