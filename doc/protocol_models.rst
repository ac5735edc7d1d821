Protocol models
===============

The ordering protocol of the bridge is model-checked in Murphi with rumur. Two models are kept in ``model/``.
The message model follows the messages between the GPU ports, the epoch tagger, the slices, the interconnect
home and the fence unit. The pipeline model follows one slice cycle by cycle, with its tag table, line flops,
data write, tracker and epoch counters. Both are sized at the smallest configuration in which requests to one
line, one domain and one tracker entry can meet.

``model/run.sh`` translates each model to C, compiles it with ``cc -O2 -mcx16`` and runs it. It fails when a
model reports an error, when the verifier output does not say that no error was found, or when a run takes more
than five minutes. The build goes to ``build/model`` (or ``$MODEL_BUILD_DIR``).

Message model
-------------

The model holds the parts below. Every message that a receiver does not expect in its current state is an error.

.. list-table::
   :header-rows: 1

   * - Part
     - Contents
   * - GPU ports
     - Port 0 writes line 0 (domain 0, byte 0), then line 1 (domain 0, both bytes), then a fence of domain 0.
       Port 1 writes line 0 (domain 1, both bytes), then line 0 (domain 0, byte 1).
   * - Epoch tagger
     - The single order point. Takes the next request of either port in any order, gives a write the open epoch
       of its domain and a global tag order, sends a fence marker to both slices behind every earlier request.
   * - Slices
     - Line ``l`` goes to slice ``l``. An in-order request queue, two merge lines, two tracker entries with an age
       matrix, the epoch counters with marker and error bits, and a PCrdGrant counter.
   * - Home
     - Takes a request or retries it (RetryAck with a PCrdGrant sent separately, so either arrives first). An
       accepted request gets a data buffer (the DBID) and is answered with CompDBIDResp, or with DBIDResp and
       Comp in either order. Comp and CompDBIDResp may carry RespErr.
   * - Fence unit
     - Completes the fence of (d, e) when both slices have reported it drained, then broadcasts close_done.

The request, response and data channels are unordered. Line readiness is left free (any line may become ready in
any step), which covers the timer, the full line, the epoch close and the stalled write at once.

The home is modelled as the point of coherence for a line: it does not accept a request for a line while the data
of an accepted request to that line has not arrived, and it writes memory when the data arrives. A TxnID is open at
the home from the request until both Comp and DBIDResp (or RetryAck) have been sent. The data flit is matched by
DBID only.

The model checks:

- data: once every request, line, entry and message is gone, every byte of memory holds the last write to it in
  tag order;
- same-line order: no write reaches memory after a later-tagged write of its line;
- release order: a request of epoch e of domain d is never accepted by the home before every write of d in an
  earlier epoch has received Comp;
- fence: a fence completes only after every write of its (d, e) has received Comp, and its response carries an
  error exactly when one of those writes got RespErr;
- TxnID: no request arrives at the home on a TxnID that is still open there, and no response arrives for an entry
  that does not wait for it;
- deadlock: every state other than the finished one has a rule enabled.

Pipeline model
--------------

One rule is one core_clk cycle. The environment chooses in each cycle whether the next request of the scenario is
offered at the ingress, which issued entry receives Comp, which line's hold timer expires and whether a pending
close_done arrives. The set has two ways, one more line lies in another set for overflow, each line has two bytes,
and there are two tracker entries, two domains and two epochs.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycle behaviour in the model
   * - Ingress
     - Two-entry request queue. The close broadcast of a marker's epoch arrives with the marker.
   * - Tag read
     - A request leaves the queue at most every second cycle and reads the tag table of its set.
   * - Compare
     - The address match per way is registered. Every tag write made while a request is in the read or the compare
       stage updates that request's match bit for the written way.
   * - Allocation
     - The match is qualified with the current valid and open flops. A write merges into the open line of its
       address with the same domain and epoch, or allocates a free way, closing and readying every older line of
       the address and recording those not yet in the tracker in the new line's after mask. With the set full of
       ready lines, none of them a line of the address still outside the tracker, it takes the overflow line if
       that is free, ready at once. Otherwise with the set full it stalls and the oldest line of the set is made
       ready. A write of the address of an overflow line not yet in the tracker waits here. A marker sets its
       (d, e) marker bit here. The stage holds while the previous data write is pending.
   * - Data write
     - One first write or merge at a time. It waits while a data read takes the banks, for two reads at most.
   * - Readiness
     - Full line, closed by a newer line, stalled write, epoch closed, timer. A ready line is closed to merging.
   * - Tracker
     - One ready line a cycle enters when its after mask is zero and its epoch is the domain's oldest not yet
       completed one. The environment may pick any such line, and otherwise the overflow line goes first. One
       entry a cycle issues, the oldest with no older entry of the same line. The data read of
       the oldest issued entry frees the line. Comp and the read free the entry and decrement the count.
   * - Epoch counters
     - One drain report a cycle for a (d, e) with its marker set and a zero count. close_done follows later.

Six scenarios are started in parallel, lines A, B and C in the one set:

.. list-table::
   :header-rows: 1

   * - Scenario
     - Requests
   * - 0
     - A d0 byte 0, A d0 byte 1 (merges), A d1 both, A d0 byte 0 (set full, stalls), marker d0, B d0 both (next
       epoch, held)
   * - 1
     - A d0 byte 0, marker d0 at once, A d0 byte 1 (next epoch), marker d1 (empty), B d1 byte 0
   * - 2
     - B d0 byte 0, A d0 byte 0, A d1 byte 1 (stalls, takes B's way), A d1 byte 0 (must merge into it), marker d0
   * - 3
     - A d0 byte 0, A d0 byte 1 (line full), A d0 byte 0 (new line), B d0 byte 1, marker d0, A d0 byte 1
   * - 4
     - A d0 both, B d0 both (both entries taken), A d0 both, B d0 both (set full of ready lines), C d0 byte 0
       (overflows), C d0 byte 1 (waits for the overflow line)
   * - 5
     - as 4, but the fifth write is A d1 byte 0, which must stall behind the waiting A line, then C d0 byte 1

The model checks one open line per address in every cycle, that a data write only goes to a live line, same-line
order and the final memory as in the message model, release order at tracker issue, drain correctness (a (d, e) is
never reported drained while a write of it that entered before the marker is still live) and deadlock (a cycle in
which no choice of the environment changes the state, other than after the finish).

Sizes and results
-----------------

Run times were taken on a shared machine with a load average near 40.

.. list-table::
   :header-rows: 1

   * - Model
     - Size
     - States
     - Time
   * - Message
     - 2 ports, 2 slices, 2 lines of 2 bytes, 2 domains, 2 epochs, 4 writes, 1 fence, 2 merge lines and 2 entries
       per slice, 2 home buffers
     - 5,229,949
     - 29 s to 37 s
   * - Message, retries and errors on both slices
     - as above
     - 28,719,176
     - 68 s unloaded, 294 s loaded
   * - Pipeline
     - 1 set of 2 ways and 1 overflow line, 2 entries, 2 domains, 2 epochs, 6 scenarios of 5 to 6 requests
     - 43,424
     - 2 s

The committed message model lets the home retry only slice 0 and send RespErr only to slice 1. The run with both
on both slices passed, but too close to the five-minute limit under load.

What the models leave out
-------------------------

- Epoch wrap. Epochs are not modular and one fence per domain is open at most, so the two-bit counter, the third
  open fence and the fourth fence's port stall are not covered.
- Merges into a ready line. The pipeline model closes a line to merging when it becomes ready. In the RTL a line
  accepts merges, whether it is ready or not, while it waits for a tracker entry, in the queue ahead of the
  tracker or outside it. A merge into a line in that queue takes the line out of the queue until the merge has
  been written, so the queue holds only lines with no write in flight. A line closes to merges when it stands at
  the head of the queue with an entry free, and a ready line with a write in flight closes once the tracker has a
  free entry, so that its writes drain and it can enter the queue.
- Link-layer credits, link activation and the register stages between the slices and the pins.
- The two data flits of a line are one message in the message model and one read in the pipeline model.
- B ordering per AXI ID and the response queues.
- In the message model the merge pipeline is reduced to one step per request, and in the pipeline model the CHI
  responses are reduced to the time of Comp. Other slices are represented only by the close_done input.
- In the pipeline model the requests are fixed per scenario. A version that chose every request freely ran past
  five minutes with four requests (more than 3.7 million states in 30 s) and was dropped.
- Scenarios in the message model are fixed as listed, with retries only on slice 0 and errors only on slice 1.

Decisions the specification must state
--------------------------------------

The models needed the rules below, which the slice behaviour in the specification does not yet give in this form.

#. A line is closed to merging when a newer line of its address is allocated, in an overflow line too, when it
   stands at the head of the queue with an entry free, and, if it is ready with a write in flight, once the
   tracker has a free entry. A merge into a line in the queue ahead of the tracker takes the line out of the queue
   until the merge has been written, so the queue holds only lines with no write in flight. An overflow line is
   closed from the start. The models close a line earlier, as What the models leave out says.
#. The compare registers the address match of every valid way, closed lines included, because the allocation
   needs them to close older lines and to build the after mask. The merge takes only a matching line that is
   still open at the allocation stage, so a line closed by a newer line is never merged into, even when it has
   the same domain and epoch.
#. Every tag write is bypassed into the requests in the read and the compare stages, including a request held in
   the compare stage behind a stalled write. A bypass of only the write in flight into the SRAM is not enough.
#. A data read of a line waits while a first write or a merge into that line is still pending at the data banks
   (``dread_ready`` stays low for it). Reads keep their priority over writes to other lines.
#. The allocation stage holds while the previous data write has not been done. This stall is not among those the
   slice behaviour lists. A deeper data write queue would remove it.
#. The tracker entry needs the address, domain and epoch of a ready line. The model reads them directly. The RTL
   can take the address from the tag SRAM in a cycle that carries no lookup (lookups use at most every second
   cycle) and the domain and epoch from per-line flops, which the readiness rule needs anyway.
#. The slice frees an entry once Comp has arrived and its data has been sent, not delivered. The order of two
   writes to one line whose data are both in flight is kept by the home, which must serialize writes to a line
   after it has answered the first.
#. A PCrdGrant that arrives before its RetryAck is counted and used by the next RetryAck of its type.
#. The close broadcast of an epoch reaches a slice no later than the fence marker that closes it.

Counterexamples and fixes
-------------------------

Each counterexample below came from a model that took the specification literally where it is silent. The model
was changed to the rule in the list above, and the case is kept as a testbench case in ``tests/cases``.

.. list-table::
   :header-rows: 1

   * - Case
     - Trace
     - Fix
   * - ``model_held_lookup_bypass.txt``
     - Scenario 2. The write of line A in domain 1 stalls with the set full. The next write of A waits in the
       compare stage. Line B is freed and the stalled write allocates B's way, but the held match still holds B's
       old tag. The next write misses the new line, allocates another way and two lines of A are open (12 cycles).
     - Decision 3.
   * - ``model_closed_line_hit.txt``
     - Scenario 0. The first two lines of A in domain 0 are closed by the timer, a domain 1 line of A is open, and
       the fourth write of A in domain 0 matches both the closed domain 0 line and the open one. Merging on the
       match alone puts it into the older line (16 cycles).
     - Decision 2.
   * - ``model_merge_before_read.txt``
     - Scenario 2. A merge into a line is decided in the cycle in which the timer makes the line ready. The merge
       is deferred by two data reads, the second of which reads and frees that line. The merge then writes a free
       way (17 cycles).
     - Decision 4.

Seeded errors
-------------

Each check was seen to fail once. The errors below were put into scratch copies of the models, outside the
repository.

.. list-table::
   :header-rows: 1

   * - Model
     - Error put in
     - Result
   * - Message
     - entry freed on Comp alone
     - "unexpected DBIDResp" after Comp, entry reuse, DBIDResp (2,177 states)
   * - Message
     - fence marker counted at the tagger
     - "fence completed before an earlier write had Comp" (159 states)
   * - Message
     - no hold of later epochs until close_done
     - "later epoch reached the home before an earlier write had Comp" (624,780 states)
   * - Message
     - home never sends the PCrdGrant after a RetryAck
     - deadlock (453,089 states)
   * - Message
     - tracker issue ignores older entries of the same line
     - "write reached memory after a later write of its line" (228,940 states)
   * - Message
     - drain report drops the error bit
     - "fence response does not carry the write error" (269,039 states)
   * - Pipeline
     - marker counted at the ingress
     - "drained while an earlier write of its epoch is live" (207 states)
   * - Pipeline
     - allocation does not close older lines of the address
     - "two open lines for one address" (319 states)
   * - Pipeline
     - after mask not recorded
     - "write reached memory after a later write of its line" (1,864 states)
   * - Pipeline
     - no hold of later epochs until close_done
     - "later epoch issued before an earlier write completed" (2,240 states)
   * - Pipeline
     - stalled write does not make the oldest line ready, timer off
     - deadlock (1,610 states)
   * - Pipeline
     - no wait behind an overflow line outside the tracker
     - "write reached memory after a later write of its line" (13,062 states)
   * - Pipeline
     - that wait ends when the overflow line is ready instead of taken
     - "write reached memory after a later write of its line" (8,991 states)
   * - Pipeline
     - overflow past an older line of the address still outside the tracker
     - "write reached memory after a later write of its line" (4,778 states)
   * - Pipeline
     - overflow line left open
     - deadlock (5,737 states)

``model/run.sh`` itself was seen to fail on a model with a seeded error and on a run limit cut to one second.
