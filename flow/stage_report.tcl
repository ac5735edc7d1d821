set stage_started [clock milliseconds]

# fast corner
# The fast libraries are read after the slow ones, and each scene then takes
# its own set. Until the scenes are defined the later delays would win, so
# nothing is timed in between. The SRAMs have a typical view only, which
# both scenes share.
proc load_fast_corner {} {
  global platform env
  set slow [lmap lib [get_libs *] { get_name $lib }]
  foreach flavor {RVT LVT SLVT} {
    foreach file [list AO_${flavor}_FF_nldm_211120.lib.gz INVBUF_${flavor}_FF_nldm_220122.lib.gz \
        OA_${flavor}_FF_nldm_211120.lib.gz SIMPLE_${flavor}_FF_nldm_211120.lib.gz SEQ_${flavor}_FF_nldm_220123.lib] {
      read_liberty $platform/lib/NLDM/asap7sc7p5t_$file
    }
  }
  set fast [lmap lib [get_libs *_FF_*] { get_name $lib }]
  foreach name $env(MACROS) {
    lappend fast $name
  }
  define_scene slow -liberty $slow
  define_scene fast -liberty $fast
}

proc captured {command} {
  with_output_to_variable text $command
  string trim $text
}

# Figures of a stage, one per line, in results/NAME_figures.txt. Extra lines
# come from the caller.
proc write_figures {name {extra {}}} {
  global results stage_started
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

  set cells 0
  set slvt_cells 0
  set cell_area 0.0
  set tap_area 0.0
  set macro_area 0.0
  set hold_buffers 0
  set hold_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] in {CORE_WELLTAP ENDCAP_PRE ENDCAP_POST ENDCAP}} {
      set tap_area [expr {$tap_area + $area}]
    } elseif {[$master isFiller]} {
      continue
    } else {
      incr cells
      set cell_area [expr {$cell_area + $area}]
      if {[string match *_SL [$master getName]]} {
        incr slvt_cells
      }
      if {[string match hold* [$inst getName]]} {
        incr hold_buffers
        set hold_area [expr {$hold_area + $area}]
      }
    }
  }

  # core of the L, as at placement
  set die_area 0.0
  set perimeter 0.0
  set corners [[$block getDieAreaPolygon] getPoints]
  set count [llength $corners]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $corners $i] x0 y0
    lassign [lindex $corners [expr {($i + 1) % $count}]] x1 y1
    set die_area [expr {$die_area + ($x0 * $y1 - $x1 * $y0) / 2.0 / $dbu / $dbu}]
    set perimeter [expr {$perimeter + (abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
  }
  set die_area [expr {abs($die_area)}]
  set margin [expr {[[$block getCoreArea] xMin] / double($dbu)}]
  set core_area [expr {$die_area - $margin * $perimeter + 4 * $margin * $margin}]

  set lines {}
  lappend lines [format "runtime          %.0f s" [expr {([clock milliseconds] - $stage_started) / 1000.0}]]
  foreach scene {slow fast} {
    lappend lines [format "%-5s setup WNS  %.1f ps" $scene [worst_slack -max -scene $scene]]
    lappend lines [format "%-5s setup TNS  %.1f ps" $scene [total_negative_slack -max -scene $scene]]
    lappend lines [format "%-5s hold WNS   %.1f ps" $scene [worst_slack -min -scene $scene]]
    lappend lines [format "%-5s hold TNS   %.1f ps" $scene [total_negative_slack -min -scene $scene]]
  }
  lappend lines [format "cells            %d (without taps, endcaps and fillers)" $cells]
  lappend lines [format "SLVT cells       %.1f %%" [expr {100.0 * $slvt_cells / $cells}]]
  lappend lines [format "hold buffers     %d, %.2f %% of cell area" $hold_buffers [expr {100 * $hold_area / $cell_area}]]
  lappend lines [format "cell area        %.1f um2" $cell_area]
  lappend lines [format "utilization      %.1f %% of the L's core (%.0f um2)" \
    [expr {100 * ($cell_area + $tap_area + $macro_area) / $core_area}] $core_area]
  foreach line $extra {
    lappend lines $line
  }

  set report [open $results/${name}_figures.txt w]
  puts $report [join $lines \n]
  if {[llength [all_clocks]] && [get_property [lindex [all_clocks] 0] is_propagated]} {
    foreach scene {slow fast} {
      puts $report "\n$scene corner"
      puts $report [captured "report_clock_latency -scenes $scene -digits 1"]
      puts $report [captured "report_clock_skew -setup -scenes $scene -digits 1"]
      puts $report [captured "report_clock_skew -hold -scenes $scene -digits 1"]
    }
  }
  close $report
  puts [join $lines \n]
}

# router markers
# Each marker of a DRC report as {type layer x0 y0 x1 y1}, in microns.
proc read_markers {file} {
  set markers {}
  set handle [open $file]
  set type ""
  while {[gets $handle line] >= 0} {
    if {[regexp {violation type:\s*(.*)$} $line -> found]} {
      set type [string trim $found]
    } elseif {[regexp {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) on Layer (\S+)} $line -> x0 y0 x1 y1 layer]} {
      lappend markers [list $type $layer $x0 $y0 $x1 $y1]
    }
  }
  close $handle
  return $markers
}

# Boxes of the pins on the notch's edges, the edges of the die polygon that
# do not lie on its bounding box, in microns.
proc notch_pin_boxes {} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set die [$block getDieArea]
  # corners as pairs, from a vector of point objects in OpenROAD
  set points [[$block getDieAreaPolygon] getPoints]
  if {[llength $points] == 1 && ![catch {$points size} size]} {
    set corners {}
    for {set i 0} {$i < $size} {incr i} {
      set point [$points get $i]
      lappend corners [list [$point getX] [$point getY]]
    }
  } else {
    set corners $points
  }
  set count [llength $corners]
  set edges {}
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $corners $i] x0 y0
    lassign [lindex $corners [expr {($i + 1) % $count}]] x1 y1
    if {$x0 == $x1 && $x0 != [$die xMin] && $x0 != [$die xMax]} {
      lappend edges [list $x0 [expr {min($y0, $y1)}] $x1 [expr {max($y0, $y1)}]]
    } elseif {$y0 == $y1 && $y0 != [$die yMin] && $y0 != [$die yMax]} {
      lappend edges [list [expr {min($x0, $x1)}] $y0 [expr {max($x0, $x1)}] $y1]
    }
  }
  set boxes {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        foreach edge $edges {
          lassign $edge ex0 ey0 ex1 ey1
          if {[$box xMin] <= $ex1 && [$box xMax] >= $ex0 && [$box yMin] <= $ey1 && [$box yMax] >= $ey0} {
            lappend boxes [list [$bterm getName] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
              [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
            break
          }
        }
      }
    }
  }
  return $boxes
}

# Marker count, the count within reach of a notch pin, and the count by type.
proc judge_markers {markers pins {reach 0.1}} {
  set at_pins 0
  set kinds [dict create]
  foreach marker $markers {
    lassign $marker type layer x0 y0 x1 y1
    dict incr kinds $type
    foreach pin $pins {
      lassign $pin name px0 py0 px1 py1
      if {$x0 <= $px1 + $reach && $x1 >= $px0 - $reach && $y0 <= $py1 + $reach && $y1 >= $py0 - $reach} {
        incr at_pins
        break
      }
    }
  }
  set by_type [join [lmap {type count} $kinds { format "%s %d" $type $count }] ", "]
  list [llength $markers] $at_pins $by_type
}

# Tracks over the adjusted capacity in a congestion report of global routing.
proc read_overflow {file} {
  set tracks 0
  set edges 0
  if {![file exists $file]} {
    return [list 0 0]
  }
  set handle [open $file]
  while {[gets $handle line] >= 0} {
    if {[regexp {congestion:(\d+)} $line -> over]} {
      incr tracks $over
      incr edges
    }
  }
  close $handle
  list $tracks $edges
}
