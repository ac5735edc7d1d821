source flow/common.tcl
source flow/wsb_top/corners.tcl
read_lef $env(SLICE_LEF)
read_slice_view slow

# The placement of the base netlist, with its edge groups, repair buffers
# and sizes, takes the present netlist as a change. A new placement of a
# netlist that differs by a few hundred gates lands elsewhere, and two such
# placements overflowed the global route by 400 tracks north of the center.
read_db $env(PLACE_BASE)
source flow/wsb_top/place_arms.tcl
set base_cells [dict create]
foreach inst [$block getInsts] {
  dict set base_cells [$inst getName] 1
}
take_netlist_change $results/4_scan.v

read_sdc constraints/$level/func.sdc
source $platform/setRC.tcl
set_false_path -setup -to [get_ports scan_out*]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* ICG* DHL* DLL*}
set_routing_layers -signal M2-M7
estimate_parasitics -placement
set placed_wns [worst_slack -max]
set placed_tns [total_negative_slack -max]

# new cells
# Only the new cells move: the rest keep the base placement.
set moved {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $base_cells [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend moved $inst
  }
}
set slice_type [$slice_master getType]
$slice_master setType COVER
detailed_placement
foreach inst $moved {
  $inst setPlacementStatus PLACED
}
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose -report_file_name $results/5_place_check.json
$slice_master setType $slice_type
estimate_parasitics -placement

set placed_stage "base placement with the netlist change, before legalization"
set repaired_stage "after legalization of the new cells and repair_timing"
source flow/wsb_top/place_report.tcl
