Throughput at the edge latency
==============================

The bench's sustained-write run (Comp after 7 x 44 = 308 cycles) and its edge
run (Comp after 8 x 44 - 8 = 344 cycles) were measured on successive RTL.

=============================================== ========== ========== ============
RTL                                             workload   edge       turnaround
=============================================== ========== ========== ============
one allocation every two cycles, 13 cycles      529 - 545  472 - 487  13 cycles
allocation every cycle, turnaround 8 cycles     551 - 555  490 - 499  8 cycles
oldest line of a full set picked first          522 - 556  460 - 500  8 cycles
=============================================== ========== ========== ============

The ranges span seeds and the two simulators. With an entry turned around in
8 cycles (the specification's o) each entry is busy for L + 8 cycles, which is
exactly the edge of 500 lines per 1,000 cycles, so any cycle in which an
entry sits empty takes the edge run below 500.

Counters added to a copy of the design showed where entries sit empty. In the
edge run with seed 1 one slice held a backlog of about 37 lines and stopped
on a full merge set for about 740 of 2,200 cycles, once for about 250 cycles
in a row with only 19 lines in its store. A stalled set stops that slice's
whole pipeline, and with it the crossbar queue, the tagger and both ports,
while the other three slices ran with 3 to 7 empty entries on average. With
the bench's lines sent to the slices in strict rotation (in the copy only),
every run reached 500 and 556, so entry turnover and the hand-over into the
tracker are not the cause.

A change that parks up to two writes whose sets are full, and lets later
writes to other sets go ahead, brought the edge run to 500 on seven of nine
seeds and 492 on the worst. It changes the slice's merge rule as the
architecture states it, so it was not taken in without that review, and the
edge run stays a listed miss. The sustained-write goal of 500 holds on every
measured seed.
