=============
Design review
=============

The plan was reviewed against the requirements before design work began, and
reviewed again after the first fixes. Each row gives a failing case found then,
its severity, the fix now in the specification and the run or check that
covers it. Rows R1 to R16 come from the first review and S1 to S5 from the
second. Bench runs are named as in the top-level testbench, and checks as in
the sign-off configuration.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20 8

   * - case
     - failing case
     - severity
     - fix
     - cover
     - status
   * - R1
     - A fence marker one cycle behind a write passes the write's tag lookup,
       finds a zero count and reports the slice drained before the write is
       counted.
     - serious
     - The marker travels the write pipeline and is counted at the allocation
       stage, after every earlier write.
     - ``fences``, pipeline model
     - passes in ``fences`` and the pipeline model
   * - R2
     - Freeing an entry on Comp alone, with Comp before DBIDResp, reuses a
       TxnID whose data has not been sent.
     - serious
     - An entry is freed only once Comp has arrived and both data flits are
       sent.
     - ``orders``, message model
     - passes in ``orders`` and the message model
   * - R3
     - A write merging into an older line of its address overtakes a newer
       write of another domain to that line.
     - serious
     - A write merges only into the open line of its address, and a new line
       closes older lines of that address.
     - ``merges``, pipeline model
     - passes in ``merges`` and the pipeline model
   * - R4
     - Holding an entry for T extra cycles gives 0.47 lines per cycle at
       L = 480, below one line every two cycles.
     - serious
     - Lines take entries only when ready, o is eight register cycles, and
       the claim holds up to L = 8 T - o.
     - ``workload``, ``edge``, goals check
     - ``workload`` 556, ``edge`` 500: closed by the merge store's overflow
       lines, which add 3.9 % to the slice's cells
   * - R5
     - With every set full of partial lines of one domain, a stalled write
       holds back the marker that would make them ready.
     - minor
     - A stalled write makes the oldest line of its set ready, and an epoch
       close is broadcast beside the request path.
     - ``fences``
     - passes in ``fences`` and ``merges``
   * - R6
     - A core reset alone in mid-traffic leaves the interconnect holding DBIDs
       and credits, and a stale Comp frees a new entry.
     - serious
     - Link activation handshake, the quiesce sequence with ``STATUS.idle``,
       and the interconnect's side of each link reset with the core.
     - ``core_reset``
     - passes in ``core_reset`` on the RTL and on the final slice netlists;
       no unknown control output after reset on the final netlists
   * - R7
     - A TAP start during traffic overwrites entry data and the stream table.
     - serious
     - Engines run only while the core is in reset, and a start outside reset
       is refused and flagged.
     - ``mbist``, BIST and TAP simulation on the final netlist
     - passes in ``mbist`` and on the final netlists of both levels; the
       faulty macro fails alone
   * - R8
     - A RetryAck leaves its entry waiting for DBIDResp forever, so the fence
       never completes.
     - serious
     - Entries wait for a grant and resend with AllowRetry 0 and the granted
       PCrdType.
     - ``retries``, message model
     - passes in ``retries`` and the message model
   * - R9
     - The kit's scan flops have no reset pin, so asynchronously reset flops
       would leave full scan.
     - serious
     - Synchronous resets from scanned two-flop synchronizers, bypassed in
       ``test_mode``. Only the TAP keeps asynchronous flops.
     - scan shift simulation, structure check
     - all 72 chains of both levels shift on the final netlists; structure
       check passes on the slice
   * - R10
     - An asynchronous configuration reset clears a pending table write inside
       the SRAM's setup window.
     - serious
     - Synchronous resets, and commands captured whole by ``core_clk``
       registers.
     - ``cfg_reset``
     - passes in ``cfg_reset``
   * - R11
     - A core reset freezes the divider's toggle register and stops
       ``cfg_clk`` while the configuration port is live.
     - minor
     - The toggle register is reset from the configuration reset only.
     - ``core_reset``
     - passes in ``core_reset`` and ``cfg_reset``
   * - R12
     - The band below the notch has about 960 usable M6 tracks, too few for
       the CHI nets that cross an east slice.
     - serious
     - Part of the nets climb on M7 and cross beside the notch, and the M6
       straps over the slices are sparse.
     - top global route congestion, routing check
     - east slices at 43 to 48 % of M6 and 34 to 37 % of M7; the top routes
       with no marker
   * - R13
     - Sizing the L on synthesized area puts the routed slice at 70 to 77%.
     - serious
     - The L is sized for 62% after scan, taps and growth, in a box of 157 to
       165 um.
     - floorplan check on the placed and routed slice
     - routed slice at 62.1 % of its L (a54fcbb), at 60.6 % with overflow
       lines (645cba3), and at 62.1 % on the slice of 0152780, on the first
       2.16 um step that holds 62 %
   * - R14
     - With one rail's bumps 70.7 um apart the top drops about 2.5% against a
       1.6% share.
     - serious
     - 2.0% for the top and 0.4% for the slice, bumps modelled over their
       pads, and an early drop run.
     - early drop run, ir check at both levels
     - slice 0.32 % (ir check of the slice of 0152780), top 1.61 % and
       1.60 % (ir check of the top of 0152780, where the die-wide M6 pair on
       the upper long-pin row has the band's second pair beside it); the own
       drop runs at the planning loads read 3.42 % and 4.17 % for both levels
       added: open
   * - R15
     - Selecting a response from the queue SRAM puts B at edge 7, with no
       margin.
     - minor
     - The head entry of each pending ID is kept in flops.
     - ``fences`` fence latency figure, goals check, gate-level simulation
     - fence latency 7 cycles in every run, at the limit
   * - R16
     - A mirrored slice's M5 tracks land 24 nm off the top's.
     - minor
     - Outline and channels are multiples chosen so every orientation lands on
       the top's tracks and rows.
     - floorplan check, routing check
     - the floorplan check and the top floorplan stage pass, and the top
       routes with no marker at the slice pins
   * - S1
     - An older partial line of an address can still issue after a newer line
       of that address and overwrite it.
     - serious
     - A new line makes every older line of its address ready, and enters the
       tracker only after them (``after_mask``).
     - ``merges``, pipeline model
     - passes in ``merges``
   * - S2
     - Holding ``cfg_rst_n`` low either stops ``cfg_clk`` or runs it at
       1.2 GHz.
     - serious
     - ``cfg_clk`` runs at the core rate during reset with every ``cfg_clk``
       flop held constant, and the reset lasts three half-rate edges after
       release.
     - ``cfg_reset``, slack check
     - passes in ``cfg_reset``
   * - S3
     - A PCrdGrant that arrives before its RetryAck is dropped and the write
       hangs.
     - serious
     - Grants are counted per PCrdType and a RetryAck uses a stored grant.
     - ``retries``, message model
     - passes in ``retries`` and the message model
   * - S4
     - A write sent behind an open fence can become visible before the writes
       that the fence covers.
     - serious
     - Lines of a later epoch take no tracker entry until ``close_done_`` of
       the earlier epoch.
     - ``fences``, message model
     - passes in ``fences`` and the message model
   * - S5
     - A CHI write error is lost and the fence reports success.
     - serious
     - Comp RespErr sets the (d, e) error flag, reported with ``drain_``, and
       the fence is answered SLVERR.
     - ``errors``
     - passes in ``errors`` and the message model

The ``random`` run covers the interaction of all of these under mixed traffic.
