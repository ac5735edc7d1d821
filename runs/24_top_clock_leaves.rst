Top sign-off runs with the stronger clock leaf
==============================================

Commit 20b5b36 adds the clock-leaf step of the top's finishing stage
(``flow/clock_leaves.tcl``): a leaf buffer whose register clock pins pass
85 ps of slew at the slow corner takes a buffer of at least twice its drive,
placed with every other cell locked, and its nets are routed again before
timing is repaired once more. The slice of 562f530 and every other stage are
unchanged, so ``make wsb_top_final`` ran the finishing stage alone (299 s at
8 threads). It resized one leaf, ``clkbuf_leaf_707``, from BUFx4 to BUFx8:

=================================== ============ ============
figure (flow, slow corner)          877bcbc      20b5b36
=================================== ============ ============
largest register clock-pin slew     106.1 ps     59.4 ps
setup WNS                           +5.6 ps      +5.5 ps
hold WNS, fast corner               +2.1 ps      +2.1 ps
useful-skew buffers                 254          254
router markers                      0            0
=================================== ============ ============

Sign-off runs
-------------

The command ran in the five runs of ``scripts/signoff.sh``: timing with the
constraint audit (``-j 8 --record``), DRC (``-j 6``), layout and netlist
(``-j 2``), rtl, and a run of lock, design, bench and goals. The timing run
took 2 hours 50 minutes, the audit about 70 minutes a mode, three modes side
by side and then the fourth. Memory peaked at 43.3 GB with the layout run in
its LVS and crossing checks beside the timing and DRC runs.

The first DRC run started before the GDS merge of this build had finished,
read the previous build's GDS and failed its GDS-against-database items
(1,341 wires and 256 fillers where the database has others). It was run
again on the finished GDS. The layout run started after the merge.

::

  PASS   lock, design, size, structure, grid, equiv, lvs, crossings
         (13 of 13), rtl, power, ir, routing (6 of 6), drc, electrical
         (25 of 25), parasitics, corners, slack (84 of 84), sdc (39 of
         39), constrained (33 of 33), exceptions (3 of 3), goals (bench
         run: 555 lines per 1,000 cycles, fence latency 7)
  FAIL   clocks (44 of 45): only the pending row for the old slew miss,
         which nothing fails under, and the row has since been removed
  OPEN   placement, macros (tool rows), gatesim (22 of 24, edge), bench
         (15 of 16, edge), levels (the slice's run is OPEN)
  N/A    rebuilt, frozen, antenna, faults, record (figures written)

=============================== ========================================
item                            runs of 20b5b36
=============================== ========================================
setup, every mode               +7.2 ps (func, slow corner)
hold, every mode                +1.7 ps (fast corner)
clock-pin slew, typical         40.6 ps, largest of 16,470 pins (60
                                allowed; 70.1 ps on 877bcbc)
port-register skew              37.7 ps in shift, 23.4 ps in func (slow)
static drop                     1.40 % VDD (9.8 mV)
power, typical corner           352.2 mW
DRC windows                     289 of 1,444, clean; 330,003 markers in
                                17 rules that stock blocks break too,
                                not judged
LVS                             metal and vias traced to the cells' pins;
                                no device extraction in the kit
gate-level runs                 22 of 24 (edge on both netlists)
=============================== ========================================

The placement and macro checks fail only on the slices' bounding boxes, as
on 877bcbc, so both tool rows stand.

Own checks on the final netlists of 20b5b36: equivalence of the top's final
netlist with its RTL passes, scan shift through all 72 chains (74 items),
the four-state reset check (33 items) and the memory test through the TAP
(51 items, faulty macro found) pass, and the cell mix is 16.7 % SLVT and
4.37 % hold buffers. The flat timing gives setup +5.5 ps and hold +2.1 ps in
every mode, and fails its eight port-skew items as before (up to 96.7 ps at
the slow corner, listed).

Not checked: DRC on the windows the command did not draw, and devices in
LVS. Bench, coverage and mutants read only the RTL and the bench, which are
those of 877bcbc.
