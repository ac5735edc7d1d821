set signal_layers M2-M5
set clock_layers M4-M5
set top_layer M5
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* ICG* DHL* DLL*}
set setup_margin 5

# Hold on the global routes read about 8 ps better at the fast corner than on
# the extracted detailed routes, so the repair here aims that much higher
# than the 10 ps that the finished slice keeps.
set hold_margin 18
set shift_only_outputs scan_out*
set scan_enable_port scan_en

# Global routing counts the full capacity of every layer, which already
# leaves out the tracks under cell pins and supply vias. A reserve of 5% to
# 10% left one or two gcell edges a track over, each time at another place
# in the funnel under the notch corner, where the detailed router found free
# tracks. Detailed routing starts only when no edge is over.
set layer_adjustments {M2-M5 0.0}
set allowed_overflow 0

# Detailed routing starts only on a clean global route and with setup missed
# by no more than this.
set setup_tolerance -15

# no antenna rules in the technology LEF, and no diode cell in the library
set antenna_diode ""

# electrical repair
# The scan enable is held low by case analysis, and design repair passes
# over a net under case analysis, so its tree kept the last rebuffering of
# the tree stage and reached 336 ps of slew at the slow corner against 320.
# Repair on the global routes frees the enable for the while, and keeps 5 %
# of each slew limit in hand for what detailed routing adds.
set slew_margin 5

if {[info commands repair_design_held] eq ""} {
  rename repair_design repair_design_held
  proc repair_design {args} {
    global scan_enable_port slew_margin
    unset_case_analysis [get_ports $scan_enable_port]
    uplevel 1 [list repair_design_held -slew_margin $slew_margin {*}$args]
    set_case_analysis 0 [get_ports $scan_enable_port]
  }
}

# stray markers
# Apart from the notch pins, the router can finish with a marker or two (a
# short on M2 between two signal nets, once, under a pair of M3 supply
# stripes, where the pins below had only M2 to leave by). The stripes give
# way for a micron either side of each such marker, its nets lose their
# wires and are routed again around the rest, and the whole block is then
# checked again, so that the report still holds every marker.
proc stray_markers {report} {
  set pins [notch_pin_boxes]
  set found {}
  set sources {}
  set handle [open $report]
  while {[gets $handle line] >= 0} {
    if {[regexp {srcs:(.*)$} $line -> listed]} {
      set sources {}
      foreach {match name} [regexp -all -inline {net:(\S+)} $listed] {
        if {$name ni {VDD VSS}} {
          lappend sources $name
        }
      }
    } elseif {[regexp {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) on Layer (\S+)} $line -> x0 y0 x1 y1 layer]} {
      lassign [judge_markers [list [list marker $layer $x0 $y0 $x1 $y1]] $pins] count at_pins
      if {!$at_pins} {
        lappend found [list $x0 $y0 $x1 $y1 $sources]
      }
    }
  }
  close $handle
  return $found
}

# Only the long M3 stripes of the grid are opened, with the rail vias under
# them. The pads of the strap via stacks stay whole, since a cut through one
# leaves slivers below the minimum width.
proc open_stripes {x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set reach [expr {round(1.0 * $dbu)}]
  set x0 [expr {round($x0 * $dbu) - $reach}]
  set y0 [expr {round($y0 * $dbu) - $reach}]
  set x1 [expr {round($x1 * $dbu) + $reach}]
  set y1 [expr {round($y1 * $dbu) + $reach}]
  foreach name {VDD VSS} {
    set opened {}
    foreach swire [[$block findNet $name] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M3" || [$wire getWireShapeType] ne "STRIPE"
            || [$wire getDY] < 4 * $reach || [$wire xMax] < $x0 || [$wire xMin] > $x1
            || [$wire yMax] < $y0 || [$wire yMin] > $y1} {
          continue
        }
        set layer [$wire getTechLayer]
        lassign [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]] sx0 sy0 sx1 sy1
        odb::dbSBox_destroy $wire
        if {$sy0 < $y0} {
          odb::dbSBox_create $swire $layer $sx0 $sy0 $sx1 $y0 STRIPE
        }
        if {$sy1 > $y1} {
          odb::dbSBox_create $swire $layer $sx0 $y1 $sx1 $sy1 STRIPE
        }
        lappend opened [list $sx0 $sx1]
        puts [format "%s stripe at x %.3f opened from y %.3f to %.3f" $name [expr {($sx0 + $sx1) / 2.0 / $dbu}] \
          [expr {$y0 / double($dbu)}] [expr {$y1 / double($dbu)}]]
      }
    }
    foreach swire [[$block findNet $name] getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia]} {
          continue
        }
        set via [$wire getBlockVia]
        if {$via eq "NULL"} {
          set via [$wire getTechVia]
        }
        set x [expr {([$wire xMin] + [$wire xMax]) / 2}]
        set y [expr {([$wire yMin] + [$wire yMax]) / 2}]
        if {[[$via getTopLayer] getName] ne "M3" || $y < $y0 || $y > $y1} {
          continue
        }
        foreach span $opened {
          if {$x >= [lindex $span 0] && $x <= [lindex $span 1]} {
            odb::dbSBox_destroy $wire
            break
          }
        }
      }
    }
  }
}

if {[info commands detailed_route_once] eq ""} {
  rename detailed_route detailed_route_once
  proc detailed_route {args} {
    uplevel 1 [list detailed_route_once {*}$args]
    set report [lindex $args [expr {[lsearch -exact $args -output_drc] + 1}]]
    if {[lsearch -exact $args -check_only] >= 0 || ![file exists $report]} {
      return
    }
    set markers [stray_markers $report]
    if {![llength $markers]} {
      return
    }
    set block [ord::get_db_block]
    global_route -start_incremental
    foreach marker $markers {
      lassign $marker x0 y0 x1 y1 nets
      open_stripes $x0 $y0 $x1 $y1
      foreach name $nets {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
          puts "routing $name again"
          odb::dbWire_destroy [$net getWire]
        }
      }
    }
    global_route -end_incremental
    uplevel 1 [list detailed_route_once {*}$args]
    uplevel 1 [list detailed_route_once -check_only -output_drc $report]
  }
}
