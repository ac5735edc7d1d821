Top with its last register stages
=================================

The top's RTL gained register stages on the paths that missed at the first
global route: the response queue's output register (the fence path is now 7
cycles), the fence unit's oldest-epoch state, a registered fence-count flag
in the tagger, and a B queue whose clock gates no longer take bready. The CI
run of commit 29e3a57 took it through the whole flow on the routed slice at
170.64 um.

======================================= ============ =============
stage                                   setup slow   hold fast
======================================= ============ =============
placement, before repair                -465.9 ps    n/a
placement, after repair                 -90.8 ps     n/a
global route, before repair             -583.5 ps    -26.7 ps
global route, after repair              -625.3 ps    -1.7 ps
======================================= ============ =============

Placement improved by 50 ps over the previous commit, and the centre paths
into the response queues are no longer the worst there. Global route got
worse and overflowed on 313 gcell edges (52 after the first pass). Its worst
paths now run from the crossbar's per-slice order queues into the slices'
``wdat_`` inputs, with 350 to 370 ps of clock skew against the launching
register: the top's tree reaches its registers at a mean of 590 ps, while the
slices' views ask for their input data relative to a clock pin reached at
270 to 290 ps. The tree balances the slices' registers behind their pins to
the top's mean, but the views' setup arcs at the pins are not balanced with
it. The next run must check how the views' input arcs and the slice pins'
latency enter the top's tree and its timing, and where the overflow lies.
