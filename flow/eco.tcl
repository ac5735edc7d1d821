source flow/common.tcl
source flow/stage_report.tcl
source flow/$level/eco.tcl
set_thread_count $env(THREADS)
load_eco_corners
read_db $results/6_final.odb
set ::clock_tree_built 1
read_sdc constraints/$level/func.sdc
set_propagated_clock [all_clocks]
eco_constraints
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layers adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}

# Sign-off's parasitics are used where that run left them for this
# database, else the layout is extracted here.
set source extracted
foreach {scene file} $signoff_parasitics {
  if {[file exists $file] && [file mtime $file] > [file mtime $results/6_final.odb]} {
    read_spef -corner $scene $file
    set source "sign-off parasitics"
  }
}
if {$source eq "extracted"} {
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
}
set before_wns [worst_slack -max -scene slow]
set before_hold [worst_slack -min -scene fast]
puts [format "before the ECO (%s): setup WNS %.1f ps, hold WNS %.1f ps" $source $before_wns $before_hold]

# Only new and resized cells may move, so the rest of the routing stays.
remove_fillers
set fixed {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend fixed $inst
  }
}
set block [ord::get_db_block]
set before_insts [dict create]
foreach inst [$block getInsts] {
  dict set before_insts [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
eco_hold_repair $hold_margin
foreach inst $fixed {
  $inst setPlacementStatus PLACED
}
before_legalization
detailed_placement
check_placement
after_legalization

# nets whose pins changed or moved lose their wires and are routed again
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before_insts $name] && [dict get $before_insts $name] eq [[$inst getMaster] getName]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
global_route -end_incremental

# Only nets without wires are routed, which shows how much the round touched.
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
detailed_route -output_drc $results/6_eco_drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer $top_layer -verbose 1
before_legalization
filler_placement $fill_cells
global_connect
check_placement
after_legalization
set markers [read_markers $results/6_eco_drc.rpt]
lassign [judge_markers $markers [notch_pin_boxes]] marker_count notch_markers marker_kinds

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set extra {}
lappend extra [format "before ECO       setup WNS %.1f ps, hold WNS %.1f ps (%s)" $before_wns $before_hold $source]
set added 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isFiller] && ![dict exists $before_insts [$inst getName]]} {
    incr added
  }
}
lappend extra "changed cells    $added added, $unrouted of [llength [$block getNets]] nets routed again"
lappend extra "router markers   $marker_count, $notch_markers of them at notch-edge pins ($marker_kinds)"
eco_figures 6_eco $extra

save_stage 6_final
