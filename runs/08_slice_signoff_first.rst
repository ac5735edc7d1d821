First sign-off run of the slice, stopped
========================================

The whole sign-off command was started on the first routed slice (the
database of the first routed slice record, with the RTL of the commit after
it) in a separate checkout. It was stopped after about ten minutes, during the
rtl, gatesim and mutant checks, because with two layout runs beside it the
machine had no free memory left. What it had judged by then:

.. code-block:: text

   PASS  size         2 of 2 items passed, 48 s
           note: the design has 62967 of the 128000 cells planned
   PASS  structure    7 of 7 items passed, 55 s
           note: latches that are listed: 16
   FAIL  design       13 of 14 items passed, 60 s
           fail macros: 2 macros of the RTL are missing from "macros": fakeram7_256x32, fakeram7_64x28
   PASS  crossings    6 of 6 items passed, 222 s
   PASS  equiv        6 of 6 items passed, 268 s
           note: compared only with scan_en = 0
   FAIL  bench        14 of 15 items passed, 368 s
           fail run/test=edge: ... edge_write_lines_per_kcycle is 490, goal 500
   PASS  coverage     3 of 3 items passed, 395 s

The slice is tested where it stands, through the top's bench, so its design
description now lists the top's two macros as well. The edge run's shortfall
is the throughput item of the pending list. Timing, layout, power, drop, DRC
and LVS were not reached and remain unjudged by the sign-off command.
