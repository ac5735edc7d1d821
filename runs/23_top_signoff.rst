Top sign-off runs of the useful-skew layout
===========================================

The top of commit 877bcbc takes the slice of 562f530 unchanged and differs
from the layout of ``runs/21_signoff_runs.rst`` only by the finishing
stage's useful skew (``runs/22_top_useful_skew.rst``). Its sign-off ran as
four runs of the command, each with its own output folder, because a whole
run does not fit the machine's memory and the constraint audit runs one
core a mode:

============================== ============================================== ============
run                            checks                                         cores
============================== ============================================== ============
timing (``--record``)          slack, clocks, electrical, parasitics,         8
                               corners, sdc, constrained, exceptions,
                               levels, goals, faults, record
layout and netlist             lock, design, size, structure, grid, equiv,    2
                               lvs, crossings, power, ir, routing,
                               placement, macros, gatesim, antenna,
                               rebuilt, frozen
rtl                            rtl                                            2
drc                            drc                                            6
============================== ============================================== ============

The bench, coverage and mutant checks read only the RTL and the bench,
which have not changed since their run on 6fcf76d, and were not run again.

The runs started at 18:34 (DRC), 18:37 (timing), 18:44 (layout and
netlist) and 19:52 (rtl), beside one another, and the timing run ended last
at 21:05. A fifth run, ``--only bench,goals``, gave the goals check the bench
figures that the timing run does not measure. Memory peaked at 43.4 GB
(19:06, with the layout run in its equivalence, LVS and crossing checks
beside the other two), within 4 GB of the machine.

::

  PASS   lock, design, size, structure, grid, equiv, lvs, crossings
         (13 of 13), rtl, power, ir, routing (6 of 6), drc, electrical
         (25 of 25), parasitics, corners, slack (84 of 84 items), sdc
         (39 of 39), constrained (33 of 33), exceptions (3 of 3), goals
         (separate run: 555 lines per 1,000 cycles, fence latency 7)
  FAIL   clocks (40 of 44): slew at the typical corner
  OPEN   placement, macros (tool rows), gatesim (22 of 24, edge), bench
         (15 of 16, edge, separate run), levels (the slice's run is OPEN)
  N/A    rebuilt, frozen, antenna, faults, record (figures written)

The slack check failed only on the pending row for the old setup miss,
which nothing failed under any more, and the row has since been removed.
The goals check of the timing run erred for want of the bench figures, and
passed in the run that measured them.

=============================== ========================================
item                            runs of 877bcbc
=============================== ========================================
setup, every mode               +7.2 ps (func, slow corner)
hold, every mode                +1.8 ps (fast corner)
timed endpoints                 148,560, of which 4,616 under the 19
                                exceptions
clock-pin slew, typical         70.1 ps at 10 of 16,470 pins (60 allowed)
static drop                     1.40 % VDD (9.8 mV), 1.15 % VSS
power, typical corner           352.2 mW, 300.8 mW of it in the slices and SRAMs
DRC windows                     289 of 1,444, clean; 330,002 markers in
                                17 rules that stock blocks break too,
                                not judged
LVS                             metal and vias traced to the cells' pins;
                                no device extraction in the kit
gate-level runs                 22 of 24 (edge on both netlists)
=============================== ========================================

The ten slow clock pins hang on one leaf of the top's tree,
``clkbuf_leaf_707``, a BUFx4 whose ten registers (eight request-FIFO
registers of slices 0 and 2 and two held-beat copies) lie spread over the
center region. They reach 104.9 ps of slew at the slow corner, where every
other register clock pin of the top stays under 53 ps. The same ten pins
read 106.2 ps at the slow corner in the flow's own timing of the layout of
562f530, before the useful skew, so the miss comes from the tree itself and
was hidden only because that run's clock check never ended. The clocks
check's other items pass, among them the registers on port paths.

The constraint audit that had not ended in the fourth pass took about 70
minutes a mode here: the command ran it for three modes side by side and
then for the fourth, and each spent most of its time on the top's 2,627
ports. The timing run took 2 hours 28 minutes in all.

Not checked here: DRC on the 1,155 windows the command did not draw, and
devices in LVS. Bench, coverage and mutants were not run on this layout,
since they read only the RTL and the bench. The own checks on the final
netlists of 877bcbc passed: scan shift through all 72 chains (74 items),
the four-state reset check (33 items) and the memory test through the TAP
(51 items, with the faulty macro found), as did the cell mix. The flat
timing passed 50 of its 58 items and failed the eight port-skew items
(``runs/22_top_useful_skew.rst``).

Clock leaf trial
----------------

A finishing stage that gives such a leaf a buffer of at least twice its
drive was tried on the branch ``clock-leaf`` (35960b9), from the routed top
of 877bcbc's inputs in a scratch folder at 8 threads. It turned
``clkbuf_leaf_707`` from a BUFx4 into a BUFx8, placed it with every other
cell locked, routed its nets again and repaired timing once more:

=================================== ============ ============
figure (flow, slow corner)          877bcbc      trial
=================================== ============ ============
largest register clock-pin slew     106.1 ps     59.4 ps
setup WNS                           +5.6 ps      +5.5 ps
hold WNS, fast corner               +2.1 ps      +2.1 ps
router markers                      0            0
=================================== ============ ============

A first try took only the next size (BUFx5) and left 86.4 ps. The change
was not merged, because the sign-off runs above judge the layout of 877bcbc
and the clock check of a new layout needs the constraint audit again (about
two and a half hours). Its difference::

  diff --git a/flow/clock_leaves.tcl b/flow/clock_leaves.tcl
  new file mode 100644
  index 0000000..d52f5b9
  --- /dev/null
  +++ b/flow/clock_leaves.tcl
  @@ -0,0 +1,52 @@
  +# stronger clock leaves
  +# A leaf buffer whose register clock pins see more slew than the limit at
  +# the slow corner takes a buffer of its flavour with at least twice its
  +# drive. Slew at the slow corner runs about 1.5 times that at the typical
  +# corner, where the clock-pin limit applies.
  +
  +proc stronger_buffer {master_name steps} {
  +  if {![regexp {^BUFx([0-9]+)(f?)(_ASAP7_75t_[A-Z]+)$} $master_name -> size strong flavor]} {
  +    return ""
  +  }
  +  foreach step $steps {
  +    if {[string trimright $step f] >= 2 * $size} {
  +      return BUFx$step$flavor
  +    }
  +  }
  +  return ""
  +}
  +
  +# Returns the resized leaf buffers.
  +proc strengthen_slow_clock_leaves {limit} {
  +  set steps {2 3 4 5 6f 8 10 12 16f 24}
  +  set db [ord::get_db]
  +  set resized {}
  +  foreach pin [all_registers -clock_pins] {
  +    set slew [get_property $pin slew_max]
  +    if {$slew eq "" || $slew <= $limit} {
  +      continue
  +    }
  +    set net [get_nets -of_objects $pin]
  +    foreach driver [get_pins -of_objects $net] {
  +      if {[get_property $driver direction] ne "output"} {
  +        continue
  +      }
  +      set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
  +      if {[lsearch -exact $resized [$inst getName]] >= 0} {
  +        continue
  +      }
  +      set stronger [stronger_buffer [[$inst getMaster] getName] $steps]
  +      if {$stronger eq ""} {
  +        continue
  +      }
  +      set master [$db findMaster $stronger]
  +      if {$master eq "NULL"} {
  +        continue
  +      }
  +      $inst swapMaster $master
  +      lappend resized [$inst getName]
  +      puts [format "clock leaf %s to %s, %.1f ps at %s" [$inst getName] [$master getName] $slew [get_full_name $pin]]
  +    }
  +  }
  +  return $resized
  +}
  diff --git a/flow/wsb_top/finish.tcl b/flow/wsb_top/finish.tcl
  index 840ebf4..9a229e3 100644
  --- a/flow/wsb_top/finish.tcl
  +++ b/flow/wsb_top/finish.tcl
  @@ -3,6 +3,7 @@ source flow/stage_report.tcl
   source flow/wsb_top/corners.tcl
   source flow/wsb_top/figures.tcl
   source flow/useful_skew.tcl
  +source flow/clock_leaves.tcl
   set stage_started [clock milliseconds]
   set_thread_count $env(THREADS)
   read_lef $env(SLICE_LEF)
  @@ -92,6 +93,56 @@ foreach name $skew_cells {
     }
   }
   
  +# clock leaves
  +# The sign-off clock check holds register clock pins to 60 ps of slew at
  +# the typical corner. A leaf whose pins pass 85 ps at the slow corner gets
  +# a stronger buffer, placed with every other cell locked and routed again,
  +# then timing is repaired once more. On the top of 562f530 one BUFx4 leaf of
  +# ten registers spread over the center region read 106 ps.
  +set leaf_slew_limit 85
  +global_route -start_incremental
  +set leaf_cells [strengthen_slow_clock_leaves $leaf_slew_limit]
  +if {[llength $leaf_cells]} {
  +  $slice_master setType COVER
  +  set block [ord::get_db_block]
  +  set placed {}
  +  foreach inst [$block getInsts] {
  +    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $leaf_cells [$inst getName]] < 0} {
  +      lappend placed $inst
  +    }
  +  }
  +  foreach inst $placed {
  +    $inst setPlacementStatus LOCKED
  +  }
  +  detailed_placement
  +  foreach inst $placed {
  +    $inst setPlacementStatus PLACED
  +  }
  +  check_placement
  +  foreach name $leaf_cells {
  +    foreach iterm [[$block findInst $name] getITerms] {
  +      set net [$iterm getNet]
  +      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
  +        odb::dbWire_destroy [$net getWire]
  +      }
  +    }
  +  }
  +  global_route -end_incremental
  +  detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -verbose 0
  +  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
  +  repair_on_extracted_wires $skew_margin $hold_margin $platform/rcx_patterns.rules
  +  $slice_master setType $slice_type
  +} else {
  +  global_route -end_incremental
  +}
  +set leaf_slew 0
  +foreach pin [all_registers -clock_pins] {
  +  set slew [get_property $pin slew_max]
  +  if {$slew ne "" && $slew > $leaf_slew} {
  +    set leaf_slew $slew
  +  }
  +}
  +
   # scan-enable tree
   # The mission constraints hold scan_en at 0, so the timer gives its tree no
   # slew and the repair above leaves it alone. Limits are repaired once more
  @@ -128,6 +179,7 @@ lappend extra [format "routed WNS       %.1f ps (slow, before repair on extracte
   lappend extra [format "routed hold WNS  %.1f ps (fast, before repair on extracted wires)" $routed_hold]
   lappend extra [format "repaired WNS     %.1f ps (slow, before useful skew)" $repaired_wns]
   lappend extra [format "useful skew      %d buffers, output slew up to %.1f ps (slow)" [llength $skew_cells] $skew_slew]
  +lappend extra [format "clock leaves     %d buffers made stronger, register clock-pin slew up to %.1f ps (slow)" [llength $leaf_cells] $leaf_slew]
   lappend extra "router markers   [llength $markers] ($marker_kinds)"
   lappend extra "wiring faults    $wiring_faults"
   write_top_figures 6_final $extra
