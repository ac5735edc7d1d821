source flow/common.tcl
source flow/stage_report.tcl
source flow/$level/finish.tcl
set_thread_count $env(THREADS)
load_fast_corner
read_db $results/5_3_route.odb
set ::clock_tree_built 1
read_sdc constraints/$level/func.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# Routed timing is repaired only where extraction shows less than the
# margins, because each round routes again.
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set routed_wns [worst_slack -max -scene slow]
set routed_hold [worst_slack -min -scene fast]
if {$routed_wns < $setup_margin || $routed_hold < $hold_margin} {
  repair_on_extracted_wires $setup_margin $hold_margin $platform/rcx_patterns.rules
}

# shift hold
# Only shift leaves scan_en free, and its shortest paths, from the input
# buffer to the scan enables nearest it, missed hold there by up to 14.4 ps
# in the slice's sign-off run. They are repaired under the shift constraints,
# and the functional ones are read again for the figures.
unset_case_analysis [get_ports scan_en]
read_sdc constraints/$level/shift.sdc
set_propagated_clock [all_clocks]
set shift_hold [worst_slack -min]
if {$shift_hold < $shift_hold_margin} {
  repair_hold_on_extracted_wires $shift_hold_margin $platform/rcx_patterns.rules
}
set shift_hold_repaired [worst_slack -min]
read_sdc constraints/$level/func.sdc
set_propagated_clock [all_clocks]

# fill
filler_placement $fill_cells
global_connect
check_placement
detailed_route -check_only -output_drc $results/6_final_drc.rpt
set markers [read_markers $results/6_final_drc.rpt]
lassign [judge_markers $markers [notch_pin_boxes]] marker_count notch_markers marker_kinds
set wiring_faults [count_wiring_faults]

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set extra {}
lappend extra [format "routed WNS       %.1f ps (slow, before repair on extracted wires)" $routed_wns]
lappend extra [format "routed hold WNS  %.1f ps (fast, before repair on extracted wires)" $routed_hold]
lappend extra [format "shift hold WNS   %.1f ps before its repair, %.1f ps after" $shift_hold $shift_hold_repaired]
lappend extra "router markers   $marker_count, $notch_markers of them at notch-edge pins ($marker_kinds)"
lappend extra "wiring faults    $wiring_faults"
write_figures 6_final $extra
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded > $results/6_final_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded >> $results/6_final_paths.txt

save_stage 6_final
