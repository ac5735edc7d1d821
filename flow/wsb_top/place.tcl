source flow/common.tcl
read_lef $env(SLICE_LEF)
read_db $results/4_scan.odb
read_sdc constraints/$level/func.sdc
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* ICG* DHL* DLL*}
set_routing_layers -signal M2-M7

# Slices and SRAMs stay where the floorplan put them. The slices have no
# timing view yet, so paths into and out of them are not timed here.
set place_density 0.60
global_placement -timing_driven -virtual_cts -density $place_density
estimate_parasitics -placement
repair_design
detailed_placement
check_placement
estimate_parasitics -placement

# figures
# Utilization counts the top's own cells, taps and SRAMs over the core less
# the slices' bounding boxes, which is the area that the rows cover.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set cells 0
set taps 0
set cell_area 0.0
set tap_area 0.0
set sram_area 0.0
set slice_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  if {[$master getName] eq "wsb_slice"} {
    set slice_area [expr {$slice_area + $area}]
  } elseif {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
  } elseif {[$master getType] in {CORE_WELLTAP ENDCAP_PRE ENDCAP_POST ENDCAP}} {
    incr taps
    set tap_area [expr {$tap_area + $area}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu) / $dbu}]
set top_area [expr {$core_area - $slice_area}]
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [$box dx] * [$box dy] / double($dbu) / $dbu}]
}

set report [open $results/5_place_figures.txt w]
puts $report "corner           slow (SS, 0.63 V, 100 C), 5% OCV, 25 ps setup uncertainty"
puts $report "slices           bounding boxes, no timing view"
puts $report [format "setup WNS        %.1f ps" [worst_slack -max]]
puts $report [format "setup TNS        %.1f ps" [total_negative_slack -max]]
puts $report [format "cells            %d (without %d taps and endcaps)" $cells $taps]
puts $report [format "cell area        %.1f um2" $cell_area]
puts $report [format "tap area         %.1f um2" $tap_area]
puts $report [format "SRAM area        %.1f um2" $sram_area]
puts $report [format "core less slices %.1f um2" $top_area]
puts $report [format "row area         %.1f um2" $row_area]
puts $report [format "utilization      %.1f %% (cells, taps, SRAMs over the core less the slices)" \
  [expr {100 * ($cell_area + $tap_area + $sram_area) / $top_area}]]
puts $report [format "row utilization  %.1f %% (cells and taps over the rows)" \
  [expr {100 * ($cell_area + $tap_area) / $row_area}]]
close $report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $results/5_place_paths.txt
report_tns
report_wns

save_stage 5_place
