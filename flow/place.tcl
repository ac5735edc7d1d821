source flow/common.tcl
source flow/$level/place.tcl
read_db $results/4_scan.odb
read_sdc constraints/$level/func.sdc
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers

global_placement -timing_driven -routability_driven -virtual_cts -density $place_density
estimate_parasitics -placement
set placed_wns [worst_slack -max]
set placed_tns [total_negative_slack -max]

# port buffers
# Every port gets a buffer of its own, so that no port meets logic directly.
# Buffering passes over an input under case analysis, so the scan enable is
# freed for the while.
unset_case_analysis [get_ports scan_en]
buffer_ports
set_case_analysis 0 [get_ports scan_en]

# electrical repair and setup repair on the global placement, then legalize
repair_design
repair_timing -setup
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement
estimate_parasitics -placement

# figures
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set cells 0
set slvt_cells 0
set taps 0
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] in {CORE_WELLTAP ENDCAP_PRE ENDCAP_POST ENDCAP}} {
    set tap_area [expr {$tap_area + $area}]
    incr taps
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_SL [$master getName]]} {
      incr slvt_cells
    }
  }
}

# The core is the die's L inset by the core margin on every side. A
# rectilinear outline has four more convex corners than concave ones.
set die_area 0.0
set perimeter 0.0
set corners [[$block getDieAreaPolygon] getPoints]
set count [llength $corners]
for {set i 0} {$i < $count} {incr i} {
  lassign [lindex $corners $i] x0 y0
  lassign [lindex $corners [expr {($i + 1) % $count}]] x1 y1
  set x0 [expr {$x0 / double($dbu)}]
  set y0 [expr {$y0 / double($dbu)}]
  set x1 [expr {$x1 / double($dbu)}]
  set y1 [expr {$y1 / double($dbu)}]
  set die_area [expr {$die_area + ($x0 * $y1 - $x1 * $y0) / 2}]
  set perimeter [expr {$perimeter + abs($x1 - $x0) + abs($y1 - $y0)}]
}
set die_area [expr {abs($die_area)}]
set core_margin [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set core_area [expr {$die_area - $core_margin * $perimeter + 4 * $core_margin * $core_margin}]

set slvt_share [expr {100.0 * $slvt_cells / $cells}]
set report [open $results/5_place_figures.txt w]
puts $report "corner           slow (SS, 0.63 V, 100 C), 5% OCV, 25 ps setup uncertainty"
puts $report [format "setup WNS placed %.1f ps (before repair)" $placed_wns]
puts $report [format "setup TNS placed %.1f ps (before repair)" $placed_tns]
puts $report [format "setup WNS        %.1f ps" [worst_slack -max]]
puts $report [format "setup TNS        %.1f ps" [total_negative_slack -max]]
puts $report [format "cells            %d (without %d taps and endcaps)" $cells $taps]
puts $report [format "SLVT cells       %.1f %%" $slvt_share]
puts $report [format "cell area        %.1f um2" $cell_area]
puts $report [format "tap area         %.1f um2" $tap_area]
puts $report [format "macro area       %.1f um2" $macro_area]
puts $report [format "die (L)          %.1f um2" $die_area]
puts $report [format "core (L)         %.1f um2" $core_area]
puts $report [format "utilization      %.1f %%" [expr {100 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
close $report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $results/5_place_paths.txt
report_tns
report_wns

if {$slvt_share > $slvt_limit} {
  error [format "SLVT cells are %.1f%% of all, over the limit of %.0f%%" $slvt_share $slvt_limit]
}

save_stage 5_place
