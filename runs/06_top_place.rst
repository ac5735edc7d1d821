Top placement timing
====================

The top was placed on the slice abstract with the slices as black boxes
(no slice timing view yet, so paths into and out of the slices are not
timed). Three placements decided the present structure.

================================================ ============ ============
run                                              WNS (ps)     TNS (ps)
================================================ ============ ============
bounding-box slices, logic in channels, no repair -1,077       -1,361,655
notch placement, repair                           -884         -452,000
edge registers and staged status, repair          -43          -1,100
================================================ ============ ============

In the second run the worst paths were wire, not logic: gpuP_wvalid reached
the write enable of a 289-bit W queue entry over 1,067 um of buffered wire
(-884 ps), and a link status crossed the die from the east strip to the
register block (-1,299 ps before the second repair). Every GPU input and
output now has a plain edge register in the west strip, the queues follow,
status paths pass two register stages near their source, and the crossbar
gives each group of 37 beat bits its own copy of the load enable.

The remaining paths run from the tagger's current epoch and the fence unit's
oldest epoch into the response queues' done flags, about six gates, 300 ps of
wire and five more gates. They are listed in the pending list. Layout
results moved by up to 400 ps between netlists that differ only slightly, so
the -43 ps figure is fragile.
