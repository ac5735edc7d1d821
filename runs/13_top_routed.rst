Top routed
==========

The top went from an overflowing global route at -625 ps to a routed and
filled layout with positive slack on the slice's views, in five runs of the
top flow on the routed slice at 170.64 um. Each run took the changes that
the previous one's paths and congestion report called for. Setup is at the
slow corner and hold at the fast one, against the slice's Liberty views.

====  =================================================  ========  ========  =============  ==============
run   change                                             placed    tree      global route   overflow
====  =================================================  ========  ========  =============  ==============
0     commit 29e3a57 (the CI run before)                 -90.8     -52.9     -625.3         313 tracks
1     order queue copies, routable placement, pin        -36.0     -60.2     -153.5         190
      strips, incremental reroute after repair
2     a copy of the held beats per slice                 -53.6     -84.7     -154.8         148
3     a reset stage per centre unit                      -63.1     -103.5    -71.5          65
4     CHI links in quarters of the east edge             -225.1    -97.8     -95.4          50
====  =================================================  ========  ========  =============  ==============

Run 0 failed on one net. The head of each slice's order queue selected the
port for all 289 bits of the slice's write data, 293 loads behind one
buffer, and on the global routes its slew reached 1,633 ps::

  293  240.0   52.6   41.9  731.2 v wire52403/Y (BUFx16f_ASAP7_75t_SL)
              1632.9  543.4 1274.5 v _079450_/B2 (AO32x1_ASAP7_75t_L)
     1   28.2  298.9  382.8 1657.3 v _079450_/Y (AO32x1_ASAP7_75t_L)

The output net of that gate also went 96 um round the congested north notch
edge to reach a pin 9 um away. The order queue now keeps a copy of its head
for each of eight bit groups, and each slice reads the held beats from a
copy of its own. A first try with a register stage after the select instead
cost the workload run 29 lines per 1,000 cycles (555 to 526) and the edge
run 5, and was dropped. In run 2 the fence unit's registers were reached
from one shared reset stage through 530 ps of buffers, so the tagger, the
crossbar and the fence unit each got a stage of their own in run 3.

The overflow lay along the north notch edges, where the crossbar's cells
stood right up to about three slice pins a micron, and at the two east
corners, where both CHI links of a half packed their pins and edge
registers. Placement is now routability-driven with a strip of 3.24 um at
25 % density inside every notch edge while the cells spread, each CHI link
has its own quarter of the east edge beside the slices for pins and edge
registers, and repair on the global routes reroutes only what it touched
(a full reroute had overflowed six times the first one). The placed
figure moves by more than 150 ps between runs with small changes, so it is
not a measure of the design alone.

Run 4 was routed with its 50 tracks of overflow and -95.4 ps, which the
route stage now allows (60 tracks, -100 ps), and the finishing stage
repaired on extracted wires:

==================================  ============  ==========
stage (run 4)                       setup slow    hold fast
==================================  ============  ==========
detailed route, extracted           -100.5 ps     -2.4 ps
after repair, fill                  +0.6 ps       +2.7 ps
==================================  ============  ==========

Detailed routing took 232 s on 8 threads and left no router marker and no
wiring fault. The final top holds 113,518 cells (15,587 um2) without taps
and fillers, and the centre region is 56.0 % used. The first GDS of it lost
1.5 million vias in the merge, because the GDS reader does not take the
technology LEF with the OVERLAP layer, so the merge reads the kit's own LEF
and a copy of the slice abstract without its L, and stops on any dropped
via.

Not judged in this record: the other modes and the sign-off run of the top,
which come with the final slice.
