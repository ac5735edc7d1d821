Repaired RTL: layouts of both levels and their sign-off runs
=============================================================

The RTL repairs of e2a741c and ff35d89 (GPU ports take no W beat ahead of its
AW and mask their handshakes from the top's reset edge, the CTRL write's B
waits for gpu_enable to reach the ports, entries freed by their last data
flit report the drain at once, lines take merges until they take their
tracker entry), the TAP's tck flops off the scan chains (b5446d5) and scan_en
timed in shift (47d0710) were laid out at both levels once. The bench of
1482016 adds a case for each repaired fault; each was seen to fail on the RTL
of 967dd5d and to pass on the repaired RTL, in both simulators.

Slice
-----

The slice's RTL changed only in the tracker, the tag pipeline and the data
side's probe of pending writes. It routed at +39.8 ps setup and +13.0 ps
hold with only the 870 notch-pin router markers. Its first whole sign-off run
failed one check, slack, in shift only, on the path that the new timing of
scan_en opened::

  hold/shift/SS: -0.0144 ns, scan_en to rst$_DFF_P_/SE
  hold/shift/TT: -0.0079 ns
  hold/shift/FF: -0.0075 ns

The finishing stage now repairs hold once more under the shift constraints
(1a07f20): -15.6 ps before, +15.5 ps after, with 118 more hold buffers. The
final slice has setup +21.5 ps, hold +15.5 ps, 78,444 cells (61.1 % of the
L), 3.1 % SLVT cells and 3.24 % hold buffers. OpenROAD's rule check finds 538
markers (427 on the slice of 645cba3), none at notch pins.

Top placement
-------------

The repaired RTL placed the top far worse than the layout of 967dd5d, which
placed at -29.7 ps. Each run below was read at its worst paths and changed
for that cause only; the RTL changes are in the specification's RTL freeze
table.

======= ====================================== ============ ============= ==============================================
run     change                                 placed WNS   placed TNS    worst end after repair
======= ====================================== ============ ============= ==============================================
1       RTL of ff35d89                         -139.4 ps    -20,509 ps    gpu1_wvalid to u_port1.beats_owed[15], bus
                                                                          handshakes on the count's carry chain
2       0c4581b, 89f4669                       -376.7 ps    -138,271 ps   center_rst[2] to the fence unit, its reset
                                                                          net buffered as a chain 50 buffers deep
3       02e29d0, report registers unreset      -328.6 ps    -163,335 ps   u_port0.u_w_fifo.count[2] to its entries, a
                                                                          pop on the crossbar's late ready
4       beat buffer in late-pop form           -255.7 ps    -67,290 ps    center_rst[2] to the fence unit again
5       2e21e73, fence reset copies            -245.9 ps    -56,350 ps    u_edge3 into u_slice3, x2 slew buffers left
                                                                          by a repair that stopped early
6       c4e61a5, repair of reachable ends      -51.3 ps     -51.3 ps      gpu0_wvalid to u_port0.wready_q
7       wready for both handshake outcomes     -81.1 ps     -899 ps       u_port0.u_cmd_fifo to the stream table;
        (trial, not kept)                                                 the RTL change was undone
8       1104345, response queues padded        -100.1 ps    -8,685 ps     u_resp_queue0.domain to failed
======= ====================================== ============ ============= ==============================================

In runs 2 to 5 the placement's setup repair stopped early (``the target was
taken to be out of reach``) once its worst end could not be mended, and left
every other failing end as it was. From run 6 on, a hook (tools/) lets it go
on with the ends within reach.

Run 6 reached global route at -149.1 ps with 29 tracks of overflow, and
detailed routing stopped converging at about 1,440 violations after seven
iterations (1,844, 1,525, 1,490, 1,440), 1,227 of them within x 201 to 213 um
and y 135 to 157 um. There 2,304 cells stood in 336 um2 of slice 1's notch
beside its west pins, mostly the response queue's slot logic and its repair
buffers. The run was stopped. Run 8 pads the response queues' cells by one
site on each side; it placed worse but went through clock tree synthesis at
-9.1 ps, global route at -46.5 ps with 20 tracks of overflow, and detailed
routing to 0 violations.

Routed top
----------

================================ ======================
figure                           top of 1104345
================================ ======================
routed, before repair            -4.0 ps setup, +0.9 ps hold
shift hold (scan_en)             +3.0 ps, no repair needed
useful skew                      35 buffers
final, flow's extraction         +5.9 ps setup, +2.4 ps hold
router markers                   0
cells, cell area                 114,461, 15,765.1 um2
SLVT cells, hold buffers         17.2 %, 5.90 %
scan chains                      8 x 2,127 flops, 64 TAP flops plain
================================ ======================

The sign-off slack run (parasitics and slack only) on this top passed hold
(+1.7 ps) and failed one item::

  fail output_setup/capture/SS: -0.026943 ns, core_rst_n to gpu1_awready;
  4 of 1553 endpoints miss

In test mode the GPU ports' handshake mask follows core_rst_n through the
synchronizer's bypass and the reset's fanout. An ECO round that also
repaired setup under the capture constraints added 225 buffers on that
fanout and took functional setup to -15.2 ps by the flow's extraction, so it
was not kept: the top was finished again from its routed database (the same
netlist), and the sign-off runs below are on that top, with the capture miss
listed. A bound on the pin's path in the capture constraints was written and
taken back, because every constraint file is an input of every stage of the
top and would have laid it out anew.

Checks of the project's own on this layout
------------------------------------------

================================ ============================================
check                            result
================================ ============================================
flat timing, functional          setup +5.9 ps, hold +2.4 ps
flat timing, test modes          shift -36.4 ps at scan_out[7] (budget from
                                 the flat mean), capture -42.2 ps at
                                 gpu1_awready (listed)
port-path skew                   up to 73.8 ps slow, 46.4 ps fast (listed)
scan_en, shift                   steady 1,578.3 ps before an edge at the pin,
                                 188 ps after one
own drop, top at slice pins      2.69 % VDD, 3.92 % VSS (listed)
own drop, slice                  0.62 % VDD, 0.59 % VSS (listed)
own drop, both levels            3.38 % VDD, 4.58 % VSS (listed)
edge run at L = 351              490 lines per 1,000 cycles (listed)
================================ ============================================

Sign-off runs
-------------

The runs were made with the command's version 1.6d in the order of
``scripts/signoff.sh``, each in its own output folder. The slice's first two
whole runs were ended by the machine's memory (the command's own process at
19 GB beside the top's runs) and its third ran with the top's timing run
alone::

  SIGNOFF PASS wsb_slice: 27 passed; not applicable: frozen, antenna,
  rebuilt, levels, goals, faults, record

It reads setup +23.4 ps and hold +15.0 ps in all four modes, drop 0.32 %
(VDD) and 0.26 % (VSS), power 72.1 mW, coverage 99.69 % of lines and 99.45 %
of branches, mutants 28 of 30 and 20 of 20, gate-level runs 24 of 24, DRC on
65 of 324 windows and LVS clean.

The top's timing run failed slack on the capture item above and clocks on
nine items, one per mode and corner outside shift::

  fail port_skew/func/SS/core_clk: 0.069413 ns (at most 0.041665),
  u_edge2.slice_rxrsp_flit[17]$_DFF_P_/CLK at 0.5763, mean 0.5068;
  185 of 2407 port registers over

The CHI edge registers of links 2 and 3 are clocked late against the mean
of the top's port registers; the layouts of 8fd1b14 passed this check. It
passed exceptions 3 of 3, constrained 33 of 33, sdc 39 of 39, electrical
25 of 25, corners and parasitics; setup is +5.8 ps and hold +1.7 ps in every
mode. Its goals item has no bench figures in a run without the bench, as
before. DRC passed on 305 of 1,521 windows, and the levels check passed on
the slice's whole run.

The top's layout run (``-j 2``) passed lock, size, design, structure,
equivalence (6 of 6), crossings (15 of 15) and grid, and left placement
open on the slices' bounding boxes (tool row), before the machine's memory
ended it beside the function run. Its remaining checks (lvs, power, ir,
routing, macros, gatesim and the three that judge nothing here) were run
again on their own: LVS passed (7 of 7), and power, ir, routing, macros and
gatesim had not ended when this record was written, so they are not judged
on this layout here. The function run passed the bench (16 of 16) and
coverage on the bench of 1482016.

The top's function run on the bench of 1482016 passed bench 16 of 16,
coverage (99.56 % of lines, 99.18 % of branches), goals (556 lines per 1,000
cycles, fence latency 7) and mutants, 26 of 30 and 16 of 20. The survivors
of the whole draw are 7 (``!announce[d]`` stuck at 1 in the fence unit), 8
(a bit of ``queue_index[1]`` inverted in the data side's ``line_busy``), 11
(the stream table's unmap flag) and 19 (the TAP controller's Capture-IR
decode), and of the control draw 91, 100, 106 and 107. They are bench
weaknesses that no case takes up yet.
