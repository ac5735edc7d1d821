Slice sign-off run, third pass
==============================

The sign-off command ran whole on the routed slice of commit a54fcbb (RTL of
62a5e3c), in all four modes, with ``-j 5``, in 52 minutes, and wrote its
figures to ``runs/signoff.csv``. The verdict was SIGNOFF OPEN: 23 checks
passed, and the four that are open all stop on the edge run, which misses its
throughput goal and is listed.

::

  PASS   lock, placement, size, structure, grid, design, equiv, lvs,
         crossings, rtl, power, macros, parasitics, electrical (25 of 25),
         slack (72 of 72), corners, ir, routing, drc, exceptions,
         constrained, clocks (20 of 20), sdc
  OPEN   bench        14 of 15 items passed (edge, 496 of 500)
  OPEN   coverage     no coverage while a bench run fails
  OPEN   mutants      no mutants while a bench run fails
  OPEN   gatesim      22 of 24 items passed (edge on both netlists)
  SIGNOFF OPEN wsb_slice (not signed off): 23 passed

Changes since the run of e6663c6
--------------------------------

The three physical misses of the last run were mended in the slice's layout
scripts. A strap pair runs over the middle of the tag SRAM column, where the
drop model draws the SRAMs' current, and M3 spines join the ends of the rails
that stop at an SRAM edge, with M3 stripes halfway between strap pairs. Each
SRAM clock pin has a buffer of its own beside its leaf's driver, so that the
leaf keeps its registers only. Repair on the global routes frees scan_en from
its case analysis and keeps 5 % of each slew limit in hand.

Each chain's lockup latch now drives a BUFx4 at its scan_out port, because
the latch had driven the port over the block, and the slice's view gave
scan_out 333 ps of slew at no load, over the limit at the top. The flow
repairs scan_out's setup against the port's token budget in the mission
modes instead of setting it false, since the command times it there: the
first layout with the port buffer missed it by 142 ps at sign-off.

============================== ================== ==================
item                           run of e6663c6     run of a54fcbb
============================== ================== ==================
setup slack, four modes        +3.3 ps            +22.2 ps
hold slack, four modes         +15.6 ps           +11.8 ps
static drop, VDD               0.64 %             0.23 %
clock pins over 60 ps (TT)     20                 0
pins over the slew limit (SS)  9                  0
power (typical corner)         71.1 mW            71.8 mW
cell area                      12,200 um2         12,120 um2
checks passed                  20                 23
============================== ================== ==================

The DRC deck ran on 65 of the die's 324 windows, which the command draws,
and 27,298 markers of nine rules that stock blocks break too were not
judged. LVS traced the GDS without device extraction, as the kit has no LVS
deck.

Left open: the four OPEN checks above. This layout also carries four markers
of the router's own check on VDD M3, slivers where the flow's stray-marker
step cut a strap via's pad; the sign-off routing and DRC checks passed
them, and 52cf99a changes the step so that a route of the same database
leaves only the 870 notch-pin markers.
