source flow/common.tcl
source flow/stage_report.tcl
source flow/wsb_top/corners.tcl
source flow/wsb_top/figures.tcl
set stage_started [clock milliseconds]
set_thread_count $env(THREADS)
read_lef $env(SLICE_LEF)
load_top_corners
read_db $results/5_2_cts.odb
set ::clock_tree_built 1
read_sdc constraints/$level/func.sdc
set_propagated_clock [all_clocks]
set_false_path -setup -to [get_ports scan_out*]
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* ICG* DHL* DLL*}

# Signals cross the slices on M6 and M7 alone, since the slices close M1 to
# M5 over their L. M8 and M9 carry supply only.
set signal_layers M2-M7
set_routing_layers -signal $signal_layers -clock M4-M7
set_global_routing_layer_adjustment $signal_layers 0.10
set setup_margin 5
set hold_margin 5

set block [ord::get_db_block]
set slice_master [[ord::get_db] findMaster wsb_slice]
set slice_type [$slice_master getType]

# global route
set congestion $results/5_3_global_route.rpt
file delete $congestion
global_route -congestion_report_file $congestion -allow_congestion -congestion_iterations 100
estimate_parasitics -global_routing
set global_wns [worst_slack -max -scene slow]
set global_tns [total_negative_slack -max -scene slow]
set global_hold [worst_slack -min -scene fast]
set first_overflow [expr {[file exists $congestion] ? [lindex [read_overflow $congestion] 0] : 0}]

# Repair timing on the global routes, and route again only the nets that
# the repair touched. A route from scratch after repair overflowed six
# times as much as the first one. The slices are cover cells while cells
# move, as at placement. Design repair is left out here: on these routes it
# put 37,600 buffers on 19,400 nets over and into the slices, which no slew
# or load limit asked for, and the new route overflowed on 20,000 gcell
# edges.
file delete $congestion
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
$slice_master setType COVER
detailed_placement
check_placement
$slice_master setType $slice_type
check_slice_arms
global_route -end_incremental
estimate_parasitics -global_routing
if {[file exists $congestion]} {
  lassign [read_overflow $congestion] overflow overflow_edges
} else {
  set overflow 0
  set overflow_edges 0
}

# use of M6 and M7 over the slices
set crossing_report 5_3_crossings
set congestion_file $congestion
source flow/wsb_top/crossings.tcl

set extra {}
lappend extra [format "global WNS       %.1f ps, TNS %.1f ps (slow, before repair on the global routes)" $global_wns $global_tns]
lappend extra [format "global hold WNS  %.1f ps (fast, before repair on the global routes)" $global_hold]
lappend extra "overflow         $overflow tracks on $overflow_edges gcell edges (first route: $first_overflow tracks)"
write_top_figures 5_3_global_route $extra
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded > $results/5_3_global_route_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded >> $results/5_3_global_route_paths.txt
write_failing_paths $results/5_3_global_route_failing.tsv 40

save_stage 5_3_global_route
