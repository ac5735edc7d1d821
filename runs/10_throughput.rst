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

A second parking change, kept on the branch ``edge`` (commit 03d53f2) and
not merged, parks up to eight writes with their beats, acknowledges a write
only once it is placed, and lets a later write to a parked line wait in the
decision stage. It met the edge run on every measured seed:

=====================================  ==============  ==============
run                                    four-state      two-state
=====================================  ==============  ==============
edge, seeds 1 to 9                     500 each        500 each
edge, seeds 1 to 40                    500 each        not run
workload, seeds 1 and 2                557, 556        557, 556
=====================================  ==============  ==============

The pipeline model passed with it (33,886 states), and four seeded faults
in the model were caught. It costs 12,792 cells at synthesis (63,408 to
76,200, 20 %), about 5,700 of them registers, which the slice's outline,
sized for 62 % in the routed slice, has no room for. The bench's orders run
also failed with it on its sign-off seed, because the idle check ahead of
the directed age-order case does not see a same-line entry still waiting
inside a slice (the present design fails the same check on seeds 29 and 43
of 48). The change needs a larger slice and top, and that bench check,
so the edge run stays a listed miss for this pass.
