=========================
Ulexite-WSB specification
=========================

Ulexite-WSB takes relaxed-order writes from a GPU on two ACE5-Lite write ports
and performs them in the CPU's coherent interconnect as CHI WriteUnique
transactions. Writes are ordered only by release fences. A stream ID selects
one of 32 ordering domains, and every write carries the current epoch of its
domain. A fence closes that epoch and completes once every earlier write of the
domain has completed on CHI. Lines are spread over four identical slices, and
each slice merges writes to one line before it issues them.

Ports, registers, flit layouts and the outcome of every collision are given
in *Ulexite-WSB interface*.

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - planned size
   * - slice
     - ``wsb_slice``
     - ``u_slice0`` to ``u_slice3`` in ``wsb_top``
     - 64,000 cells, set by 44 tracker entries, 9 SRAMs
   * - top
     - ``wsb_top``
     - the block
     - 60,000 cells of its own, 3 SRAMs

The slice is hardened once and placed four times. ``TRACKER_ENTRIES`` in the
package ``wsb_pkg`` sets its size (24 to 80 accepted). It is 44, the value at
which the first synthesis of the slice came nearest 64,000 cells (63,592
cells, against 74,800 at 64 entries). The top was planned at 30,000 cells of
its own. It synthesizes to about 60,000, because its edge registers, skid
buffers, response-queue status and fence bookkeeping are flops, so its
planned size is 60,000.

Data flow at the top
====================

#. Each GPU port registers AW, W and B at the west edge. A request that is not
   a supported write or fence is answered SLVERR and writes nothing.
#. The stream map reads the stream table (one 256x32 SRAM, whose valid bits are
   kept in flops) with ``awstream`` to find the domain. Its single port is
   shared by both GPU ports and by configuration commands.
#. The epoch tagger is the one ordering point of the block. It keeps, for each
   domain, the open epoch (two bits) and the number of open fences (at most
   three). A fence counts as open until its ``close_done_`` has been sent.
   A write takes the open epoch. A fence closes it, opens the next one
   and broadcasts ``close_`` to all four slices. Between the two ports the
   tagger takes requests in round-robin order.
#. The slice hash folds the 34-bit line address into two bits by XOR of its
   bit pairs. A write goes to one slice. A fence marker goes to all four
   slices, behind every earlier request on in-order request paths.
#. The 2x4 crossbar moves each port's W beats to the slice of their AW, in AW
   order per port.
#. A write is answered OKAY when its slice reports ``ack_`` (address and all
   beats taken).
#. The fence unit completes fence (d, e) once all four slices have reported
   (d, e) drained and the previous fence of d has completed. It then
   broadcasts ``close_done_`` to the slices and sets the fence's response,
   SLVERR if any slice reported an error for (d, e).
#. Each port's response queue (one 64x28 SRAM and status flops) returns B in
   AXI ID order. The head entry of every pending ID is kept in flops, so no
   SRAM read lies between a completion and ``bvalid``.
#. Each slice's CHI link leaves the top at the east edge through one register
   stage in each direction.

Data flow in a slice
====================

#. Ingress. ``req_`` and ``wdat_`` enter small FIFOs whose ready outputs come
   from registers. At most one request enters the tag pipeline every two
   cycles, the rate at which the data banks can take the two beats of a line.
#. Tag lookup. In cycle 0 the four tag SRAMs are read at set ``line[4:0]``. In
   cycle 1 the four ways are compared and the hit vector is registered. A tag
   word holds ``{line[4:0], line[33:5], domain, epoch}`` in its low 41 bits,
   and the other 5 bits are written as 0. The compare takes all 34 address
   bits, so a line placed outside its own set never hits. Tag writes that have
   not yet reached the SRAM are bypassed to the compare.
#. Merge or allocate. A write merges into the line of its address that is
   still open for merging when that line has its domain and epoch. Otherwise it
   allocates a free way of the set. A new line closes every older line of its
   address to merging and makes it ready. Its ``after_mask`` records the ways
   of older lines of that address that have not yet entered the tracker. The
   (domain, epoch) count is incremented here, and a fence marker is counted at
   this stage too, after every earlier write of the slice. When the set is
   full, the write takes an overflow line (below) if it can, and otherwise
   stalls.
#. Merge data. Four 256x64 banks hold one 256-bit beat per row, with row
   ``{way, set, half}``. The 128x64 byte-valid bank holds the 64 strobes of a
   line. A first write stores its beats directly. A merge reads the row, merges
   by strobe and writes it back, because the SRAMs have no byte enables. Bank
   reads for CHI data have priority, and a merge waits for at most two of them.
#. Readiness. A line becomes ready when it is full, when a newer line of its
   address closes it, when a stalled write needs its set (the oldest line of
   the set is chosen), when its epoch is closed, or when its timer reaches
   ``close_hold_cycles`` (0 turns the timer off). An overflow line is ready
   from the start. A ready line requests a tracker entry only when its
   ``after_mask`` is zero and its epoch is the domain's oldest epoch that has
   not completed. Readiness does not close a line to merging. A line accepts
   merges, whether it is ready or not, while it waits for a tracker entry, in
   the queue ahead of the tracker or outside it. A merge into a line in that
   queue takes the line out of the queue until the merge has been written, so
   the queue holds only lines with no write in flight. A line closes to merges
   when it stands at the head of the queue with an entry free, and a ready
   line with a write in flight closes once the tracker has a free entry, so
   that its writes drain and it can enter the queue. A write that reaches the
   merge stage while a line enters the queue, or in the cycle in which the
   line closes, either merges into it or allocates a new line that issues
   after it. The lookup that fills the queue takes only lines with no write in
   flight: the line of a stalled write first, then overflow lines, then the
   others in round-robin order.
#. Tracker (``wsb_issue``). ``TRACKER_ENTRIES`` entries hold the line address,
   the merge line index, domain, epoch and whether the line is full. An age
   matrix orders them. Every allocation, issue and completion compares a line
   address with all entries, and that 64-way compare has its own register
   stage. An entry may issue only when no older entry holds its line, and the
   oldest such entry goes first. The entry number is the TxnID.
#. CHI port. The request is WriteUniqueFull when all 64 bytes are valid and
   WriteUniquePtl otherwise. Data follows DBIDResp or CompDBIDResp as two
   flits read from the banks. The merge line is freed once both beats have
   been read for sending. The entry is freed once Comp has arrived and both
   data flits have been sent, so a TxnID is never reused while it is open.
#. Epoch counters. Each slice counts the live lines of every (domain, epoch).
   A line adds one when it is allocated and subtracts one when its entry
   completes. When the marker of (d, e) has been counted and the count is
   zero, the slice reports ``drain_`` for (d, e) with its sticky error bit, and
   clears both.

Per-line state (valid, open for merging, ready, held, in tracker, data read,
``after_mask`` and timer) is kept in flops.

Overflow lines
--------------

Writes reach the slices in tagging order, so a slice whose set is full stops
the tagger and the crossbar for all four slices. The slices take their lines
at random, so one slice can hold a backlog of lines waiting for tracker
entries while another runs out of lines. A backlog of 20 to 40 lines already
fills some set of 4 ways, long before the 128 lines of the merge store are in
use. Overflow lines let a slice keep taking writes until the store itself is
nearly full.

A write that neither merges nor finds a free way takes an overflow line when
all of the following hold:

* every line of its set is ready,
* no line of its address in the set is still waiting for the tracker,
* the free-line finder has a line, and
* the overflow table has a free entry.

Otherwise it stalls as described above, and the oldest line of the set is
made ready. A set that still holds a line that is not ready therefore
behaves as before, and only a backlog of ready lines overflows.

An overflow line is any free line of the store, in whichever set it lies.
Its beats go to its own rows ``{way, set, half}`` as for any line, and its tag
word is written at its own way and set with its home set in bits 40:36. The
line is closed from the start, has an ``after_mask`` of zero and joins the age
order of the set that it lies in. Its line address and line index are kept in
the overflow table until the line is taken for the tracker. A later write
whose address matches a live entry waits in the decision stage until that
entry leaves, then allocates as usual and so enters the tracker after the
overflow line. A line of one address is therefore never in the
table twice.

.. list-table::
   :header-rows: 1

   * - item
     - size
     - timing
   * - free-line finder
     - 16 groups of 8 lines
     - a free line of each group registered, then the highest group with one
       registered, leaving out the group of the line being allocated
   * - overflow table
     - 16 entries of line address, line index and valid
     - compared with the request in the tag compare cycle, the entry being
       written in that cycle compared with the decision stage's request
   * - overflow lookup
     - one table entry a cycle, in turn
     - the entry's line index registered, then checked against the lookup's
       candidates and registered like the stalled write's line

With 16 entries, and overflow lines taken ahead of other lines, the bench's
``edge`` run reaches 500 lines per 1,000 cycles on every measured seed (run
record 26). Epoch counts, fence markers, the drain report, CHI data reads and
freeing treat an overflow line like any other line.

Memories
========

.. list-table::
   :header-rows: 1

   * - use
     - macro
     - per slice
     - at the top
     - size (um)
   * - merge tags
     - ``fakeram_32x46``
     - 4
     -
     - 6.08 x 11.20
   * - data banks
     - ``fakeram_256x64``
     - 4
     -
     - 16.72 x 42.00
   * - byte valid
     - ``fakeram7_128x64``
     - 1
     -
     - 16.72 x 21.60
   * - stream table
     - ``fakeram7_256x32``
     -
     - 1
     - 8.36 x 42.00
   * - response queues
     - ``fakeram7_64x28``
     -
     - 2
     - 14.63 x 6.00

That gives 36 macros in the slices and 3 at the top. Each stands behind the
wrapper ``wsb_sram``, which holds its BIST multiplexer and compare. Read data
is valid 218 ps after the clock before derating. The macros' Liberty views are
typical only, so every figure that rests on them is an estimate.

Clocking
========

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - domain
   * - ``core_clk``
     - port
     - 0.8333 ns (1.2 GHz at SS, 0.63 V, 100 C)
     - slices and most of the top
   * - ``cfg_clk``
     - divider in the top
     - 1.6667 ns
     - AXI4-Lite port and configuration registers
   * - ``tck``
     - port
     - 20 ns, asynchronous
     - TAP

``cfg_clk`` is ``core_clk`` through a clock gate (``wsb_clock_gate``) whose
enable is a toggle register, so it stays on the ``core_clk`` tree and passes
one pulse in every second core cycle. Its generated clock is declared at the
gate output with edges 1, 2 and 5 of ``core_clk`` (high for half a core
period, low for one and a half). Because the AXI4-Lite port runs on this
internal clock, the block also gives its phase: ``s_axil_phase`` comes from a
``core_clk`` register and is high in the core cycle that ends with a rising
edge of ``cfg_clk``.

Transfers between ``core_clk`` and ``cfg_clk`` are single-cycle paths on the
shared tree. A configuration command crosses as a whole word, captured by
``core_clk`` registers when a one-cycle command pulse from the ``cfg_clk``
side is seen with the phase. Signals between ``tck`` and ``core_clk`` cross
through two-register synchronizers (``wsb_sync``). The MBIST status is read
by the TAP only after its done bit has been synchronized, and the status bits
are stable while done is high. Uncertainty is 25 ps for setup and 8 ps for
hold on every clock.

The top's tree is balanced to the mean latency of the slice's registers, so
that the 25 ps of setup uncertainty covers the clock error on paths across
the slice boundary. The held-beat copies of the crossbar are the exception.
Their load enable comes from all four slices' ``wdat_ready``, and the top's
finishing stage clocks the late copies up to about 90 ps after the top's
mean to give that path time. Only copies whose own paths into the slices
have that slack to give are delayed.

Register clock pins must see at most 60 ps of slew at the typical corner,
which is about 90 ps at the slow corner. The finishing stage therefore gives
any leaf buffer whose register clock pins pass 85 ps at the slow corner a
buffer of at least twice its drive.

Resets
======

.. list-table::
   :header-rows: 1

   * - reset
     - synchronized by
     - resets
   * - ``core_rst_n``
     - two scan registers (``wsb_reset_sync``) on ``core_clk``
     - the top's core logic, and each slice through one more register per
       slice placed beside it (``rst_n``)
   * - ``cfg_rst_n``
     - two registers on ``core_clk``, then three on ``cfg_clk``
     - the divider, the AXI4-Lite port and the configuration registers
   * - ``trst_n``
     - none (asynchronous)
     - the TAP controller, and through its Test-Logic-Reset state the MBIST
       engines

Every flop outside the TAP has a synchronous reset or none, because the kit's
scan flops have no reset pin. Clocks must run while a reset is asserted. In
``test_mode`` each reset synchronizer passes its pin straight through, so the
tester controls the resets. No port accepts a transfer while the logic behind
it is in reset.

Core reset
----------

The table gives the ``core_clk`` edge after the pin's fall from which each
copy of the core reset is asserted. The logic behind it is cleared at the
next edge. The pin must be low for at least four core cycles.

.. list-table::
   :header-rows: 1

   * - copy
     - mission mode
     - ``test_mode``
   * - top (synchronized reset)
     - 2
     - 0, with the pin
   * - GPU ports' registers, slices' ``rst_n``
     - 3
     - 1
   * - slice logic (its own reset register)
     - 4
     - 2

Taken alone in mid-traffic, a core reset does the following.

* The GPU ports' ``awready``, ``wready`` and ``bvalid`` are forced low from the
  edge at which the reset takes effect at the top, so no handshake completes
  after that edge. Writes and fences that were accepted and not yet answered
  are lost and get no B.
* Each slice clears its tracker, merge lines and credit counters. Its CHI links
  fall to STOP at once, without the deactivation handshake, and every
  transaction in flight on them is lost. The interconnect's side of each link
  must be reset with the core (see the integration notes).
* The stream table's valid bits are cleared, so every stream reads as unmapped
  until it is written again.
* The AXI4-Lite port keeps working. ``STATUS`` shows the core in reset,
  ``CTRL`` and ``HOLD`` keep their values, ``ERRORS`` is cleared, and a
  ``STREAM_DATA``
  access is answered SLVERR without effect. A ``STREAM_DATA`` access whose
  table response has not arrived when the core enters reset is also answered
  SLVERR.
* The TAP and the MBIST engines are not affected. MBIST can run only during a
  core reset (see Test).

After release the first AW that a GPU port accepts is handled like any other.
Because every stream is unmapped, it is answered SLVERR and counted in
``ERRORS`` unless its stream has been written since. A ``STREAM_DATA`` access
that meets the release is either answered SLVERR without effect or performed
and answered OKAY, and a read of the entry agrees with its response. Each CHI
link comes up through the activation handshake when ``CTRL.link_enable`` is
set, and the first request waits for the TX link to reach RUN and for a link
credit.

Configuration reset
-------------------

``cfg_rst_n`` is synchronized to ``core_clk`` by two flops. While the
synchronized level is asserted, the divider's toggle register is held at 1, so
the gate stays open and ``cfg_clk`` runs at the ``core_clk`` rate. Every
``cfg_clk`` flop is then in reset and holds a constant, so no path is timed
by those edges. ``s_axil_phase`` is high in every cycle during this time.
After release the toggle runs and ``cfg_clk`` returns to half rate. The reset
of the ``cfg_clk`` logic itself comes from a three-flop shift register on
``cfg_clk``, cleared by the synchronized level and shifting in ones, so the
``cfg_clk`` logic leaves reset only after three ``cfg_clk`` edges at half rate.
An access offered at release is taken at the eleventh ``core_clk`` edge after
the pin rises.

Taken alone in mid-traffic, a configuration reset does the following.

* The AXI4-Lite port drops every ready and valid output while the reset is
  asserted. A transfer in progress is lost without a response, so the
  AXI4-Lite manager must be reset with it.
* A configuration command that has already crossed into ``core_clk`` completes,
  and one that has not is dropped. A stream table entry is never half written.
  The response to a completed command is discarded.
* ``CTRL``, ``HOLD`` and ``STREAM_INDEX`` return to their reset values. This
  sets ``gpu_enable`` and ``link_enable`` again, so a configuration reset
  undoes a quiesce in progress.
* GPU traffic, the CHI links, the stream table and ``ERRORS``, which are
  ``core_clk`` logic, are not affected.

An access offered in the first cycle after release waits with its valid held
until the port's ready rises, and is then performed normally.

TAP reset
---------

``trst_n``, like five ``tck`` cycles with ``tms`` high, puts the TAP
controller in Test-Logic-Reset with IDCODE selected. While the TAP is in that
state the MBIST engines, their fail flags and the refused flag are held in
reset through a synchronizer, so a test in progress is abandoned and must be
started again. A start whose Update-DR had not happened is not issued. No
mission logic depends on the TAP, so traffic is not affected.

Modes
=====

.. list-table::
   :header-rows: 1

   * - mode
     - clocks
     - case analysis
     - use
   * - ``func``
     - ``core_clk`` 0.8333 ns, ``cfg_clk``, ``tck``
     - ``scan_en`` 0, ``test_mode`` 0
     - mission
   * - ``shift``
     - ``core_clk`` 10 ns, ``cfg_clk`` equal to it, ``tck``
     - ``test_mode`` 1, ``scan_en`` left free so that its paths are timed
     - scan load and unload at 100 MHz, every clock gate open
   * - ``capture``
     - ``core_clk`` 0.8333 ns, ``cfg_clk``, ``tck``
     - ``scan_en`` 0, ``test_mode`` 1
     - at-speed capture, resets from the pins
   * - ``mbist``
     - ``core_clk`` 0.8333 ns, ``cfg_clk``, ``tck``
     - ``scan_en`` 0, ``test_mode`` 0
     - March C- through the memory wrappers

The divider's clock gate takes ``scan_en`` on its test enable, so in
``shift`` ``cfg_clk`` is ``core_clk``. The slice has ``core_clk`` only, in the
same four modes.

CHI transactions
================

Each write is one WriteUnique of 64 bytes (Size 6) with AllowRetry 1 on its
first send. The slice accepts every response order that CHI allows for
WriteUnique.

.. list-table::
   :header-rows: 1

   * - responses
     - data flits sent
     - entry freed
   * - DBIDResp, then Comp
     - after DBIDResp
     - at Comp, once both data flits are sent
   * - Comp, then DBIDResp
     - after DBIDResp
     - when the second data flit is sent
   * - CompDBIDResp
     - after CompDBIDResp
     - when the second data flit is sent
   * - RetryAck and PCrdGrant, either order
     - none until the resend is answered
     - as for the resend's responses

Grants are counted per PCrdType. A RetryAck takes a stored grant of its type
when there is one, and otherwise waits for the next. The request is then sent
again with AllowRetry 0, the granted PCrdType and its TxnID. The two data
flits carry the DBID as TxnID, DataID 0 and then 2, and the line's strobes as
byte enables, and are sent even when Comp reported an error, so the
interconnect's DBID is always released.

Ordering and release
====================

Writes to one line reach CHI in tagging order, which is AW order within a port.
A newer line waits for older lines of its address through its ``after_mask``,
and the tracker issues an entry only when no older entry holds its line.

Lines of epoch e+1 of domain d never reach CHI before the fence that closed
epoch e of d has completed, that is before every earlier write of d has had its
Comp. Each slice keeps, for every domain, the oldest epoch that has not
completed (advanced by ``close_done_``) and holds lines of later epochs out of
its tracker. Such a line can keep merging and can become ready, but it takes
no tracker entry. Entries of one domain and epoch issue in any order.

The chain of waits has no cycle. A held line waits only for a fence that was
tagged before any of its writes, and that fence's markers precede the line's
writes on every request path. The oldest open fence therefore never waits for a
held line. A line in the queue ahead of the tracker waits only for a tracker
entry and never for a W beat, because the queue holds only lines with no write
in flight. A beat can wait on its port behind beats of writes to another slice
that wait for a fence, and that fence can wait for a line behind the queue's
head.

Errors
======

.. list-table::
   :header-rows: 1

   * - case
     - response
     - effect
   * - write other than one or two 32-byte beats within one line
     - SLVERR after all its beats are taken
     - nothing written, no epoch effect
   * - write or fence on an unmapped stream
     - SLVERR
     - nothing written, no epoch effect
   * - fence with nonzero strobes or ``awlen`` not 0
     - SLVERR
     - the epoch stays open
   * - fourth open fence of a domain
     - none yet
     - its port holds ``awready`` low until the domain's oldest fence has
       completed and its ``close_done_`` has been sent
   * - Comp or CompDBIDResp with RespErr not 0
     - the write itself was already answered OKAY
     - the (d, e) error flag is set, and the fence that closes (d, e) is
       answered SLVERR

Every SLVERR sent on a GPU port is counted in ``ERRORS``. A CHI error is
reported only through the fence of its epoch, so software that needs to see it
must fence the domain.

Quiesce
=======

A core reset loses nothing when it follows this sequence.

#. Write ``CTRL.gpu_enable`` to 0. The ports stop accepting AW. Beats and
   responses of accepted writes still flow, and a beat that the GPU presents
   before its AW stays with the GPU through the quiesce and the core reset.
#. Wait for ``STATUS.idle``. Every accepted write and fence has been answered
   and every line has completed on CHI.
#. Write ``CTRL.link_enable`` to 0. Each slice, once idle, lowers
   ``txlinkactivereq`` and returns its unused credits.
#. Wait until ``STATUS`` shows every link down.

A partial line that no fence closes leaves its slice only by its timer. With
``HOLD`` at 0 such a line never becomes ready and step 2 never ends, so the GPU
must fence every domain it wrote before step 1, or ``HOLD`` must be nonzero.

Floorplan
=========

The slice outline is an L, a rectangle of width W and height H with a notch of
0.3 W by 0.35 H cut from its north-east corner in its own drawing. The top
places the slices 2x2 so that every notch faces the die center.

.. list-table::
   :header-rows: 1

   * - instance
     - position
     - orientation
   * - ``u_slice0``
     - south-west
     - R0
   * - ``u_slice1``
     - south-east
     - MY
   * - ``u_slice2``
     - north-west
     - MX
   * - ``u_slice3``
     - north-east
     - R180

The four notches and the two channels between the slices form the center
region, which holds the tagger, crossbar, fence unit, response queues and the
three top SRAMs. Edge strips hold the GPU registers (west), the CHI registers
(east) and the AXI4-Lite, TAP, scan and clock entry (south).

Every orientation must put the slice's pins on the top's M4 and M5 tracks and
its rows on the top's rows. The slice's M1, M3 and M5 tracks and its sites
repeat every 0.432 um in x, and its M4 tracks and row pairs every 2.16 um in
y, so W and H are multiples of these, and so are the edge strips that place
``u_slice0`` (11.664 um west and east, 10.80 um south and north). M4 and M5
tracks lie 0.012 um past each multiple of 0.048 um, at both levels. A mirrored
copy puts them 0.036 um past unless its own origin edge lies 0.024 um past a
multiple, so each channel is 0.024 um more than a multiple of 0.048 um and
also a whole number of sites and rows. Both channels are 11.88 um (220 sites,
44 rows, 247.5 pitches). The placement script checks all four orientations.

.. list-table::
   :header-rows: 1

   * - level
     - signal layers
     - supply layers
   * - slice
     - M1 to M5
     - up to M5, straps on M5
   * - top
     - M1 to M7, crossing slices on M6 and M7
     - M6 and M7 grid, M8 and M9 mesh

No top cell or wire below M6 enters an L. The slice's outline is an L in its
own database, its abstract and the top's rows. The abstract blocks M1 to M5
over the L only, and draws the L on the OVERLAP layer, which the technology
LEF of the kit leaves commented out and the flow enables in a run-time copy.
While the top is placed, repaired and legalized, the slices count as cover
cells with hard blockages over each L, so the placer and legalizer fill the
notches. Treated as ordinary blocks, the slices' bounding boxes cover the
notches, and the placer, the legalizer and the padding check of
check_placement keep every cell out of them. The sign-off command's placement
and macro checks judge a block by its bounding box, which is recorded as a
tool fault in the pending list, and the flow's own L check stands in.

Repair puts new cells on the straight line of the net it works on, and for a
net that crosses a slice that line runs over an arm, where there are no rows.
The edge registers' regions are exclusive, so the legalizer also moves a cell
that is not in a region's group out of that region. Before each legalization
a cell over an arm therefore moves just off it, to whichever side gives its
nets the shortest wire, a cell in an edge strip or one that connects only
cells of one edge group joins that group, and a cell other than a register
that repair put into a group away from its region leaves the group. With
these steps the top's placed setup went from -99.1 to -29.7 ps (run record
30).

In the slice's own drawing the four data banks and the byte-valid bank stand in
a row along the south edge, in R0 and MY pairs whose pin edges face a shared
channel. The merge datapath and the CHI data flit registers sit above them,
next to the CHI pins on the east edge below the notch, so the 256-bit bank
paths stay short. The tag SRAMs are stacked against the notch's west edge
(4 x 11.20 um in a 0.35 H arm) with their pins facing the ingress logic in the
north arm. The tracker and epoch counters sit in the body of the L between the
ingress and CHI logic, away from the notch corner where the crossbar buses
arrive. The ``req_``, ``wdat_``, ``close_``, ``ack_``, ``drain_`` and
``mbist_`` pins are spread along both notch edges, and ``core_clk``, ``rst_n``
and the scan pins stand near the notch's inner corner. Every macro is R0 or MY,
so its M4 pins stay horizontal in all four placements.

Each CHI link has 402 signal nets (REQ 65, DAT 304, RSP 29, activation 4). The
CHI pins face the vertical channel, so the links of both slices of a row cross
the east slice on M6 to the east edge, 804 nets per east slice. At H of about
158 um the band below the notch has about 1,600 M6 tracks at the 64 nm pitch,
about two thirds of them usable after straps and derating. Part of the nets
therefore climb on M7 in the center region and cross in the band beside the
notch. The top's M6 straps over the slices are as sparse as the drop budget
allows. The 379 nets of each GPU port cross a west slice in the same way.

Outline derivation
------------------

The L is sized for 62% utilization (cells, taps and macros over its core) in
the routed slice. The plan's estimates were replaced by the figures of a
routed slice at 44 tracker entries. The overflow lines of the merge store
then added 468 um2 of cells and 779 registers at synthesis, and the outline
was derived again from that synthesis with the growth measured before.

.. list-table::
   :header-rows: 1

   * - quantity
     - planned, low
     - planned, high
     - measured
     - with overflow lines
   * - synthesized cell area (um2)
     - 8,500
     - 8,500
     - 9,665
     - 10,159
   * - scan flops added (um2)
     - 730
     - 730
     - 1,168
     - 1,218
   * - taps (um2)
     - 130
     - 130
     - 128
     - 128
   * - growth on cells and scan (buffering, clock tree, repair)
     - 8%
     - 24%
     - 10.4%
     - 10.4%
   * - cells after growth (um2)
     - 10,110
     - 11,610
     - 11,957
     - 12,560
   * - macros (um2)
     - 3,442
     - 3,442
     - 3,442.5
     - 3,442.5
   * - core of the L at 62% (um2)
     - 21,860
     - 24,270
     - 25,048
     - 26,017
   * - bounding box side, W = H (um)
     - 157
     - 165
     - 170.64
     - 174.96
   * - top die side, two slices, channel and strips (um)
     - 350
     - 366
     - 375.5
     - 385.1 by 383.4

Each scan flop is 0.0729 um2 larger than the flop it replaces, and the
slice has about 16,700 flops. An L of side s with a core margin m has a core
of (1 - 0.30 x 0.35) s^2 - 4 m s + 4 m^2. With m = 1.08 um this first reaches
26,017 um2 at s = 174.96 um on the 2.16 um step that keeps every orientation
on the top's rows and tracks, at 60.4% (172.80 um would give 62.1% on a core
0.1% short of the target). The top die adds one 11.88 um channel and two
11.664 um edge strips to two slices.

The macro area is four tag SRAMs (68.1 um2 each), four data banks (702.2 um2
each) and the byte-valid bank (361.2 um2).

Budgets
=======

Ports
-----

.. list-table::
   :header-rows: 1

   * - path
     - budget
   * - GPU ports (west)
     - 375 ps input and output delay
   * - CHI ports (east)
     - 415 ps input and output delay
   * - AXI4-Lite, TAP, scan (south)
     - 40% of the port clock's period, scan in ``shift`` only
   * - slice inputs
     - 500 ps outside the slice, 333 ps inside, straight to a register
   * - slice outputs
     - 500 ps outside the slice, 333 ps inside, straight from a register
   * - tag lookup
     - one cycle from the tag SRAM clock to the hit vector register

The 500 ps outside the slice cover the top's launch or capture register and
its wire through the crossbar region. The 333 ps inside cover one wire and a
register, so every slice input goes straight to a register and every output
comes straight from one.

Fence path
----------

Cycle 0 is the cycle in which the Comp of the last write that a fence covers
is at ``chiS_rxrsp``, with that write's data already sent.

.. list-table::
   :header-rows: 1

   * - edge
     - register
   * - 1
     - top east input register
   * - 2
     - slice input register
   * - 3
     - entry freed, count decremented, ``drain_`` registered
   * - 4
     - top drain register
   * - 5
     - fence unit completes, response status set
   * - 6
     - response queue output register
   * - 7
     - west ``bvalid`` register

The latency is 7 cycles, which is the limit. The plan counted 6, and the
response queue's output register was added because the picked response
otherwise crossed from the centre region to the B queue at the west edge in
the same cycle, which missed the clock at global route. Contention adds one cycle
for each B that the port's response selection takes ahead of the fence, one
for each cycle in which ``bready`` is low, one for each ``drain_`` of another
(d, e) that the slice registers first, and the wait until the domain's
previous fence has completed. When the entry is freed by its second data flit
instead (Comp before DBIDResp, or CompDBIDResp), the slice reports the drain
at once, with the epoch's error flag, and ``bvalid`` follows 5 cycles after
the cycle in which that flit is on ``chiS_txdat``. A fence whose domain has no
write in flight is answered 20 or 21 cycles after its AW, without contention.
``FIGURE fence_latency_cycles`` counts uncontended fences only.

Throughput
----------

A tracker entry is held for the interconnect's completion latency L, measured
at the block's CHI ports, plus the block's own overhead o. The overhead is the
number of cycles from a Comp at a ``chiN_rxrsp`` port until the freed entry's
next request leaves the block. With the Comp at the port in
cycle 0:

.. list-table::
   :header-rows: 1

   * - edge
     - what happens
   * - 1
     - top east input register
   * - 2
     - slice input register
   * - 3
     - entry freed and the drain report registered; the freed entry enters the
       free-entry pick register
   * - 4
     - allocation of a waiting line to the entry, line address copied
   * - 5
     - same-line compare against every entry registered
   * - 6
     - selection (an entry with no older entry of its line and no other
       entry waiting is selected at once)
   * - 7
     - slice output register
   * - 8
     - top east output register, the request is at the port

That gives o = 8 cycles. When another entry of the slice is already waiting
to issue, a new entry is selected by age one cycle later.

By Little's law four slices of T entries carry X = 4 T / (L + o) lines per
cycle. One line every two cycles holds up to L = 8 T - o, which is 344 cycles
at T = 44. In the sustained-write run (Comp after 7 T = 308 cycles) the bound
is 176 / 316 = 0.557 lines per cycle, or 557 lines per 1,000 cycles, against a
goal of 500. It is reached only while every slice's tracker is full. Lines
are spread over the slices by the hash, and each GPU port and the tagger take
requests in order, so a burst of lines to one slice whose tracker is full
holds back lines to the others. The measured figures are in the run records.
A second run at L = 344 reports the figure at the edge, where the bound is
exactly 500. A slice alone carries at most one line every four cycles,
because each line's two beats are written into the data banks and read back
for CHI through their single port. It can settle below that rate when the
data path to CHI sets the pace. A line's read for CHI is requested only with
room for both data flits, and a line whose Comp came before its last data
flit holds DAT for a cycle after that flit, so the banks take more writes than
reads. With full lines from both ports sent to one slice at L = 20, the slice
carried 240 to 250 lines per 1,000 cycles at 44 tracker entries and 246 to
250 at 80 (run record 37). The four slices together and the two ports
together each take one line per cycle, which is faster than the tracker at
these latencies.

Power
=====

The requirement is a static drop of 3% per rail at 1.25 times the power of the
sustained-write run. Static drop scales with current, so at the run's own power
the limit is 2.4%, shared as 2.0% for the top (bumps to slice pins) and 0.4%
for the slice (its pins to its cells). The drops of the two levels add.

Bumps stand on a 50 um grid over the whole block, with VDD and VSS
alternating in both directions, so bumps of one rail are 70.7 um apart on the
diagonal. The model takes each bump as a feed over its pad footprint of
16 um x 16 um on M9. A die of 350 to 366 um holds 7 x 7 bumps, 25 of one rail
and 24 of the other. The top's grid runs M6 and M7 under an M8 and M9 mesh
that the bumps feed, and it joins each slice's M5 straps from M6. An early drop
run on the top's grid alone, with the slices as current sinks, sizes the M8
and M9 mesh before the first full pass. Each macro instance carries the SRAM
power of the requirements at 1.2 GHz (256x64 3.0 mW, 128x64 2.0 mW, 32x46
1.0 mW, 256x32 2.0 mW, 64x28 0.8 mW).

The sign-off drop model draws a hardened block's current, and a macro's, at
the middle of each of its supply pin shapes. A slice pin is a 0.12 um M5
strap, so the top's M6 straps must cross it at its middle: a strap 5.4 um
away puts some 30 mV on the pin alone. The top's grid therefore centres a
band of M6 pairs on each row of pin middles (two pairs over the long pins,
one over the short ones), puts M6 pairs over its SRAMs, and sets its M5
offset so that a pair runs astride the response-queue SRAMs. The bands take
37 M6 tracks under each row of slices.

Where a band meets a die-wide M6 pair, the grid stage leaves it out and the
die-wide pair stands in for one of its pairs. On the upper slices' long-pin
row that pair alone put each pin's current through one 1x2 V5 via, and the
drop reached 2.13 %. The missing pair is therefore drawn beside the die-wide
pair, on the side of the row's middle. This is done after placement, so that
the placement, whose router model reads the grid as blockage, is left as it
was. The pair takes 13 more M6 tracks across the upper row.

Test
====

Every flop is a scan flop except the TAP's flops on ``tck`` (controller,
instruction and data registers, status synchronizer), which are on no chain.
The slice has 16 chains and the top 8, with the lengths at each level within
2% of each other, stitched in placement order after the first global
placement. Clock gates take ``scan_en`` on their test enable. A lockup latch
(``DLLx1``) ends each slice chain before its ``scan_out``, and one stands
wherever a top chain passes between clock gates of different branches. Scan
ports are in the RTL with outputs tied low until stitching. Top scan bit
8 + 16 s + c is chain c of slice s, and bits 7 to 0 are the top's chains.

Each slice has a March C- engine (``wsb_mbist``) for its nine SRAMs and the
top has one for its three. An engine drives every wrapper of its level in
parallel over addresses 0 to 255, and a wrapper acts only on addresses below
its depth. March C- is up(w0), up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0),
up(r0) with all-0 and all-1 data, ten operations per address. With ``tck`` at
50 MHz a run takes 2,616 core cycles from the ``tck`` edge that enters
Update-DR of MBIST_START until done reads 1 in MBIST_STATUS. The TAP starts
all five engines together and reads one done bit and 39 per-macro fail
bits. The engines run only while ``core_rst_n`` holds the mission logic in
reset, and they have their own reset from the TAP side, so BIST never meets
mission traffic. A start while the core is out of reset is refused and
flagged in the status. ``core_rst_n`` must stay low until the status reads
done, because the engines own the macros while they run.

Protocol models
===============

Two Murphi models in ``model/`` check the ordering protocol at the smallest
size at which requests collide. The message model covers the messages between
the ports, the tagger, the slices, the interconnect and the fence unit, and
treats a message that a state does not expect as an error. The pipeline model
follows the slice pipeline cycle by cycle with its tables, stalls and bypasses.

.. list-table::
   :header-rows: 1

   * - property
     - model
     - testbench run
   * - a TxnID is never reused while its transaction is open
     - message
     - ``resp_orders``, ``retries``
   * - each byte of a line ends with the value of its last write in tagging
       order
     - pipeline
     - ``merges``
   * - no line of epoch e+1 reaches CHI before fence e completes
     - message
     - ``fences``
   * - a fence counts every earlier write of its slice
     - pipeline
     - ``fences``
   * - no deadlock with full sets, a full tracker and held lines
     - both
     - ``random``

Each counterexample that the models find becomes a case of the named run.

RTL freeze
==========

The RTL is frozen at commit 249c211, after the first full pass of both levels
through layout and the sign-off command. From then on every change to the RTL
states in its commit the report, review finding or failing test that calls for
it, and the bench's coverage runs in CI. The edge throughput was open at the
freeze. The parking change that met it (see the throughput run record) needed
a larger slice, and overflow lines in the merge store took its place.

Changes to the RTL since the freeze:

========= ==============================================================
commit    change and the fault behind it
========= ==============================================================
62a5e3c   The slice's internal checks wait until reset has acted once.
          The top's gate-level runs start the slices' RTL from random
          state, and the tracker's entry check fired at time 0 in every
          run. The flag has no function, and the slice's synthesized
          netlist keeps its 15,934 registers.
682a868   Overflow lines in the merge store (d083c9f, 682a868). The
          bench's edge run reported 496 lines per 1,000 cycles against
          500, because a set full of lines waiting for tracker entries
          stopped its slice and, through the in-order tagger, the other
          slices' supply.
e2a741c   The GPU ports take no W beat ahead of its AW and mask
          ``awready``, ``wready`` and ``bvalid`` with the top's reset,
          and the B of a CTRL write waits one ``cfg_clk`` cycle. A
          quiesce could end with a beat held in a port, which the core
          reset then lost, the ports took requests at edges 3 and 4
          after the pin fell, and one more AW could be taken after the
          B that cleared ``gpu_enable``.
ff35d89   An entry freed by its second data flit reports the drain at
          once, and a line takes merges until it takes its tracker
          entry. Such fences completed 10 cycles after the flit, against
          the 7 allowed, and a write to a line that its timer, its epoch
          or a fence had made ready started a second WriteUnique.
89f4669   Each GPU port masks its handshakes with a second stage of the
          core reset synchronizer of its own. The mask through the
          synchronized reset's fanout put the synchronizer on the ports'
          output paths, 19 ps over the clock in synthesis' estimate.
0c4581b   The ports' owed-beat count takes an AW's beats from the edge
          register. With the bus handshakes on its carry chain the top
          placed at -139.4 ps on gpu1_wvalid to the count.
02e29d0   The fence unit's drain report registers take no reset. Their
          2,000-load reset net was buffered as a chain 50 buffers deep,
          and the top placed at -376.7 ps on it.
2e21e73   The ports' beat buffers keep their entries in place and only
          a head copy follows the pop, and the fence unit takes a reset
          copy for each eight domains. The top placed at -328.6 ps on
          the beat buffer's shift on the crossbar's late ready, and at
          -255.7 ps on the fence unit's reset net built as a chain.
395673d   A completed fence counts as open at the tagger until its
          ``close_done`` has gone to the slices. With ``close_done`` of
          many domains waiting to be sent, the tagger could tag a write
          with the epoch that the slices still held as its domain's
          oldest, and the write reached CHI ahead of older open writes
          (the fences run's close_done_backlog case).
b147661   The fence unit gives the tagger the oldest epoch that the
          slices hold in place of the flag of 395673d, with the same
          count. The flag's 32 nets into the tagger moved the top's
          placement, and its global route overflowed by 378 tracks.
74f2c4c   An allocation into an overflow line closes the older lines of
          its address in the home set, and a line closes to merges at
          the head of the tracker queue once an entry is free. An open
          ready line of the other domain took a later write's bytes
          ahead of the overflow line, and a line written every second
          cycle never took its entry and held back its slice.
0152780   The queue ahead of the tracker holds only lines with no write
          in flight. A merge into a line in the queue takes it out again,
          and a ready line with a write in flight closes once the tracker
          has a free entry. The queue head could wait for a merge's W
          beat behind beats of writes to another slice that waited for a
          fence over a line behind the head, and the block stopped.
========= ==============================================================
