Top clock leaves judged at the typical corner, and the sign-off runs
=====================================================================

Both levels were rebuilt from an empty build folder on the committed files of
4b3b3cc, at 8 threads. The slice came out as before (+21.5 ps setup, +15.5
ps hold at the flow's extraction, 870 notch-pin markers), and so did the top
(placed from the base placement at -4.1 ps, routed and finished at +5.3 ps
setup and +3.7 ps hold, 119,501 cells).

Cause
-----

The sign-off clock check limits register clock-pin slew to 60 ps at the
typical corner, and the finishing stage judged clock leaves at the slow
corner alone. Timed at the typical corner in a scene of its own, the rebuilt
top gave the same 18 pins as the sign-off run of record 33, to the tenth of a
picosecond (61.3 ps at ``u_crossbar.g_slice[0].u_req_fifo.entry[0][6]``). All
18 hang on one leaf, ``clkbuf_leaf_441_core_clk``, a BUFx24 of 44 sinks: 26
registers of slice 2's request queue lie beside it at x = 145 to 148 um, and
18 (the first entry of the request queues of slices 0 and 2, two held-beat
copies of port 0 and ``port_rst[1]``) about 19 um to the west, at x = 128 to
132 um. The leaf was already the strongest buffer, so making it stronger
could not help, and its wire kept the typical slew within 10 % of the slow
one.

Change (dd19167)
----------------

The finishing stage loads the typical corner as a third scene, with the
slice's typical view. A leaf with a pin over 57 ps there is made stronger,
as is one over 70 ps at the slow corner as before. A leaf that is the
strongest already is split: its sinks are cut in two at the widest gap along
the longer side of their bounding box, and the group farther from the buffer
moves to a copy of the buffer at that group's middle, fed from the same net.
Slew is read again once the new cells are routed, and another round follows
while a pin passes a limit, up to three rounds. In the first round the three
leaves of record 33 were made stronger again, and the leaf above read under
the limit before routing and over it after. The second round split it: its
18 western sinks went to ``clkbuf_leaf_441_core_clk_split``, which the
legalizer placed 12.1 um from their middle for want of room.

================================ ====================== ======================
figure, flow's extraction        top of e5cf3c1         top of dd19167
================================ ====================== ======================
register clock-pin slew, typical 61.3 ps (18 pins > 60) 37.5 ps
register clock-pin slew, slow    66.2 ps                49.4 ps
setup, slow corner               +5.3 ps                +5.5 ps
hold, fast corner                +3.7 ps                +3.5 ps
router markers, wiring faults    0, 0                   0, 0
cells, cell area                 119,501, 16,262.2 um2  119,503, 16,262.8 um2
================================ ====================== ======================

The finishing stage took about two minutes with the third scene.

Sign-off runs on the top of dd19167
-----------------------------------

Each run was made with the command's version 1.6d in its own output folder.

============================ ==================================================
run                          result
============================ ==================================================
timing (``-j 6 --record``,   slack 84 of 84 (+6.3 ps setup, +1.9 ps hold),
70 minutes)                  electrical 25 of 25, constrained 33 of 33, sdc 39
                             of 39, exceptions, corners, parasitics; clocks 44
                             of 45: the typical corner's slew passes in all
                             four modes (37.2 ps at most, 0 of 17,090 pins
                             over) and the only failure is the pending row for
                             it, which is removed
DRC (``-j 4``, 53 minutes)   PASS, 305 of 1,521 windows
rtl (``-j 2``)               6 of 6
layout (``-j 2``, 33 minutes lock, size, structure, design, grid, equiv 6 of 6,
after the slice's run)       crossings 15 of 15, LVS 7 of 7, power (351.1 mW),
                             routing 6 of 6, gatesim 24 of 24, levels; ir open
                             (2.098 % and 2.143 %, listed, the same figures as
                             on the tops of a2a1ea9 and e5cf3c1), placement
                             and macros open (tool rows, seen again with
                             1.6d)
function checks without      bench 16 of 16, coverage 99.56 % of lines and
mutants (``-j 2``), bench of 99.18 % of branches, goals (556 lines per 1,000
0342963                      cycles, fence latency 7)
mutants (``-j 1``, 65        26 of 30 and 16 of 20, the same survivors as in
minutes), bench of 0342963   record 33: 7, 8, 11, 19, 91, 100, 106 and 107
============================ ==================================================

Excerpts of the top's reports::

  timing: PASS  slack        84 of 84 items passed
          FAIL  clocks       44 of 45 items passed
                fail pending/slew/*: nothing fails under the pending row
                wsb_top:clocks:slew/*: remove the row
          slew/func/TT: 37.189 ps (at most 60),
                u_crossbar.beat_copy[102]$_DFFE_PP_/CLK; 0 of 17090 pins over
          figures: setup_slack_ns=0.006265 hold_slack_ns=0.001876
  drc:    PASS  drc          3 of 3 items passed
  layout: OPEN  ir           0 of 2 items passed
                fail drop/VDD: 2.098 % (at most 2), 14.7 mV at u_slice3
                (287.368, 293.236)
                fail drop/VSS: 2.1433 % (at most 2), 15 mV at u_slice3
                (287.56, 293.232)
          SIGNOFF PARTIAL wsb_top (not signed off): 12 passed; open:
          placement, macros, ir
  mutants: PASS  mutants     2 of 2 items passed

The slice's whole run (``-j 5 --record``, 57 minutes) on the RTL and bench of
0342963 said::

  SIGNOFF PASS wsb_slice: 27 passed; not applicable: frozen, antenna,
  rebuilt, levels, goals, faults, record

with setup +23.4 ps and hold +15.0 ps in all four modes, drop 0.32 %, power
72.1 mW, coverage 99.68 % of lines and 99.45 % of branches, mutants 28 of 30
and 20 of 20, and gate-level runs 24 of 24, the figures of record 33.

Bench cases for the top draw's survivors
----------------------------------------

Checks in two cases and one new case were added (6faccc2, 0fa14e9,
0342963), written from the interface and IEEE 1149.1. Each was seen to pass
on the RTL and to fail on a scratch copy of the RTL with the fault applied
by hand, never committed, in the four-state simulator; every bench run
passes on the RTL.

================ =========== =============================================== ===========================================
case             run         checks                                          fails on
================ =========== =============================================== ===========================================
test_mbist,      mbist       after instructions 8, A and 6, Capture-IR loads an instruction register that ignores
added checks                 01 into bits 1:0, and the register is four bits Capture-IR: ``instruction register
                             long                                            captured 1000 after instruction 8,
                                                                             expected 01 in bits 1:0``
test_core_reset, core_reset  STREAM_DATA reads refused during and right      bit 31 of the read data not masked by the
added checks                 after a core reset return 0                     error: ``stream table read during core
                                                                             reset returned 80000000, a failed read
                                                                             returns 0``
unmap_one_stream errors      an unmap whose domain field is not zero removes the unmap flag held at 0 (the older case
                             that stream's map alone; its write and fence    ``unmapped`` fails on that copy too)
                             right after the B are refused, and a stream of
                             the same domain keeps its map
================ =========== =============================================== ===========================================

The cases were written before the mutant run had named the draw's own
forms, from the record's short descriptions of survivors 19 (the TAP
controller's Capture-IR decode) and 11 (the stream table's unmap flag). The
first catches a Capture-IR decode that never fires. For the unmap flag,
holding or inverting the flag's registers fails the older ``unmapped`` case
already, and making each of its three registers load every cycle, or
inverting the table's unmap term on the read side, changed no run, since
each value is used within a cycle of its capture and the read side moves
read data only while ``rvalid`` is low. Those forms look equivalent at the
pins.

Survivor 7 (``!announce[d]`` dropped for domain 3) stays uncaught. With the
fault, domain 3's next fence can complete while its earlier ``close_done_``
still waits, and the slices then get only the later one, which leaves them
in the same state, since the skipped epoch was empty. What shows at the pins
is a fence answered or a fourth fence taken a few cycles early. In scratch
copies with the fault moved to domain 31, a write passed a held write only
with 20 or more ``close_done_`` messages queued ahead; domains 0 to 2 can
queue about six ahead of domain 3, and the largest such case passed on the
faulty copy. A case that watched the ``close_done_`` pulses inside the
design caught it, and was withdrawn, because the bench may reach only the
top's pins.


Checks of the project's own on this layout
------------------------------------------

================================ ============================================
check                            result
================================ ============================================
flat timing, every mode          setup +6.1 ps, hold +3.5 ps between
                                 registers (+0.3 ps with port paths); shift
                                 +157.2 ps
port-path skew                   up to 50.1 ps slow (u_slice2), 35.8 ps fast
                                 (u_slice3), listed; the split leaf's
                                 registers launch into slice 2 0.7 ps later
scan_en, shift                   steady 1,898.1 ps before an edge at the pin
cell mix                         SLVT 3.1 % slice, 18.4 % top; hold buffers
                                 3.20 % and 6.28 %
own drop, top, slice, levels     2.69/3.92 %, 0.62/0.59 %, 3.38/4.58 %
                                 (VDD/VSS, listed; the grid is unchanged)
reset, memory test, scan shift   33 of 33, 51 of 51 (faulty macro found), 74
                                 of 74 chains, on the final netlists
================================ ============================================

The slice's whole run made beside the top's timing and DRC runs and the flat
timing run was ended by the machine's memory (its own process at 18.5 GB),
and was made again.

The draw's own forms of survivors 11 and 19, named by the mutant run, differ
from those tried by hand above. Survivor 11 inverts the unmap term of
``write_mapped`` in the stream table (``wsb_stream_map.sv`` line 144), the
read-side form that changed no run by hand, since it moves read data only
while ``rvalid`` is low. Survivor 19 holds bit 1 of the TAP state at 1 in the
Capture-IR decode (``wsb_tap_fsm.sv`` line 70), so a second state also
captures, which the new checks do not reach. Both stay open, with 7, 8, 91,
100, 106 and 107. The survivors were not tried for equivalence by the
command (the design is too large for it).

Not run here: a comparison of the top's hand-off views with the flat
timing, and CI on the final commit.
