Overflow lines for the edge run
===============================

The bench's ``edge`` run (Comp after 8 x 44 - 8 = 344 cycles) reported 496
lines per 1,000 cycles against 500. At that latency every tracker entry of
all four slices must be busy in every cycle of the window. The throughput
record showed why some were not. The bench sends each write to a random
slice, so one slice builds a backlog of lines waiting for tracker entries.
With 20 to 40 lines in the store some set of 4 ways is full, the write to it
stalls the slice's pipeline, and through the in-order tagger and crossbar
the other slices run out of lines.

Change
------

A write whose set is full takes a free line of another set (an overflow
line) instead of stalling, so a slice keeps taking writes until its merge
store is nearly full. The line is closed at once and keeps its beats in its
own rows, so no beat storage is added. Its tag word carries its home set in
the spare bits 40:36, which keeps it from hitting in the set it lies in and
gives the tracker its full line address. Its line address and index stay in
a 16-entry overflow table until the line is taken for the tracker, and a
later write of that address waits in the decision stage until then. A
two-stage finder over the 128 valid flops names the free line a cycle ahead,
and the tracker lookup takes overflow lines ahead of the round robin so that
table entries come back early.

A write overflows only when every line of its set is ready. With open lines
in the set it stalls and readies the oldest, as before. The first version
overflowed regardless, and the merges run's ``set_full_order`` case failed
(``line 4 of a full set reached CHI before the older line 3``, on all four
slices), since the open lines then stayed open until the fence while the
overflow lines went out. The specification's collision list now gives the
outcome of a write to a full set.

An eight-entry table was tried first. It reached 500 on seeds 1 to 100 in
the four-state simulator, but 499 on seed 44 of 100 in Verilator, where
slice 1 found the table full on 245 decisions. Sixteen entries reach 500 or
more on every seed in both. In four-state trials of an earlier version, four
entries gave 498 on seed 42, and eight entries without the lookup priority
stayed full (492 on seed 1).

The overflow lookup first read the table entry and the candidate bit in one
cycle. That was the slice's worst path at synthesis (-40.2 ps, from
``probe_slot`` to ``probe_candidate``), so the entry is now registered first.

Results
-------

The four-state simulator ran ``make bench-sim`` and single runs with
``+seed=N``. Verilator ran the sign-off command's own build with
``+verilator+seed+N +seed=N``, except the runs before the change, which used
a build of the same sources with ``+seed=N`` alone. The sign-off figures
before the change are the recorded ones.

====================================== ================ ================
run, simulator, seeds                  before (20b5b36) after (27ad8d9)
====================================== ================ ================
edge, four-state, 1 to 24              455 to 500       500 each
edge, four-state, 1 to 100             not run          500 each
edge, Verilator, 1 to 24               466 to 500       500 each
edge, Verilator, 1 to 100              not run          500 to 501
edge, sign-off command                 496              500
workload, four-state, 1 to 10          496 to 554       556 to 557
workload, Verilator, 1 to 10           528 to 557       555 to 558
workload, sign-off command             555              556
====================================== ================ ================

The figures by seed, from seed 1 on::

  edge before, four-state      478 500 493 490 495 466 499 483 455 496 489 490
                               490 496 469 500 491 481 489 499 493 500 499 490
  edge before, Verilator       484 488 492 500 486 500 491 500 500 471 470 466
                               493 495 498 490 487 498 495 500 496 495 495 482
  workload before, four-state  535 550 550 538 541 527 554 531 496 533
  workload before, Verilator   557 549 540 556 539 548 531 528 534 537
  workload after, four-state   557 556 556 557 556 557 556 556 556 556
  workload after, Verilator    557 556 558 556 555 556 556 556 556 556

After the change 501 came only on seed 71, whose measured entry lifetime was
354 cycles instead of 352. The sign-off command's bench check passes all 12
runs at the top (22 s of simulation) and all of the slice's runs::

  PASS  bench        16 of 16 items passed, 403 s
  figures: bench_write_lines_per_kcycle=556 bench_fence_latency_cycles=7 bench_edge_write_lines_per_kcycle=500

Every ``make bench-sim`` run passes in the four-state simulator, and so do
seeds 1 to 12 of the random, merges, orders, retries and fences runs there.
In Verilator seeds 1 to 6 of the other nine runs pass, except orders on
seed 5.

Slice synthesis (``make build/wsb_slice/1_synth.v``, four threads), from
``synth_results.txt``:

========================= ========== ============= ============= ============
figure                    before     8 entries     16 entries    change
========================= ========== ============= ============= ============
cells                     63,428     64,882        65,889        +2,461
registers                 15,934     16,359        16,713        +779
area (um2)                13,034.1   13,308.3      13,502.0      +467.9
worst slack (ps)          -51.1      -40.2         -45.0
========================= ========== ============= ============= ============

The parking change of the throughput record cost 12,792 cells. The worst
slack is before repair, with wires estimated by fanout. After the change it
lies on the existing path from the tracker's ``pick_valid`` into the queue
ahead of the tracker (fanout 52), and no new register appears among the 20
worst paths.

The pipeline model now has a third line and one overflow slot outside the
set, two new scenarios, and a lookup that may take any eligible line ahead of
an overflow line::

  wsb_messages: pass, 5229949 states, 28 s
  wsb_pipeline: pass, 43424 states, 2 s

It had 14,411 states before. Four faults seeded in a copy of the model were
caught:

====================================================== ==========================================
fault                                                  result
====================================================== ==========================================
no wait behind a live overflow line                    write reached memory after a later write
wait released when the overflow line is ready          write reached memory after a later write
overflow past an older line of the address in the set  write reached memory after a later write
overflow line left open                                deadlock
====================================================== ==========================================

Not checked
-----------

* The slice and top were not laid out again. At the routed slice's growth the
  added area would take the L from 62 % to about 64 %, estimated only. At
  synthesis the slice now exceeds the planned 64,000 cells (the sign-off
  size bar is 128,000).
* Coverage now runs in the sign-off command, since every bench run passes,
  and passes at both levels (top 99.55 % of lines and 99.27 % of branches,
  slice 99.68 % and 99.44 %), with every new line of the merge tags covered.
  Its two pending rows went. Equivalence, gate-level runs and the mutant draw
  were not run, and their pending rows still name the edge miss as the
  reason.
* The orders run fails on seeds 29 and 43 of 48 in the four-state simulator
  and on seed 5 of 6 in Verilator (``177 held requests reached CHI, expected
  176``), before and after the change. That is the bench's idle check ahead
  of its age-order case.
