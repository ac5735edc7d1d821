=================
Integration notes
=================

Ulexite-WSB is delivered as one hardened block, ``wsb_top``, with its four
``wsb_slice`` instances placed inside. It connects to the GPU on the west
edge, to the coherent interconnect on the east edge and to the system's
control bus, test access and clocks on the south edge. The port budgets at
each edge are given in *Ulexite-WSB specification*, section Budgets.

Clocks
======

.. list-table::
   :header-rows: 1

   * - pin
     - frequency
     - requirement
   * - ``core_clk``
     - 1.2 GHz (100 MHz in scan shift)
     - runs whenever any reset is asserted, setup uncertainty 25 ps and hold
       8 ps included in the block's timing
   * - ``tck``
     - 50 MHz
     - asynchronous to ``core_clk``

``cfg_clk`` is generated inside the block from ``core_clk`` and is not a pin.
The AXI4-Lite manager must run on ``core_clk`` and use ``s_axil_phase``. It
changes its ``s_axil_*`` outputs only at the ``core_clk`` edge that ends a
cycle with ``s_axil_phase`` high, and samples the block's ``s_axil_*``
outputs at the same edges. Its paths are then timed as single-cycle paths of
``cfg_clk``. From the fourth ``core_clk`` edge after ``cfg_rst_n`` falls at
the latest, ``s_axil_phase`` is high in every cycle and the port's ready and
valid outputs are low. After ``cfg_rst_n`` rises, ``s_axil_phase`` alternates
again from the third edge.

Resets
======

.. list-table::
   :header-rows: 1

   * - pin
     - requirement
   * - ``core_rst_n``
     - low for at least four ``core_clk`` cycles, may change at any time,
       synchronized inside
   * - ``cfg_rst_n``
     - low for at least four ``core_clk`` cycles, may change at any time,
       synchronized inside, independent of ``core_rst_n``
   * - ``trst_n``
     - low at power-up, asynchronous, resets the TAP and holds the MBIST
       engines in reset
   * - ``test_mode``, ``scan_en``
     - tied to 0 in mission mode

At power-up ``core_clk`` must run with both resets low. They may be released
in either order. After the core reset ends every stream is unmapped, so the
stream table must be written through ``STREAM_INDEX`` and ``STREAM_DATA``
before the GPU sends traffic. Memory BIST, when used, runs before
``core_rst_n`` is released (see Memory BIST below).

Core reset and the CHI links
============================

A core reset clears each slice's link state at once. The interconnect's side
of each of the four CHI links must therefore be reset whenever ``core_rst_n``
is asserted, even after a clean quiesce. A quiesce leaves no transaction open,
but the interconnect may still hold the 15 RSP credits that each slice granted
and the TX credits still being returned, and the slice forgets them in reset.
Without a quiesce the interconnect must also drop every transaction of the
block's TxnIDs.

Before a planned core reset, software quiesces the block with these steps.

#. Make sure every domain the GPU has written is closed by a fence, or that
   ``HOLD`` (0x00C) is nonzero, so that every partial line leaves its slice.
#. Write ``CTRL`` (0x004) with ``gpu_enable`` 0 and ``link_enable`` 1.
#. Poll ``STATUS`` (0x008) until bit 0 (idle) is 1. The GPU must keep
   ``bready`` high so that the remaining responses drain.
#. Write ``CTRL`` with 0.
#. Poll ``STATUS`` until bits 4 to 1 are 0. A bit falls when its slice starts
   to take the link down, after its last transaction.
#. Assert ``core_rst_n`` together with the reset of the interconnect's side of
   the links.

``CTRL`` keeps its value through the core reset, so after release software
writes the stream table and then sets ``link_enable`` and ``gpu_enable`` again.
A configuration reset during the sequence sets both enables back to 1 and
undoes it.

Memory BIST
===========

BIST is run through the TAP with ``core_rst_n`` held low for the whole run.

#. Hold ``core_rst_n`` low with ``core_clk`` running at 1.2 GHz.
#. Shift MBIST_RESET (IR 0xA) with DR 1, then MBIST_START (IR 0x8) with DR 1.
#. Read MBIST_STATUS (IR 0x9) until bit 0 (done) is 1.
#. Check bit 1 (refused) and the 39 fail bits, then release ``core_rst_n``.

Scan test
=========

Scan runs with ``test_mode`` held at 1, so each reset synchronizer passes its
pin straight through and the tester holds ``core_rst_n`` and ``cfg_rst_n``
steady around the capture edges.

#. Shift. Set ``scan_en`` to 1 and pulse ``core_clk`` at up to 100 MHz.
   ``scan_en`` holds every clock gate open, so ``cfg_clk`` follows
   ``core_clk``.
#. Capture. Set ``scan_en`` to 0 and give the capture pulses on ``core_clk``
   at up to 1.2 GHz.

A change of ``scan_en`` must be made at least 1,939 ps before the next
``core_clk`` edge at the pins, and not within 138 ps after an edge, so that
it reaches every scan flop and clock gate in time (flat timing of the
delivered layouts in shift mode, at the slow and the fast corner). The scan
budget, 40 % of the 10 ns shift period outside the block, covers this.

The TAP's flops run on ``tck`` and are on no chain, so ``tck`` and ``trst_n``
may idle at a constant level through shift and capture.

Pins and power
==============

The GPU ports stand on the west edge, the four CHI links on the east edge,
and the AXI4-Lite port, TAP, scan, clocks and resets on the south edge. Signals
route on M1 to M7. M8 and M9 carry power only, and the block expects VDD and
VSS bumps alternating on a 50 um grid over its whole area, feeding its M9
mesh.

Hand-off views
==============

.. list-table::
   :header-rows: 1

   * - view
     - content
   * - GDS
     - merged layout of ``wsb_top`` with the slices and SRAM macros
   * - LEF
     - abstracts of ``wsb_top`` and ``wsb_slice``, the slice as an L-shaped
       outline
   * - Liberty
     - timing models of ``wsb_top`` and ``wsb_slice`` at the slow, typical
       and fast corners
   * - netlist
     - final Verilog netlists of both levels, with scan stitched
   * - SPEF
     - extracted parasitics of both levels at the slow and fast corners
   * - SDC
     - constraints of both levels for each mode: ``func``, ``shift``,
       ``capture`` and ``mbist``
   * - scan chains
     - chain definitions of both levels, 16 chains per slice and 8 at the top
   * - simulations
     - BIST and TAP simulations on the final netlist

``make wsb_slice_views`` builds the slice's GDS, abstract, Liberty views at
the slow, typical and fast corners, netlist and DEF under
``build/wsb_slice/``. ``make wsb_top_views`` builds the top's abstract and its
Liberty views and view constraints at the same three corners under
``build/wsb_top/views/``, each view timed with the slices' views of its own
corner. The top's abstract closes every metal layer, M1 to M9, over the whole
die, and leaves only the pins open. The scan chains are read from the
netlists, in which each chain runs from ``scan_in`` to ``scan_out`` through
its lockup latch.

Estimates
=========

The SRAM macros ship Liberty views at the typical corner only. Their timing at
the slow and fast corners, and every figure that rests on it (SRAM paths in the
block's timing, the block's Liberty arcs through SRAM paths), are estimates.
SRAM power is taken from fixed figures per macro at 1.2 GHz (see
*Ulexite-WSB specification*, section Power), so the block's power and static
IR drop are estimates too. ``fakeram7_128x64`` and
``fakeram7_64x28`` ship no simulation model, and the project's own models
stand in for them.
