source flow/common.tcl
source flow/stage_report.tcl
source flow/wsb_top/corners.tcl
source flow/wsb_top/figures.tcl
set stage_started [clock milliseconds]
set_thread_count $env(THREADS)
read_lef $env(SLICE_LEF)
load_top_corners
read_db $results/5_4_route.odb
set ::clock_tree_built 1
read_sdc constraints/$level/func.sdc
set_propagated_clock [all_clocks]
set_false_path -setup -to [get_ports scan_out*]
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* ICG* DHL* DLL*}
set_routing_layers -signal M2-M7 -clock M4-M7

set slice_master [[ord::get_db] findMaster wsb_slice]
set slice_type [$slice_master getType]

# routed timing
# Repair runs only where extraction shows less than the margins, because
# each round routes again. The slices are cover cells while cells move, so
# that the notch rows stay open to the legalizer.
set setup_margin 0
set hold_margin 2
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set routed_wns [worst_slack -max -scene slow]
set routed_hold [worst_slack -min -scene fast]
if {$routed_wns < $setup_margin || $routed_hold < $hold_margin} {
  $slice_master setType COVER
  repair_on_extracted_wires $setup_margin $hold_margin $platform/rcx_patterns.rules
  $slice_master setType $slice_type
}

# scan-enable tree
# The mission constraints hold scan_en at 0, so the timer gives its tree no
# slew and the repair above leaves it alone. Limits are repaired once more
# with the case lifted.
unset_case_analysis [get_ports scan_en]
$slice_master setType COVER
repair_limits_on_extracted_wires $platform/rcx_patterns.rules
$slice_master setType $slice_type
set_case_analysis 0 [get_ports scan_en]

# fill
# Plain fillers only, because decap cells laid after routing can break
# spacing to the wires.
$slice_master setType COVER
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L \
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement
$slice_master setType $slice_type
check_slice_arms
global_connect

detailed_route -check_only -output_drc $results/6_final_drc.rpt
set markers [read_markers $results/6_final_drc.rpt]
set kinds [dict create]
foreach marker $markers {
  dict incr kinds [lindex $marker 0]
}
set marker_kinds [join [lmap {type count} $kinds { format "%s %d" $type $count }] ", "]
set wiring_faults [count_wiring_faults]

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set extra {}
lappend extra [format "routed WNS       %.1f ps (slow, before repair on extracted wires)" $routed_wns]
lappend extra [format "routed hold WNS  %.1f ps (fast, before repair on extracted wires)" $routed_hold]
lappend extra "router markers   [llength $markers] ($marker_kinds)"
lappend extra "wiring faults    $wiring_faults"
write_top_figures 6_final $extra
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded > $results/6_final_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded >> $results/6_final_paths.txt
write_failing_paths $results/6_final_failing.tsv 40

save_stage 6_final
