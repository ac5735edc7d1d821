First routed slice
==================

The slice was taken from placement through scan stitching, the clock tree,
global and detailed routing, fill, extraction, GDS and its views in one make
run. Figures at the slow corner for setup and the fast corner for hold, with
5 % OCV:

============ ======== ========== ========= ======== ===================== ======
stage        runtime  setup (ps) hold (ps) cells    hold buffers          SLVT
============ ======== ========== ========= ======== ===================== ======
scan stitch  10 s     -415       n/a       n/a      n/a                   n/a
clock tree   79 s     +28.9      +10.0     71,203   2,821 (1.9 % of area) 2.2 %
route        53 s     +33.3      +9.4      72,132   3,715 (2.6 %)         2.2 %
final        9 s      +40.5      +2.1      72,132   3,715 (2.6 %)         2.2 %
============ ======== ========== ========= ======== ===================== ======

The 16 chains hold 1,001 to 1,002 flops each, with a lockup latch before each
scan_out. Clock insertion is 268 to 281 ps with 13.5 ps of skew. The setup
figure after stitching came from scan_out, which missed the 500 ps functional
budget by about 400 ps because the lockup latches launch on the falling edge.
The scan ports now carry a token 100 ps budget outside shift and 40 % of the
shift period in shift.

Open after this run:

- utilization of the L after routing was 49.2 %, against 62 %,
- hold at the fast corner fell from +9.4 ps to +2.1 ps after extraction,
  under the 10 ps the block keeps for flat timing,
- the router's own check left 949 markers: 911 within 0.1 um of the notch
  edge pins and 38 at the corners of data bank 3, where global routing had
  overflowed by 9 tracks,
- OpenROAD's checker, run on two 3 um strips along the notch edges of an
  earlier database of the same flow, gave 47 markers, 45 of them M5 spacing
  between the horizontal-edge notch pins and the supply straps beside them.
