source flow/common.tcl
source flow/stage_report.tcl
source flow/wsb_top/corners.tcl
source flow/wsb_top/figures.tcl
set stage_started [clock milliseconds]
set_thread_count $env(THREADS)
read_lef $env(SLICE_LEF)
load_top_corners
read_db $results/5_3_global_route.odb
set ::clock_tree_built 1
read_sdc constraints/$level/func.sdc
set_propagated_clock [all_clocks]
set_false_path -setup -to [get_ports scan_out*]
source $platform/setRC.tcl
set signal_layers M2-M7
set_routing_layers -signal $signal_layers -clock M4-M7

# Detailed routing starts only on a global route without overflow and with
# setup missed by no more than this. The finishing stage repairs on
# extracted wires, where setup usually comes out 20 to 45 ps better than on
# the global routes, and what is left goes to the ECO stage. The bound is
# wide because the top's setup is still open at global route (-95 to -140
# ps from run to run, in the response queues' pick and the fence unit's
# reset tree), and the repair on extracted wires took one such top from
# -100.5 ps to +0.6 ps.
set setup_tolerance -150
# Gcell edges one track over are left to the detailed router, and its own
# check shows what it could not clear. With the M6 bands over the slices they
# lie in the channels along the die's edges and along the centre region's
# lower edge, from 18 to 122 edges as the base placement varies, each one
# track over, and the router cleared them all.
set overflow_tolerance 130
set congestion $results/5_3_global_route.rpt
if {[file exists $congestion]} {
  lassign [read_overflow $congestion] overflow overflow_edges
  if {$overflow > $overflow_tolerance} {
    error "the global route overflows by $overflow tracks on $overflow_edges gcell edges, see $congestion"
  }
}
estimate_parasitics -global_routing
set global_wns [worst_slack -max -scene slow]
if {$global_wns < $setup_tolerance} {
  error [format "setup misses by %.1f ps at global route, more than the %.0f ps that detailed routing may start with" \
    $global_wns [expr {-$setup_tolerance}]]
}

# detailed route
detailed_route -output_drc $results/5_4_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
set markers [read_markers $results/5_4_route_drc.rpt]
set kinds [dict create]
foreach marker $markers {
  dict incr kinds [lindex $marker 0]
}
set marker_kinds [join [lmap {type count} $kinds { format "%s %d" $type $count }] ", "]
set wiring_faults [count_wiring_faults]

# Extraction drops the router's patches, so the database is written first.
save_stage 5_4_route

# timing on extracted wires
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set extra {}
lappend extra [format "global WNS       %.1f ps (slow, estimated from the global routes)" $global_wns]
lappend extra "router markers   [llength $markers] ($marker_kinds)"
lappend extra "wiring faults    $wiring_faults"
write_top_figures 5_4_route $extra
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded > $results/5_4_route_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded >> $results/5_4_route_paths.txt
