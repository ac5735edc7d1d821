Top ECO round and the sign-off runs of the top of 8fd1b14
=========================================================

The top of cdf3af5 (run record 30) was taken to sign-off on the slice of
3feed37, which the slice's whole run of this pass judged (below). The
runs were made with the command's version 1.6d, each in its own output
folder, as ``scripts/signoff.sh`` lays them out.

Slice
-----

The slice's whole run (``-j 4 --record``) on the rebuilt slice, whose
figures match run record 28, took 54 minutes::

  SIGNOFF OPEN wsb_slice (not signed off): 26 passed; open: mutants

Every check passed but the mutant draw, which caught 21 of 30 of its whole
draw against a bar of 85 % and passed its control draw. Setup is +25.0 ps
at the slow corner and hold +13.7 ps at the fast corner in every mode; the
gate-level check passed 24 of 24 and DRC its 65 windows. The figures it
wrote to ``runs/signoff.csv`` are those already there. The nine survivors
were then taken up by the bench's new cases (below).

Top before the ECO round
------------------------

The first timing run on the top of cdf3af5 passed parasitics, electrical
and corners, and failed hold at the fast corner in every mode on 12 input
paths of the CHI response channels::

  fail hold/func/FF: -0.004887 ns (at least 0), chi1_rxrsp_flit[2] to
  u_edge1.slice_rxrsp_flit[2]$_DFF_P_/D; 12 of 35546 endpoints miss

The finishing stage read these paths at +2.1 ps. The command counts the
input budgets from the register whose clock arrival is nearest the mean,
which on this layout was ``u_stream_map.mapped[57]`` at 301.5 ps at the fast
corner, and its own parasitics; with those parasitics the flow's timer read
-2.9 ps. The run was stopped, and the layout and DRC runs with it.

ECO round
---------

``make wsb_top_eco`` (8fd1b14) reads the routed top with the sign-off timing
run's parasitics, repairs only the ends that miss hold by less than 3 ps,
legalizes the new cells with the slices as cover cells, routes the touched
nets again and writes the GDS anew. A first try that repaired every end
under its margin added 632 hold buffers for 10 missing ends, and was
dropped; the hold buffers are at 6.8 % of the cell area against 7 %.

================================ ================================
figure                           8fd1b14
================================ ================================
before the round                 setup +2.7 ps, hold -2.9 ps
                                 (sign-off parasitics)
cells added                      24
nets routed again                48 of 125,451
router markers                   0
after, flow's extraction         setup +5.5 ps, hold +3.5 ps
cells, cell area                 122,650, 15,887.4 um2
================================ ================================

Sign-off runs on 8fd1b14
------------------------

Layout and netlist run (``-j 2``, 29 minutes)::

  PASS  lock, size, structure, design, equiv (6 of 6), grid (7 of 7),
        crossings (13 of 13), lvs (7 of 7), power (4 of 4, 355.0 mW),
        routing (6 of 6)
  OPEN  placement, macros: the slices' bounding boxes (tool rows)
  FAIL  ir: 2.108 % (VDD) and 2.154 % (VSS) against 2.0 %, worst inside
        u_slice3 at (287.4, 293.2) um
  FAIL  gatesim (24 of 26): every gate-level run passes on both netlists,
        the edge run included; the check failed only on the two pending
        rows for the old edge miss, which are removed

DRC run (``-j 4``, 46 minutes): PASS, 305 of the die's 1,521 windows, with
348,912 markers in 16 rules that stock blocks break too, not judged.

rtl run (``-j 2``): PASS, 6 of 6, compared with scan_en and test_mode at 0.

Timing run (``-j 8 --record``, 70 minutes)::

  PASS  parasitics, electrical (25 of 25), slack (84 of 84), corners
        (17 of 17), exceptions (3 of 3), constrained (33 of 33), clocks
        (44 of 44), sdc (39 of 39)
  OPEN  levels: the slice's whole run is OPEN (its mutant draw)
  ERROR goals: this run measures no bench figure (the function run does)
  N/A   faults, record (7 figures written to runs/signoff.csv)

Setup is +8.1 ps at the slow corner and hold +1.2 ps at the fast corner in
every mode.

Function run (``-j 2``, 33 minutes) with the bench of eaa25e5, which adds
the check that every slice takes overflow lines::

  PASS  lock, design, bench (16 of 16), coverage (3 of 3), mutants (2 of
        2), goals (2 of 2)

The mutant draw now catches the survivor of the overflow table's set
condition. Its survivors are 11 (the stream table's unmap condition) and 20
(the TAP's Capture-IR decode) of the whole draw, and 91, 100 and 106 of the
control draw.

The drop's worst point lies beside the M6 band at 283.5 um that the grid
leaves out where it meets a die-wide M6 pair (run record 28). The band move
of run record 29 was tried again on this placement flow: it placed the top
at -66.2 ps (TNS -2,553 ps) and its global route overflowed by 90 tracks
from the first route on, so the stage stopped and the band stays out.

Project's own checks on 8fd1b14
-------------------------------

=================================== =========================================
check                               result
=================================== =========================================
scan shift, 72 chains               74 of 74 (top chains of 2,055 to 2,056,
                                    slice chains of 1,044 to 1,045)
four-state reset                    33 of 33
memory test through the TAP         51 of 51, faulty macro found
cell mix, top                       SLVT 14.1 %, hold buffers 6.79 %
flat timing, paths between          setup +5.8 ps, hold +3.5 ps in every
registers                           mode
flat timing, port paths             setup -22.9 ps, hold -3.3 ps (listed:
                                    the flat run's budgets count from the
                                    mean of every register, the slices'
                                    included)
port-path skew, flat                up to 101.5 ps slow, 56.0 ps fast
                                    (listed)
drop, project's run                 top 2.69 % VDD, 3.92 % VSS; slice
                                    0.67 %; levels 3.43 % and 4.66 %
                                    (listed)
=================================== =========================================

Bench cases for the slice's survivors
-------------------------------------

Seven cases were added to the bench (18017ee to a0cb896), written from the
specification, each seen to fail with its survivor applied by hand to the
RTL:

============== ======================== =========================================
run            case                     behaviour checked
============== ======================== =========================================
orders         every_line_open, HOLD 0  no half line reaches CHI with the timer
                                        off; each round ends only once every
                                        write is seen at the interconnect
orders         tracker_line_pairs       pairs of lines of one address and epoch,
                                        answered newest first, then oldest first
retries        tracker_free_groups      freed groups of eight tracker entries are
                                        all taken by new lines
fences         every_line_held          every line of slice 0 held behind a fence
                                        is released by its completion
fences         completion_bypass        a fence completing while later writes of
                                        its domain pass the decision stage
errors         error_flags              the error flag of every (domain, epoch)
                                        read by the drain
merges         overflow_address_wait    a write to a live overflow line's address
                                        waits until the line leaves the table
============== ======================== =========================================

The slice's draw with this bench, run alone (``--only lock,design,mutants``),
caught 28 of 30 of the whole draw and 20 of 20 of the control draw, and
failed only on the pending row, which is removed. The two survivors are
the slice's MBIST start pulse with its reset term stuck at 1, which the top's
pins cannot reach since the TAP raises the start only while the core reset
holds the slice in reset, and a line timer's reset-time clear moved to
another line, which allocation clears again (argued equivalent, not proved).
The twelve runs pass in the sign-off bench check in 22.4 s of simulation and
in the four-state simulator.

Weaknesses of the bench found on the way, not yet mended: cases that end
once the interconnect is quiet (merge_queue_close, merge_queue_timer,
set_full_order, drain_per_epoch) can miss a line that still waits in a
slice on its timer; tracker_line_pairs and tracker_free_groups rely on the
tracker taking the lowest free entry, and completion_bypass on today's
pipeline delays, which the specification does not fix, so what they cover
could shrink without a failure; the fence latency is measured from Comp.

Sign-off runs with the new bench
--------------------------------

The slice's whole run (``-j 4 --record``, 50 minutes) on the same slice with
the bench of 373163f::

  SIGNOFF PASS wsb_slice: 27 passed; not applicable: frozen, antenna,
  rebuilt, levels, goals, faults, record

Its mutant draw caught 28 of 30 and 20 of 20 (survivors 8 and 16, above);
setup +25.0 ps, hold +13.7 ps, gate-level 24 of 24, drop 0.35 %. The
figures it wrote are those already in ``runs/signoff.csv``.

The top's levels check, run on its own after it (``--only levels``), then
passed: the slice's run says PASS on the same GDS and RTL.

The top's function run again with that bench (``--only lock,design,bench,
coverage,mutants,gatesim,goals``, 43 minutes) passed lock, design, bench
(16 of 16),
coverage (99.55 % of lines, 99.27 % of branches), the gate-level check (24
of 24, every run on both netlists), the mutant draw (28 of 30 and 16 of 20;
survivors 11 and 20 of the whole draw, 91, 100, 106 and 107 of the control
draw) and goals (556 lines per 1,000 cycles, fence latency 7).
