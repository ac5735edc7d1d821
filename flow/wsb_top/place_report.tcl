# L check
# No cell and no SRAM may overlap a slice's L.
set on_arms 0
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $slice_master} {
    continue
  }
  set box [$inst getBBox]
  foreach arm $slice_arms {
    if {[$box xMin] < [$arm xMax] && [$box xMax] > [$arm xMin]
        && [$box yMin] < [$arm yMax] && [$box yMax] > [$arm yMin]} {
      incr on_arms
      if {$on_arms <= 10} {
        puts "on a slice L: [$inst getName]"
      }
      break
    }
  }
}
if {$on_arms > 0} {
  error "$on_arms instances overlap a slice L"
}
puts "L check: no instance overlaps a slice L"

# figures
# Each slice's notch is its bounding box less the L: the narrower arm gives
# its height and the rest of the width. The center region is the bounding
# box of the four notches, channels included.
set center {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $slice_master} {
    continue
  }
  set outline [$inst getBBox]
  set narrow ""
  foreach arm $slice_arms {
    if {[$arm xMin] >= [$outline xMin] && [$arm xMax] <= [$outline xMax]
        && [$arm yMin] >= [$outline yMin] && [$arm yMax] <= [$outline yMax]
        && ($narrow eq "" || [$arm dx] < [$narrow dx])} {
      set narrow $arm
    }
  }
  if {[$narrow xMin] == [$outline xMin]} {
    set notch [list [$narrow xMax] [$narrow yMin] [$outline xMax] [$narrow yMax]]
  } else {
    set notch [list [$outline xMin] [$narrow yMin] [$narrow xMin] [$narrow yMax]]
  }
  if {$center eq ""} {
    set center $notch
  } else {
    lassign $center x0 y0 x1 y1
    lassign $notch nx0 ny0 nx1 ny1
    set center [list [expr {min($x0, $nx0)}] [expr {min($y0, $ny0)}] [expr {max($x1, $nx1)}] [expr {max($y1, $ny1)}]]
  }
}
lassign $center center_x0 center_y0 center_x1 center_y1
proc in_center {box} {
  global center_x0 center_y0 center_x1 center_y1
  expr {[$box xMin] >= $center_x0 && [$box xMax] <= $center_x1 && [$box yMin] >= $center_y0 && [$box yMax] <= $center_y1}
}

set cells 0
set taps 0
set cell_area 0.0
set tap_area 0.0
set sram_area 0.0
set slice_area 0.0
set center_cells 0
set center_cell_area 0.0
set center_tap_area 0.0
set center_sram_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  set area [expr {[$box dx] * [$box dy] / double($dbu) / $dbu}]
  set inside [in_center $box]
  if {$master eq $slice_master} {
    set slice_area [expr {$slice_area + $area}]
  } elseif {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
    if {$inside} {
      set center_sram_area [expr {$center_sram_area + $area}]
    }
  } elseif {[$master getType] in {CORE_WELLTAP ENDCAP_PRE ENDCAP_POST ENDCAP}} {
    incr taps
    set tap_area [expr {$tap_area + $area}]
    if {$inside} {
      set center_tap_area [expr {$center_tap_area + $area}]
    }
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {$inside} {
      incr center_cells
      set center_cell_area [expr {$center_cell_area + $area}]
    }
  }
}
set core_area [expr {[$core dx] * [$core dy] / double($dbu) / $dbu}]
set arm_area 0.0
foreach arm $slice_arms {
  set arm_area [expr {$arm_area + [$arm dx] * [$arm dy] / double($dbu) / $dbu}]
}
set top_area [expr {$core_area - $arm_area}]
set center_area [expr {($center_x1 - $center_x0) * ($center_y1 - $center_y0) / double($dbu) / $dbu}]
set row_area 0.0
set center_row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set area [expr {[$box dx] * [$box dy] / double($dbu) / $dbu}]
  set row_area [expr {$row_area + $area}]
  if {[in_center $box]} {
    set center_row_area [expr {$center_row_area + $area}]
  }
}

set report [open $results/5_place_figures.txt w]
puts $report "corner             slow (SS, 0.63 V, 100 C), 5% OCV, 25 ps setup uncertainty"
puts $report "slices             abstract L, slow Liberty view of the routed slice"
puts $report [format "setup WNS placed   %.1f ps (%s)" $placed_wns $placed_stage]
puts $report [format "setup TNS placed   %.1f ps" $placed_tns]
puts $report [format "setup WNS repaired %.1f ps (%s)" [worst_slack -max] $repaired_stage]
puts $report [format "setup TNS repaired %.1f ps" [total_negative_slack -max]]
puts $report [format "cells              %d (without %d taps and endcaps)" $cells $taps]
puts $report [format "cell area          %.1f um2" $cell_area]
puts $report [format "tap area           %.1f um2" $tap_area]
puts $report [format "SRAM area          %.1f um2" $sram_area]
puts $report [format "core less the Ls   %.1f um2" $top_area]
puts $report [format "row area           %.1f um2" $row_area]
puts $report [format "utilization        %.1f %% (cells, taps, SRAMs over the core less the slices' L)" \
  [expr {100 * ($cell_area + $tap_area + $sram_area) / $top_area}]]
puts $report [format "row utilization    %.1f %% (cells and taps over the rows)" \
  [expr {100 * ($cell_area + $tap_area) / $row_area}]]
puts $report [format "center region      (%.3f, %.3f) to (%.3f, %.3f), %.1f um2" \
  [microns $center_x0] [microns $center_y0] [microns $center_x1] [microns $center_y1] $center_area]
puts $report [format "center cells       %d, %.1f um2, with %.1f um2 of SRAMs" $center_cells $center_cell_area $center_sram_area]
puts $report [format "center utilization %.1f %% (cells, taps, SRAMs over the region)" \
  [expr {100 * ($center_cell_area + $center_tap_area + $center_sram_area) / $center_area}]]
puts $report [format "center row use     %.1f %% (cells and taps over the region's rows)" \
  [expr {100 * ($center_cell_area + $center_tap_area) / $center_row_area}]]
close $report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $results/5_place_paths.txt
write_failing_paths $results/5_place_failing.tsv 40
report_tns
report_wns

save_stage 5_place
