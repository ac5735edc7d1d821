Top placement: cells kept off the slice arms before legalization
=================================================================

The top of 645cba3 placed at -99.1 ps, against the specification's aim of
about -42 ps (5 % of the period), and the same netlist had placed at
-46.1 ps with a different grid. The placement log shows where the time goes:
the first setup repair ends at -46.9 ps, legalization then takes the worst
path to -685.7 ps, and the second repair, judging the target out of reach,
stops at -99.1 ps::

  final |  ...  |  -46.888 |  -2136.8 |  151 | u_resp_queue0.failed[1]
  0     |  ...  | -685.689 | -12370.8 |  258 | u_slice3/chi_rxrsp_flit[16]
  final |  ...  |  -99.806 |  -8961.0 |  290 | u_resp_queue1.link_match[58]

Diagnosis
---------

A probe of the placement stage (same netlist, 4 threads, same result as at
8) recorded every cell's place before and after the first legalization. 244
cells moved more than 20 um, up to 213.9 um, in three kinds:

* inverters and buffers that repair added on an edge register's nets and
  put into that register's region group, though it placed them far from the
  region (for example at x = 197.4 um, the inner edge of the east slices);
  legalization dragged them 177 um into the east strip;
* cells that global placement and repair left over a slice arm, where there
  are no rows, and that legalization moved to the nearest row, often across a
  channel, 50 to 100 um from their pins (``_083289_``, between a CHI register
  and its output buffer, went from y = 274.6 to 196.3 um);
* cells moved off an arm into an edge strip, which the exclusive regions
  keep for their group's members, and so moved on along the strip to the
  next channel.

Change
------

Before each legalization the placement stage now (cdf3af5):

#. joins to an edge group every cell that lies in its strip (as before);
#. releases from a group each cell other than a register that lies outside
   the group's region (47 cells on this netlist);
#. joins to an edge group each cell whose nets reach only that group's
   members and ports (244 cells);
#. moves each cell over an arm just off it, to the side of the arm that
   gives its nets the shortest half-perimeter (414 cells);
#. joins the cells that this put into a strip to that strip's group.

Trials, in order, on the same placed netlist (placement stage only):

================================ ============== ============ ===========
trial                            legalized WNS  final WNS    final TNS
================================ ============== ============ ===========
645cba3                          -685.7 ps      -99.1 ps     -8,231 ps
release strays                   -156.8 ps      -136.6 ps    -4,292 ps
and join by nets                 n/a            -129.3 ps    -3,284 ps
incremental global placement     -521.9 ps      stopped      n/a
move off arms                    -111.9 ps      -28.4 ps     -1,192 ps
and join strip cells again       n/a            -29.7 ps     -1,269 ps
================================ ============== ============ ===========

In the second and third trials the second repair was taken back by the tool
("timed in full, it ended worse than it began"); the remaining misses were
long wires from cells that legalization still moved 60 to 100 um. An
incremental global placement after the first repair spread the cells anew
and lost timing everywhere (-522.7 ps before legalization), so it was
stopped. The last row is the committed flow.

Whole top
---------

The whole top was built on the unchanged slice (+24.9 ps setup at the slow
corner, +14.3 ps hold at the fast corner), first at 4 threads as a trial,
then at 8 threads from the commit, with the same figures:

================================ =============== ===============
figure, slow corner              645cba3         cdf3af5
================================ =============== ===============
placed WNS, after repair         -99.1 ps        -29.7 ps
placed TNS                       -8,232 ps       -1,269 ps
cells, placed                    102,145 (a)     103,044
after the clock tree             n/a             -62.7 ps
global route, after its repair   -69.9 ps        -100.5 ps
global-route overflow            11 tracks       19 tracks
routed, before finishing         -54.3 ps        -45.7 ps, hold -8.0 ps
final setup WNS                  +6.1 ps         +5.8 ps
final hold WNS, fast             +2.2 ps         +2.1 ps
useful-skew buffers              152             62
router markers, final            0               0
cells, final                     113,459         122,626
cell area, final                 15,430.2 um2    15,885.7 um2
================================ =============== ===============

(a) the placed count of 645cba3 is taken from the band trial (run record
29), which has the same placement flow.

The global route's repair adds about 9,000 more buffers than on 645cba3 and
ends further from the target, and the clock insertion estimate at that stage
is 33 ps higher at the top's registers; routing and the finishing stage close
it. The finishing stage's first trial kept no setup margin and ended at
+0.3 ps. The sign-off timer read one routed top 1.2 ps worse than the flow
(run records 14 and 15), so the routed repair now keeps 5 ps of setup
margin, which ended at +5.8 ps with 62 useful-skew buffers.

Not checked
-----------

Why the global route's repair adds more buffers on this placement; several
placement seeds, to see how much of the gain is this netlist's.
