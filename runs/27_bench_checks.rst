Bench checks: settled traffic, merge queue and BIST bit groups
==============================================================

The top-level testbench drives both GPU ports, models the interconnect on all
four CHI links and keeps a reference of every accepted write, byte by byte.
Its twelve runs are listed in ``design.json``. The RTL was not changed. The
bench of 9042e52 was run on the RTL of 20b5b36 by the sign-off command
(``signoff run signoff/wsb_top.toml --only lock,design,bench``) and by
``make bench-sim`` in the four-state simulator.

Settled traffic before the tracker age-order case
-------------------------------------------------

The ``orders`` run ends its random traffic, waits for the bench to be quiet
and then starts ``tracker_age_order``, which holds the interconnect's
responses, fills every tracker entry and counts the requests that reach CHI.
Quiet meant that every B had arrived and the interconnect model had no open
transaction. A write is answered once its slice has taken it, so a line can
still wait in the merge store after its B, on its timer or behind an older
line of its address. In the three failing Verilator seeds one partial write
was still unsent at that point (seed 5, write 799 answered at cycle 1997).
Its line left during the case and was counted with the case's own lines::

  ERROR cycle 2866: 177 held requests reached CHI, expected 176

The reference now counts the accepted writes whose bytes have not all been
seen at the interconnect. Before ``tracker_age_order`` and ``every_line_open``
the bench waits until that count is zero, every B has arrived and the
interconnect model is idle, and then until ``STATUS.idle`` reads 1. The idle
bit is needed because the bench cannot tell which of two writes of different
ports to one line was tagged first, and it counts a write as seen when a
write that may follow it covered its bytes. A write that never reaches CHI
fails the wait after 3,000 cycles with the write and its line named.

========================= ================== ==================
orders, seeds 1 to 48     bench of 20b5b36   bench of 9042e52
========================= ================== ==================
Verilator                 45 pass (5, 25,    48 pass
                          40 fail)
four-state simulator      47 pass (19 fails) 48 pass
========================= ================== ==================

The failing seeds depend on the simulator and its random start values, so
they differ from the seeds 29 and 43 given when the failure was reported.

The wait was checked on a bad input in a scratch copy. The bench was
doctored to record one write to a line of slice 1 as accepted and answered
without giving it to a port, the way a design that loses an answered write
looks to the reference. The old wait passed it, ``tracker_age_order`` passed,
and the run failed only in its final check. The new wait stops before the
case::

  ERROR cycle 5367: write 849 (port 0 id 99) to line 058c3d51f not seen at the interconnect within 3000 cycles, 1 writes unsent

A doctored RTL that never sends the lines of domain 9 fails both benches
earlier, at the fences that close the traffic, because lines of other
domains wait behind those lines.

Merge queue and busy lines
--------------------------

The mutant check left ``wsb_merge_data.sv:395`` alive, bit 3 of
``queue_index[1]`` inverted in the logic of ``u_slice0.u_merge_data.line_busy``.
In the check's mutated netlist the change sits in one compare only, the one
for line 105 (way 3, set 9), so a merge for that line that waits in the
second slot of the bank queue does not keep the line busy. The line can then
take a tracker entry before the merge has filled it. Its data read still
waits for the merge, so the bytes are right, but the entry was made with the
line partial and the request goes out as WriteUniquePtl with every byte
enabled. The earlier merge-queue cases allocate their lines into empty sets
0 to 23, which puts them in way 0, so line 105 was never tested.

The new case ``merge_queue_ways`` in the ``merges`` run opens four lines in
every set of slice 0 (``HOLD`` is 0, so no timer runs). Then, for each way in
turn and each set, it sends a write into another line of the set whose data
is held back for 16 cycles, a full write into the oldest line, and a write to
a new line of the set. The held merge waits in the first slot of the bank
queue and the full write in the second, and the new write finds the set full
and makes the oldest line ready. The line must wait for its merge and leave
as WriteUniqueFull. Each step waits for that request, so the replaced way is
the youngest in the next round and every one of the 128 lines is tested
once. With the second slot ignored for every line of slice 0, a hold of 12
cycles caught 127 of the 128 lines and one of 8 cycles caught none, so 16 is
used.

BIST bit groups
---------------

The other survivor was ``wsb_sram.sv:48``, the value after
``group_mismatch[group] <= 1'b1;`` stuck at 0 in
``u_slice0.u_merge_tags.g_way[0].u_tag``. In the mutated netlist the mismatch
of a group is an OR chain that starts with bits 0 and 1, and the mutant cuts
the chain of group 0 after them. The bench's stuck cell was bit 21 (group 2)
of every tag way and bit 41 of every byte-valid bank, so no mismatch of group
0 was ever needed.

The bench now has models of all five SRAM kinds, each with one cell at a
fixed address that reads 0 while ``ram_stuck_group`` names its bit group.
The cell is the lowest bit of the group, which every link of the group's
chain carries. The ``mbist`` run marches once for each group 0 to 7, with a
test-logic reset between marches, and compares the whole 42-bit status.

============== ======= ============ =================================
macro          width   groups       status bits
============== ======= ============ =================================
tag way        46      0 to 5       2 + 9 S + m, m 0 to 3
data bank      64      0 to 7       2 + 9 S + m, m 4 to 7
byte valid     64      0 to 7       2 + 9 S + 8
stream table   32      0 to 3       38
response queue 28      0 to 3       39 and 40
============== ======= ============ =================================

Done must be 1, refused and running 0, and every macro wide enough to have
the group must fail, the others not.

Mutants applied by hand
-----------------------

Both mutants were applied to a scratch copy of the RTL, never committed, in
their one instance of slice 0 and in the form of the check's netlist. The
instance was chosen at elaboration from its path and the change switched on
by a plusarg, so one build serves the clean and the mutated runs.

==================================== ============================ ==========================================================
mutant                               bench of 20b5b36             bench of 9042e52
==================================== ============================ ==========================================================
wsb_merge_data.sv:395, line 105      merges passes                merges fails with ``line 0995df389 sent as partial with
                                                                  byte enables ffffffffffffffff``
same, second slot ignored for        not run                      128 of the 128 lines of slice 0 sent partial with every
every line of slice 0                                             byte enabled
wsb_sram.sv:48, group 0 of tag way 0 mbist passes                 mbist fails with ``MBIST status 1fffffffff9 with stuck
                                                                  cells in bit group 0, expected 1fffffffffd``
none                                 passes                       merges and mbist pass
==================================== ============================ ==========================================================

These runs were made in the four-state simulator and repeated in Verilator
with the same messages. In Verilator the line-busy mutant was also moved to
lines 0, 63 and 127 of slice 0, and each was caught.

Bench time
----------

============ ============== ============== ===============
run          cycles before  cycles after   seconds after
============ ============== ============== ===============
workload     4,783          4,783          1.4
edge         4,811          4,811          1.4
orders       6,477          6,517          1.9
retries      4,401          4,401          1.3
fences       7,801          7,801          2.6
merges       13,641         19,945         5.4
errors       4,369          4,369          1.2
core_reset   3,951          3,951          1.1
cfg_reset    3,365          3,365          1.0
mbist        18,509         48,287         9.8
random 1     3,123          3,123          0.9
random 2     3,133          3,133          0.9
============ ============== ============== ===============

The sign-off command measured 28.4 s for the twelve runs (23.8 s before), on
a machine shared with other jobs. Each march with its test-logic reset and
status read takes about 3,700 cycles, so the eight stuck-cell marches make
up most of the added time.

Results
-------

The sign-off command's bench check passes 15 of 16 items. The one failure
is the known edge run (496 of 500 lines per 1,000 cycles), which was left as
it was. In the four-state simulator every run but edge passes, both through
``make -k bench-sim`` and as the twelve runs of ``design.json``. Edge reports
460 there, as it does with the bench of 20b5b36. The slice's bench check
(``signoff/wsb_slice.toml``) passes 14 of 15, all but edge.

Not checked
-----------

The mutant check itself was not run again, because its synthesis needs more
memory than this run had, so the two survivors are caught by hand and not yet
in the check's own draw. The gate-level runs and coverage were not run with
the new bench.
