source flow/common.tcl
source flow/stage_report.tcl
source flow/$level/route.tcl
set_thread_count $env(THREADS)
load_fast_corner
read_db $results/5_2_cts.odb
set ::clock_tree_built 1
read_sdc constraints/$level/func.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layers adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}

# global route
# The router writes a congestion report only when some edge is over, so an
# old one goes first.
file delete $results/5_3_congestion.rpt
global_route -congestion_report_file $results/5_3_congestion.rpt -allow_congestion -congestion_iterations 100
estimate_parasitics -global_routing
set global_wns [worst_slack -max -scene slow]
set global_hold [worst_slack -min -scene fast]

# Repair on the global routes, then route again from scratch, which left
# less overflow than an incremental update of the repaired nets.
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
file delete $results/5_3_congestion.rpt
global_route -congestion_report_file $results/5_3_congestion.rpt -allow_congestion -congestion_iterations 100
estimate_parasitics -global_routing
lassign [read_overflow $results/5_3_congestion.rpt] overflow overflow_edges
set repaired_wns [worst_slack -max -scene slow]
puts [format "global route: %d tracks over on %d gcell edges, setup WNS %.1f ps" $overflow $overflow_edges $repaired_wns]
if {$overflow > $allowed_overflow} {
  error "global route overflows by $overflow tracks on $overflow_edges gcell edges, see $results/5_3_congestion.rpt"
}
if {$repaired_wns < $setup_tolerance} {
  report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded > $results/5_3_route_paths.txt
  error [format "setup misses by %.1f ps after global route, more than the %.0f ps that detailed routing may start with" \
    $repaired_wns [expr {-$setup_tolerance}]]
}

# antennas
set antenna_faults [check_antennas]
if {$antenna_faults > 0} {
  if {$antenna_diode eq ""} {
    error "$antenna_faults antenna faults and no diode cell to repair them"
  }
  repair_antennas $antenna_diode
  set antenna_faults [check_antennas]
}

# detailed route
detailed_route -output_drc $results/5_3_route_drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer $top_layer -verbose 1
set markers [read_markers $results/5_3_route_drc.rpt]
lassign [judge_markers $markers [notch_pin_boxes]] marker_count notch_markers marker_kinds
set wiring_faults [count_wiring_faults]

# timing on extracted wires
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set extra {}
lappend extra [format "global WNS       %.1f ps (slow, before repair on the global routes)" $global_wns]
lappend extra [format "global hold WNS  %.1f ps (fast, before repair on the global routes)" $global_hold]
lappend extra "overflow         $overflow tracks on $overflow_edges gcell edges over the adjusted capacity"
lappend extra "antenna faults   $antenna_faults"
lappend extra "router markers   $marker_count, $notch_markers of them at notch-edge pins ($marker_kinds)"
lappend extra "wiring faults    $wiring_faults"
write_figures 5_3_route $extra
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded > $results/5_3_route_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded >> $results/5_3_route_paths.txt

save_stage 5_3_route
