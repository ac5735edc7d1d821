=====================
Ulexite-WSB interface
=====================

The block ``wsb_top`` has two GPU write ports on the west edge, four CHI links
on the east edge, and an AXI4-Lite port, a TAP, scan and the clocks and resets
on the south edge. Every port is on ``core_clk`` except the AXI4-Lite port
(``cfg_clk``, with ``s_axil_phase``) and the TAP (``tck``). Its four slices
``wsb_slice`` are hardened blocks with ports on ``core_clk`` only.

Top ports
=========

In the names below P is the GPU port (0 or 1) and S the slice (0 to 3).

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``core_clk``
     - in
     - 1
     - core clock, 1.2 GHz
   * - ``core_rst_n``
     - in
     - 1
     - core reset, active low, may change at any time
   * - ``cfg_rst_n``
     - in
     - 1
     - configuration reset, active low, may change at any time
   * - ``gpuP_awvalid``, ``gpuP_awready``
     - in, out
     - 1, 1
     - write address handshake
   * - ``gpuP_awid``
     - in
     - 10
     - AXI ID
   * - ``gpuP_awaddr``
     - in
     - 40
     - byte address
   * - ``gpuP_awlen``
     - in
     - 8
     - beats minus one
   * - ``gpuP_awsize``
     - in
     - 3
     - 5 (32 bytes) for a write
   * - ``gpuP_awburst``
     - in
     - 2
     - 1 INCR, 0 FIXED
   * - ``gpuP_awstream``
     - in
     - 8
     - stream ID, mapped to a domain by the stream table
   * - ``gpuP_awfence``
     - in
     - 1
     - 1 for a release fence
   * - ``gpuP_wvalid``, ``gpuP_wready``
     - in, out
     - 1, 1
     - write data handshake
   * - ``gpuP_wdata``
     - in
     - 256
     - one beat
   * - ``gpuP_wstrb``
     - in
     - 32
     - byte strobes
   * - ``gpuP_wlast``
     - in
     - 1
     - last beat of the transfer
   * - ``gpuP_bvalid``, ``gpuP_bready``
     - out, in
     - 1, 1
     - write response handshake
   * - ``gpuP_bid``
     - out
     - 10
     - ``awid`` of the answered request
   * - ``gpuP_bresp``
     - out
     - 2
     - 0 OKAY, 2 SLVERR
   * - ``chiS_txreq_flitv``, ``chiS_txreq_flit``
     - out
     - 1, 63
     - request flit
   * - ``chiS_txreq_lcrdv``
     - in
     - 1
     - request link credit
   * - ``chiS_txdat_flitv``, ``chiS_txdat_flit``
     - out
     - 1, 302
     - data flit
   * - ``chiS_txdat_lcrdv``
     - in
     - 1
     - data link credit
   * - ``chiS_rxrsp_flitv``, ``chiS_rxrsp_flit``
     - in
     - 1, 27
     - response flit
   * - ``chiS_rxrsp_lcrdv``
     - out
     - 1
     - response link credit
   * - ``chiS_txlinkactivereq``, ``chiS_txlinkactiveack``
     - out, in
     - 1, 1
     - TX link activation
   * - ``chiS_rxlinkactivereq``, ``chiS_rxlinkactiveack``
     - in, out
     - 1, 1
     - RX link activation
   * - ``s_axil_awvalid``, ``s_axil_awready``, ``s_axil_awaddr``
     - in, out, in
     - 1, 1, 12
     - AXI4-Lite write address
   * - ``s_axil_wvalid``, ``s_axil_wready``, ``s_axil_wdata``, ``s_axil_wstrb``
     - in, out, in, in
     - 1, 1, 32, 4
     - AXI4-Lite write data
   * - ``s_axil_bvalid``, ``s_axil_bready``, ``s_axil_bresp``
     - out, in, out
     - 1, 1, 2
     - AXI4-Lite write response
   * - ``s_axil_arvalid``, ``s_axil_arready``, ``s_axil_araddr``
     - in, out, in
     - 1, 1, 12
     - AXI4-Lite read address
   * - ``s_axil_rvalid``, ``s_axil_rready``, ``s_axil_rdata``, ``s_axil_rresp``
     - out, in, out, out
     - 1, 1, 32, 2
     - AXI4-Lite read data
   * - ``s_axil_phase``
     - out
     - 1
     - high in the ``core_clk`` cycle that ends with a rising ``cfg_clk`` edge
   * - ``tck``, ``tms``, ``tdi``, ``tdo``, ``trst_n``
     - in, in, in, out, in
     - 1 each
     - IEEE 1149.1 TAP, ``trst_n`` asynchronous
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - 0 in mission mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 72, 72
     - bits 7 to 0 top chains, bit 8 + 16 S + c chain c of slice S

Every ``chiS_`` port passes through one top register in each direction, so a
flit or credit reaches the slice one cycle after the pin and leaves the pin
one cycle after the slice.

GPU write ports
===============

The ports follow AXI4 write channels with the additions ``awstream`` and
``awfence``. A port takes no W beat ahead of the AW it belongs to, so
``wready`` stays low until that AW has been taken. A port takes no AW while
``CTRL.gpu_enable`` is 0, while its response queue holds 64 responses, or
while it presents a fourth open fence of one domain.

.. list-table::
   :header-rows: 1

   * - request
     - fields
     - response
   * - write
     - ``awfence`` 0, ``awsize`` 5, INCR (or FIXED with ``awlen`` 0),
       ``awlen`` 0, or ``awlen`` 1 with ``awaddr[5]`` 0, mapped stream
     - OKAY once the slice has taken the address and every beat
   * - fence
     - ``awfence`` 1, ``awlen`` 0, one beat with ``wstrb`` all zero, mapped
       stream
     - OKAY when every earlier write of the domain has completed on CHI,
       SLVERR if one of them had a CHI error
   * - anything else
     - unsupported write, unmapped stream, fence with strobes or ``awlen`` not 0
     - SLVERR, every beat taken and dropped, no write and no epoch effect

``awaddr[4:0]`` is ignored, since beats are aligned. A fence ignores
``awaddr``, ``awsize`` and ``awburst``. Responses of one ID return in AW order,
and responses of different IDs may pass each other.

CHI links
=========

Each slice is the requester of one link with the REQ and DAT channels as
transmitter and RSP as receiver. Link credits are up to 15 per channel.

* TX activation. With ``CTRL.link_enable`` at 1 and the core out of reset, the
  slice raises ``txlinkactivereq``. The link is in RUN once
  ``txlinkactiveack`` is high. A flit is sent only in RUN and only against a
  credit received.
* TX deactivation. With ``CTRL.link_enable`` at 0 the slice lowers
  ``txlinkactivereq`` once it is idle, then returns every unused credit with a
  LCrdReturn flit (REQ opcode 0x00, DAT opcode 0x0). The partner then lowers
  ``txlinkactiveack``.
* RX activation. ``rxlinkactiveack`` follows ``rxlinkactivereq``. After the
  ack rises the slice grants 15 credits, one per cycle.
* RX flow. The slice consumes a response in the cycle it registers it. The
  credit goes back at once, or behind the credits still owed (the 15 of
  activation or earlier returns), one per cycle.
* RX deactivation. After ``rxlinkactivereq`` falls the slice takes
  RespLCrdReturn flits (RSP opcode 0x00) until all 15 credits are back, then
  lowers ``rxlinkactiveack``.

Flit layouts
------------

Fields are listed from the least significant bit.

.. list-table:: REQ flit, 63 bits
   :header-rows: 1

   * - field
     - bits
     - value
   * - TxnID
     - 7:0
     - tracker entry, bit 7 is 0
   * - Opcode
     - 14:8
     - 0x19 WriteUniqueFull, 0x18 WriteUniquePtl, 0x00 LCrdReturn
   * - Addr
     - 54:15
     - ``{line, 6'b0}``
   * - Size
     - 57:55
     - 6 (64 bytes)
   * - AllowRetry
     - 58
     - 1 on the first send, 0 on a resend
   * - PCrdType
     - 62:59
     - 0 on the first send, the granted type on a resend

.. list-table:: DAT flit, 302 bits
   :header-rows: 1

   * - field
     - bits
     - value
   * - TxnID
     - 7:0
     - DBID of the write
   * - Opcode
     - 11:8
     - 0x3 NonCopyBackWrData, 0x0 LCrdReturn
   * - DataID
     - 13:12
     - 0 for bytes 0 to 31, 2 for bytes 32 to 63
   * - BE
     - 45:14
     - the line's strobes for this half
   * - Data
     - 301:46
     - 32 bytes

.. list-table:: RSP flit, 27 bits
   :header-rows: 1

   * - field
     - bits
     - value
   * - TxnID
     - 7:0
     - tracker entry
   * - Opcode
     - 12:8
     - 0x3 RetryAck, 0x4 Comp, 0x5 CompDBIDResp, 0x6 DBIDResp, 0x7 PCrdGrant,
       0x00 RespLCrdReturn
   * - RespErr
     - 14:13
     - nonzero on Comp or CompDBIDResp marks a write error
   * - DBID
     - 22:15
     - used on DBIDResp and CompDBIDResp
   * - PCrdType
     - 26:23
     - used on RetryAck and PCrdGrant

Configuration registers
=======================

The AXI4-Lite port runs on ``cfg_clk`` and performs one transfer at a time.
Registers are 32 bits at word-aligned byte addresses. An address that is not
word aligned or not listed is unmapped, answers SLVERR and reads as 0.
``wstrb`` selects the bytes written in ``CTRL``, ``HOLD`` and
``STREAM_INDEX``, and a ``STREAM_DATA`` write ignores it. Reserved bits read
as 0. A write to a read-only register is answered OKAY and has no effect.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x5753_0001
     - block identifier
   * - 0x004
     - ``CTRL``
     - RW
     - 0x0000_0003
     - [0] ``gpu_enable``, the GPU ports accept AW. [1] ``link_enable``, the
       CHI links are brought up. The B of a write to ``CTRL`` is raised one
       ``cfg_clk`` cycle later than for the other registers
   * - 0x008
     - ``STATUS``
     - RO
     -
     - [0] ``idle``, no write or fence is held anywhere in the block and no
       response is pending. It reads 0 while the core is in reset, and while
       a slice takes its TX link down and returns its credits (from about 7
       cycles after ``txlinkactivereq`` falls until about 13 cycles after the
       partner lowers ``txlinkactiveack``). A W beat offered ahead of its AW
       is not taken, so it is never held. [4:1] CHI link of slice 0 to 3 up,
       with both directions in RUN. [8] core in reset
   * - 0x00C
     - ``HOLD``
     - RW
     - 64
     - [9:0] ``close_hold_cycles``, cycles from a line's allocation until it
       is ready (a merge does not restart the timer), 0 for no timer. A new
       value applies to every line that is not yet ready, also to lines that
       waited while ``HOLD`` was 0, so each is ready within the new value's
       cycles
   * - 0x010
     - ``STREAM_INDEX``
     - RW
     - 0
     - [7:0] stream number for table access
   * - 0x014
     - ``STREAM_DATA``
     - RW
     - unmapped
     - A write with ``wdata[31]`` 0 maps stream ``STREAM_INDEX`` to domain
       ``wdata[4:0]``, and one with ``wdata[31]`` 1 unmaps it. A read gives
       [31] valid and [4:0] domain, 0 when the stream is unmapped
   * - 0x018
     - ``ERRORS``
     - RO
     - 0
     - [15:0] SLVERR responses sent on the GPU ports, each counted at its B
       handshake, saturating

A ``STREAM_DATA`` access while the core is in reset answers SLVERR and does
nothing, and so does one that is still waiting for the table when the core
enters reset. Its B or R is returned only after the table has been written or
read, and a failed read returns 0. The stream table's valid bits and
``ERRORS`` are cleared by a core reset, and ``CTRL``, ``HOLD`` and
``STREAM_INDEX`` by a configuration reset. ``ERRORS`` counts two when both ports send
SLVERR in one cycle.

TAP instructions
================

The TAP follows IEEE 1149.1 with a 4-bit instruction register. An instruction
not listed acts as BYPASS.

.. list-table::
   :header-rows: 1

   * - IR
     - instruction
     - DR bits
     - function
   * - 0xF
     - BYPASS
     - 1
     -
   * - 0x1
     - IDCODE
     - 32
     - 0x0575_B001
   * - 0x8
     - MBIST_START
     - 1
     - Update-DR with 1 starts the five engines once. A further start does
       not start them again until MBIST_RESET or Test-Logic-Reset, and done
       and the fail bits keep the earlier result
   * - 0x9
     - MBIST_STATUS
     - 42
     - see below
   * - 0xA
     - MBIST_RESET
     - 1
     - Update-DR with 1 resets the engines and the fail flags

.. list-table:: MBIST_STATUS
   :header-rows: 1

   * - bits
     - meaning
   * - 0
     - done, all five engines finished
   * - 1
     - refused, a start came while ``core_rst_n`` was high
   * - 40:2
     - fail per macro: slice S macro m at 2 + 9 S + m, stream table at 38,
       response queue of port 0 at 39 and of port 1 at 40
   * - 41
     - running

In a slice, macro m is tag way m for m 0 to 3, data bank m - 4 for m 4 to 7,
and the byte-valid bank for m 8. The fail bits read as 0 until done is 1. A
start is refused, and no engine starts, unless ``core_rst_n`` is low. The
engines and the flags are held in reset while the TAP is in Test-Logic-Reset.

Slice ports
===========

Every slice port is on ``core_clk``. Every input goes straight to a register
and every output comes straight from one.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``core_clk``
     - in
     - 1
     -
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low, synchronized at the top
   * - ``scan_en``
     - in
     - 1
     -
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - scan chains
   * - ``req_valid``, ``req_ready``
     - in, out
     - 1, 1
     - request handshake, for writes and fence markers
   * - ``req_fence``
     - in
     - 1
     - 1 for the fence marker of (``req_domain``, ``req_epoch``)
   * - ``req_line``
     - in
     - 34
     - line address of a write
   * - ``req_half``
     - in
     - 1
     - half (``addr[5]``) of the first beat
   * - ``req_beats``
     - in
     - 1
     - 0 for one beat, 1 for two (then ``req_half`` is 0)
   * - ``req_domain``, ``req_epoch``
     - in
     - 5, 2
     - a write's domain and epoch, or the epoch a marker closes
   * - ``req_tag``
     - in
     - 7
     - ``{port, response slot}``, returned in ``ack_tag``
   * - ``wdat_valid``, ``wdat_ready``
     - in, out
     - 1, 1
     - beats of writes in request order, none for a marker
   * - ``wdat_data``, ``wdat_strb``, ``wdat_last``
     - in
     - 256, 32, 1
     - beat, strobes, last beat of its write
   * - ``close_valid``, ``close_domain``, ``close_epoch``
     - in
     - 1, 5, 2
     - pulse, (d, e) is closed
   * - ``close_done_valid``, ``close_done_domain``, ``close_done_epoch``
     - in
     - 1, 5, 2
     - pulse, the fence of (d, e) has completed
   * - ``close_hold_cycles``
     - in
     - 10
     - static, from ``HOLD``
   * - ``ack_valid``, ``ack_tag``
     - out
     - 1, 7
     - pulse, a write has been taken whole
   * - ``drain_valid``, ``drain_domain``, ``drain_epoch``
     - out
     - 1, 5, 2
     - pulse, (d, e) drained in this slice, one per marker
   * - ``drain_error``
     - out
     - 1
     - with ``drain_valid``, a write of (d, e) had a CHI error
   * - ``drain_idle``
     - out
     - 1
     - the slice holds no request, line or tracker entry
   * - ``chi_link_enable``
     - in
     - 1
     - static, from ``CTRL.link_enable``
   * - ``chi_*``
     - 
     - 
     - as ``chiS_*`` of the top
   * - ``mbist_rst``
     - in
     - 1
     - BIST reset, synchronous, synchronized at the top
   * - ``mbist_start``
     - in
     - 1
     - level, held high by the TAP from a start until ``mbist_rst``, and the
       engine starts on its rising edge while ``rst_n`` is low
   * - ``mbist_done``
     - out
     - 1
     - engine finished
   * - ``mbist_fail``
     - out
     - 9
     - [3:0] tag ways, [7:4] data banks, [8] byte-valid bank

``close_`` travels beside the request path, so it may arrive before writes of
(d, e) that are still queued. Those writes join lines that are ready at once.
``close_done_`` for (d, e) always follows this slice's ``drain_`` for (d, e).

Collisions
==========

This section gives the outcome wherever two requests meet on one address or
resource. Where the order is free, the testbench must accept every order
listed.

Two ports on one line
   The tagger takes simultaneous requests of the two ports in round-robin
   order, so which goes first is free. Once tagged, writes to one line reach
   CHI in tagging order, and within a port that is AW order. Every byte of the
   line ends with the value of the last write in tagging order whose strobe
   covered it.

Two domains on one line
   Writes of different domains never share a merge line. The later write
   allocates its own line and closes the earlier one, which is issued first.
   The later line waits for the earlier one even when the earlier line is held
   for its own domain's fence.

A merge against an issue of that line
   A line accepts merges, whether it is ready or not, while it waits for a
   tracker entry, in the queue ahead of the tracker or outside it. A merge
   into a line in that queue takes the line out of the queue until the merge
   has been written, so the queue holds only lines with no write in flight. A
   line closes to merges when it stands at the head of the queue with an
   entry free, and a ready line with a write in flight closes once the
   tracker has a free entry, so that its writes drain and it can enter the
   queue. A write that reaches the merge stage while a line enters the queue,
   or in the cycle in which the line closes, either merges into it or
   allocates a new line that issues after it. Either is correct and the
   choice is free. Both give the same final bytes and differ only in the
   number of WriteUniques.

A write to a full set
   When every line of the write's set is ready and none of them is an older
   line of its address still waiting for the tracker, the write takes an
   overflow line elsewhere in the merge store, which is closed at once.
   Otherwise it waits and the oldest line of the set is made ready. Which
   lines of different addresses reach CHI first is then free, also within one
   epoch. A later write to the address of an overflow line waits until that
   line has taken its tracker entry, so it never merges into it and reaches
   CHI after it.

A fence against writes in flight
   A fence covers every write of its domain tagged before it, from either
   port, including writes already answered OKAY whose lines have not yet
   completed. A write of the other port presented in the same cycle is
   covered or not, as the tagger's order decides. Writes tagged after the
   fence reach CHI only after the fence has completed.

Two fences in one domain
   Fences of one domain complete in tagging order. Up to three can be open,
   and a fourth holds its port's ``awready`` low until the oldest has
   completed and its ``close_done_`` has reached the slices.
   Fences of different domains complete independently.

A table write during traffic
   Every AW accepted after the B of a ``STREAM_DATA`` write uses the new entry.
   For an AW accepted earlier, which entry applies is free. Writes before and
   after a remapping are ordered by the fences of their own domains only, so
   software fences the old domain first when order across the change matters.
   A ``HOLD`` write applies to timers from a cycle that is free. A
   ``CTRL.gpu_enable`` write of 0 stops new AWs and lets accepted ones finish,
   and no AW is taken after its B handshake.

One AXI ID across slices
   Writes of one ID may go to different slices and be acknowledged in any
   order. Their responses still return in AW order, so a write behind a fence
   of the same ID waits for the fence's B. IDs are independent between the
   two ports.

Link credits
   The slice sends a flit only against a credit that it has received. Order
   between the REQ and DAT channels is free, and so is the order of data
   flits of different transactions. Within one write, DataID 0 is sent before
   DataID 2. A resend and a new request compete for REQ credits in a free
   order.

Retries and grants
   RetryAck and PCrdGrant may come in either order. A grant that comes first
   is stored under its PCrdType and used by the next RetryAck of that type.
   When several retried requests wait for one type, the order in which they
   take grants is free. A RetryAck of a request sent with AllowRetry 0 is a
   protocol error of the partner and its outcome is undefined.

A CHI error
   A Comp or CompDBIDResp with RespErr not 0 still completes its write, and
   its data flits are still sent. The error is held for (d, e) in the slice
   and reported with its ``drain_``, and the fence that closes (d, e) is
   answered SLVERR. The write's own response was already OKAY. The error does
   not affect any other epoch.
