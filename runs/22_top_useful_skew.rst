Top setup: useful skew on the held-beat copies
==============================================

The routed top of 562f530 missed setup by 43.7 ps at the slow corner (TNS
-5,702 ps), and the sign-off slack check by 44.5 ps, on the paths from a
slice's ``wdat_ready`` into the crossbar's held-beat copies. The slice's
view gives 424 ps from its clock pin to the pin, and the top then spends
about 630 ps through the shared load enable and its inverter tree to each
copy's mux. The crossbar change that shortens this logic placed far worse
(``runs/20_top_copy_load.rst``), and the repair on extracted wires could
take it no further.

The late registers have slack on the other side. A copy register of the
failing group launches into its slice's beat pins with mostly 200 to 350
ps to spare, and its own hold at the fast corner is mostly 19 to 45 ps. A
per-register listing on the routed database showed 105 leaf clock nets
with failing registers, nearly all of them copies, plus a few registers of
the request FIFOs, the response queues and the tagger.

Cause and fix
-------------

The finishing stage now gives a later clock to each standard-cell register
that still misses setup by less than four buffer stages, when its launched
paths can give up the time (flow/useful_skew.tcl, called from the top's
finishing stage). Registers on one leaf net share a chain of BUFx2 cells
ahead of their clock pins, sized for the latest of them at 20 ps a stage, and
the stage next to the registers is a BUFx4 where it drives more than six
registers or spans more than 15 um. The new buffers are placed at the
registers' centre with every other cell locked, the changed nets are routed
incrementally, and setup and hold are repaired again on extracted wires,
hold also with ``scan_en`` high for the shift paths. SRAMs are left out: a
BUFx2 on a 64x28 macro's clock pin gave 245 ps of slew in one trial.

===================================== =============== ================
figure (routed top, slice of 562f530) before          after
===================================== =============== ================
setup WNS, slow                       -43.7 ps        +5.6 ps
setup TNS, slow                       -5,702 ps       0
hold WNS, fast                        +4.2 ps         +2.1 ps
hold WNS, slow                        +15.9 ps        +6.5 ps
cells (no taps, fillers)              112,279         112,850
cell area                             15,583.8 um2    15,630.4 um2
top registers off the mean, slow      -53.9 to +54.5  -55.6 to +88.2 ps
top registers off the mean, fast      -36.8 to +42.7  -37.7 to +46.5 ps
largest slew at a skew buffer, slow   n/a             52.1 ps
router markers                        0               0
===================================== =============== ================

The stage delayed 472 registers on 138 leaf nets with 254 buffers and took
351 s at 8 threads.
Built again from the same inputs it gave the same figures.

The flat timing of the top with the four slices' netlists and parasitics
(``make flat-timing``) agrees: setup +5.6 ps in func, capture and mbist,
+187.5 ps in shift, hold +2.1 ps in every mode, at
``u_resp_queue1.failed[15]`` for setup and at a copy's scan input for hold.

Trials
------

=============================================================== ===========================
trial on the routed database                                    result
=============================================================== ===========================
the router's own clock-tree repair, 50 ps of useful skew        -27.8 ps, hold -3.3 ps;
                                                                undone by the tool
routed repair asked for any gain, with more rounds              -43.7 ps, TNS -5,673 ps
own chains, target +5 ps, SRAMs included, repair to 0 ps        +1.7 ps, hold +2.1 ps
own chains, target +10 ps, SRAMs included                       +5.9 ps, 245 ps of slew on
                                                                an SRAM clock pin
members held to a whole stage of launch slack and 5 ps of hold  -38.5 ps
SRAMs left out, BUFx4 near many registers                       -40.5 ps, hold filter left
                                                                the worst copy out
hold allowed down to -30 ps before repair                       +5.6 ps (kept)
BUFx4 also where the registers span over 15 um                  +5.6 ps, slew 89.5 to 52.1
=============================================================== ===========================

The trials ran on the final database of 562f530 at 4 threads; the kept
settings ran in the finishing stage at 8.

Cost
----

The copies now launch late into the slices. In the flat timing the
capture-less-launch figure on the top-to-slice port paths reaches -96.7 ps
at the slow corner and -51.2 ps at the fast one (slice 0), against the
specification's 25 ps for the clock error across the slice boundary, where
the worst was 47.1 ps before. Setup and hold of those paths meet with the
margins above, so the miss stays a listed own-check item
(``flat_timing_port_skew``) and not a timing failure.

Not checked in this record: the sign-off command's clock check, which
judges clock-pin slew at the typical corner (60 ps), and its slack check on
this layout; their runs are in ``runs/23_top_signoff.rst``.
