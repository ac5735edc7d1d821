# M6 straps beside the die-wide pairs over the slices
#
# The grid stage leaves out a band of M6 straps where a die-wide M6 pair lies
# on it. On the long-pin row of the upper slices that pair then carries the
# row's current alone, and the one V5 via of each slice pin at the pair takes
# all of that pin's current: the sign-off drop model read 2.09 % (VDD) and
# 2.13 % (VSS) there against the top's 2.0 %. The die-wide pair stands in for
# one pair of such a band. Here the band's other pairs are drawn beside it, at
# the band's own width and spacing, on the side of the row's middle, and are
# joined to every M5 shape and M7 strap of their net that they cross, with
# the vias that the die-wide pair uses at the same crossings.
#
# This runs after placement so that the placement, which reads the grid as
# routing blockage, stays that of the grid stage. The straps take M6 tracks
# only, above the cells.
#
# Sourced with the placed top loaded; uses the settings of grid.tcl.

source flow/wsb_top/grid.tcl

namespace eval side_bands {
  variable block [ord::get_db_block]
  variable dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  variable m6 [[ord::get_db_tech] findLayer M6]
}

# rectangles in DBU of the shapes of an instance's pin on a layer, as placed
proc side_bands::pin_shapes {inst pin layer} {
  lassign [$inst getOrigin] ox oy
  set orient [$inst getOrient]
  set shapes {}
  foreach mpin [[[$inst getMaster] findMTerm $pin] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] ne $layer} {
        continue
      }
      set xs [list [$box xMin] [$box xMax]]
      set ys [list [$box yMin] [$box yMax]]
      switch $orient {
        R0 { set sx 1; set sy 1 }
        MY { set sx -1; set sy 1 }
        MX { set sx 1; set sy -1 }
        R180 { set sx -1; set sy -1 }
        default { error "slice [$inst getName] in orientation $orient" }
      }
      set xs [lmap x $xs {expr {$ox + $sx * $x}}]
      set ys [lmap y $ys {expr {$oy + $sy * $y}}]
      lappend shapes [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
        [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
    }
  }
  return $shapes
}

proc side_bands::slices {} {
  variable block
  set slices {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "wsb_slice"} {
      lappend slices $inst
    }
  }
  if {[llength $slices] == 0} {
    error "no slice placed"
  }
  return $slices
}

# vertical shapes of a net on a layer: the top's own wires and, on M5, the
# slices' supply pins
proc side_bands::vertical_shapes {net layer} {
  variable block
  set shapes {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq $layer
          && [$wire yMax] - [$wire yMin] > [$wire xMax] - [$wire xMin]} {
        lappend shapes [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      }
    }
  }
  if {$layer eq "M5"} {
    foreach inst [slices] {
      lappend shapes {*}[pin_shapes $inst $net M5]
    }
  }
  return $shapes
}

# the one via that a net's existing M6 strap at height y (DBU) has from the
# given bottom layer
proc side_bands::strap_via {net y bottom} {
  variable block
  set found {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] || ([$wire yMin] + [$wire yMax]) / 2 != $y} {
        continue
      }
      set via [$wire getBlockVia]
      if {$via ne "NULL" && [[$via getBottomLayer] getName] eq $bottom && $via ni $found} {
        lappend found $via
      }
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] kinds of $bottom via on the $net strap at [expr {$y / 1000.0}] um, not one"
  }
  return [lindex $found 0]
}

# rows of slice pin middles, as the grid stage finds them
proc side_bands::rows {} {
  variable dbu
  set heights {}
  foreach inst [slices] {
    foreach shape [pin_shapes $inst VDD M5] {
      lappend heights [expr {([lindex $shape 1] + [lindex $shape 3]) / 2.0 / $dbu}]
    }
  }
  set heights [lsort -real $heights]
  set rows {}
  set row {}
  foreach height $heights {
    if {[llength $row] > 0 && $height - [lindex $row end] > 0.1} {
      lappend rows $row
      set row {}
    }
    lappend row $height
  }
  lappend rows $row
  return $rows
}

proc side_bands::draw {} {
  variable block
  variable dbu
  variable m6
  global band_width band_spacing band_one_pair_pins band_two_pair_pins m6_width m6_spacing m6_pitch m6_offset
  set core_y [expr {[[$block getCoreArea] yMin] / double($dbu)}]
  set x0 [tcl::mathfunc::min {*}[lmap inst [slices] {[$inst getBBox] xMin}]]
  set x1 [tcl::mathfunc::max {*}[lmap inst [slices] {[$inst getBBox] xMax}]]
  set pitch [expr {$band_width + $band_spacing}]
  set straps {}
  foreach row [rows] {
    set pins [llength $row]
    if {$pins >= $band_two_pair_pins} {
      set pairs 2
    } elseif {$pins >= $band_one_pair_pins} {
      set pairs 1
    } else {
      continue
    }
    set middle [expr {[tcl::mathop::+ {*}$row] / $pins}]
    # the die-wide pair that meets the band, as the grid stage tests it
    set low [expr {$middle - $core_y - (2 * $pairs - 1) * $pitch / 2 - $band_width / 2 - 0.3}]
    set high [expr {$middle - $core_y + (2 * $pairs - 1) * $pitch / 2 + $band_width / 2 + 0.3}]
    set met {}
    set first [expr {int(floor(($low - $m6_offset) / $m6_pitch)) - 1}]
    for {set k $first} {$k <= $first + 2} {incr k} {
      set pair_low [expr {$m6_offset + $k * $m6_pitch - $m6_width}]
      set pair_high [expr {$m6_offset + $k * $m6_pitch + 2 * $m6_width + $m6_spacing}]
      if {$pair_high > $low && $pair_low < $high} {
        lappend met $k
      }
    }
    if {[llength $met] == 0} {
      continue
    }
    if {[llength $met] > 1} {
      error [format "the band at y = %.3f meets %d die-wide pairs" $middle [llength $met]]
    }
    set vss [expr {$core_y + $m6_offset + [lindex $met 0] * $m6_pitch}]
    set vdd [expr {$vss + $m6_width + $m6_spacing}]
    if {$pairs < 2} {
      puts [format "row at y = %.3f: the die-wide pair at %.3f stands in for its one pair" $middle $vss]
      continue
    }
    # beside the pair, on the side of the row's middle
    set above [expr {$vdd + $m6_width / 2 + $band_spacing + $band_width / 2}]
    set below [expr {$vss - $m6_width / 2 - $band_spacing - $band_width / 2}]
    set centres {}
    if {abs($above + ($pairs - 1) * $pitch - $middle) <= abs($below - ($pairs - 1) * $pitch - $middle)} {
      for {set strap 0} {$strap < 2 * ($pairs - 1)} {incr strap} {
        lappend centres [expr {$strap % 2 ? "VDD" : "VSS"}] [expr {$above + $strap * $pitch}]
      }
    } else {
      for {set strap 0} {$strap < 2 * ($pairs - 1)} {incr strap} {
        lappend centres [expr {$strap % 2 ? "VSS" : "VDD"}] [expr {$below - $strap * $pitch}]
      }
    }
    foreach {net centre} $centres {
      lappend straps $net [expr {round($centre * $dbu)}] [expr {round(($net eq "VSS" ? $vss : $vdd) * $dbu)}]
      puts [format "row at y = %.3f (%d pins): %s strap at %.3f beside the die-wide pair at %.3f" \
        $middle $pins $net $centre $vss]
    }
  }

  # The straps must stand clear of every other M6 shape by the band spacing.
  set half [expr {round($band_width / 2 * $dbu)}]
  set gap [expr {round($band_spacing * $dbu)}]
  foreach {net y pair_y} $straps {
    foreach other [$block getNets] {
      foreach swire [$other getSWires] {
        foreach wire [$swire getWires] {
          if {[$wire isVia] || [$wire getTechLayer] ne $m6} {
            continue
          }
          if {[$wire yMax] > $y - $half - $gap && [$wire yMin] < $y + $half + $gap
              && [$wire xMax] > $x0 && [$wire xMin] < $x1} {
            error [format "the %s strap at %.3f um meets an M6 shape of %s" $net [expr {$y / double($dbu)}] [$other getName]]
          }
        }
      }
      if {[$other getWire] ne "NULL"} {
        error "[$other getName] is routed before the side straps"
      }
    }
  }

  set total_v5 0
  set total_v6 0
  foreach {net y pair_y} $straps {
    set swire [lindex [[$block findNet $net] getSWires] 0]
    odb::dbSBox_create $swire $m6 $x0 [expr {$y - $half}] $x1 [expr {$y + $half}] STRIPE
    set v5 [strap_via $net $pair_y M5]
    set v6 [strap_via $net $pair_y M6]
    # a via on each M5 shape and M7 strap of the net that runs across the strap
    set joined 0
    set pins_crossed 0
    foreach shape [vertical_shapes $net M5] {
      lassign $shape a b c d
      if {$a < $x0 || $c > $x1 || $b > $y - $half || $d < $y + $half} {
        continue
      }
      if {$c - $a != round(0.12 * $dbu)} {
        error "an M5 shape of $net [expr {($c - $a) / double($dbu)}] um wide crosses the strap"
      }
      odb::dbSBox_create $swire $v5 [expr {($a + $c) / 2}] $y STRIPE
      incr joined
    }
    set m7_joined 0
    foreach shape [vertical_shapes $net M7] {
      lassign $shape a b c d
      if {$a < $x0 || $c > $x1 || $b > $y - $half || $d < $y + $half} {
        continue
      }
      odb::dbSBox_create $swire $v6 [expr {($a + $c) / 2}] $y STRIPE
      incr m7_joined
    }
    # every slice pin of the net that spans the strap must be joined
    foreach inst [slices] {
      foreach shape [pin_shapes $inst $net M5] {
        if {[lindex $shape 1] <= $y - $half && [lindex $shape 3] >= $y + $half} {
          incr pins_crossed
        }
      }
    }
    if {$pins_crossed == 0 || $m7_joined == 0 || $joined < $pins_crossed} {
      error [format "the %s strap at %.3f um: %d of %d slice pins and %d M7 straps joined" \
        $net [expr {$y / double($dbu)}] $joined $pins_crossed $m7_joined]
    }
    puts [format "%s strap at %.3f um: %d V5 vias (%d slice pins), %d V6 vias" \
      $net [expr {$y / double($dbu)}] $joined $pins_crossed $m7_joined]
    incr total_v5 $joined
    incr total_v6 $m7_joined
  }
  puts "side straps: [expr {[llength $straps] / 3}] M6 straps, $total_v5 V5 and $total_v6 V6 vias"
}

side_bands::draw
