Slice sizing at first synthesis
===============================

The first synthesis of the whole slice, at the planned 64 tracker entries and
with the flow's settings (slow corner, three threshold flavours, registers
kept, clock gates inferred for enables of eight bits or more), gave 74,800
cells, 16 % over the planned 64,000. The issue side (tracker, age matrix, CHI
port and epoch counters) is most of it. The tracker depth was therefore
swept within its accepted range of 24 to 80, on the same RTL and script.

======== ======== ========= =============== ==============
entries  cells    registers area (um2)      clock estimate
======== ======== ========= =============== ==============
40       62,428   15,576    12,645          -6 ps
44       63,592   16,122    12,948          (not read)
48       65,707   16,684    13,292          -8 ps
64       74,800   19,092    14,702          (not read)
======== ======== ========= =============== ==============

TRACKER_ENTRIES is set to 44, the value nearest 64,000 cells. At 44 entries
the sustained-write goal still holds by Little's law, since four slices of 44
entries held for 7 x 44 cycles plus the overhead give about 0.55 lines per
cycle. The top synthesized to 55,108 cells with the slice as a black box,
against 30,000 planned, so the top's planned size is corrected in the
specification.

The clock estimate is the synthesis tool's own layout estimate and is not a
placed figure. Later RTL changes move these counts by a few percent.
