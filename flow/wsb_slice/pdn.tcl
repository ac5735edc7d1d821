# rails
set rail_width 0.018
set rail_pitch 0.54

# M5 straps
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 5.4
set strap_offset 0.3

# The first strap lands on 1.512 um on this outline. Two pairs cross each
# tag SRAM, one at each end of its supply pins.
set strap_origin 1.512
set tag_strap_pairs 2
set tag_master fakeram_32x46

# SRAM grids
set macro_grid_halo 1.08

# Via keep-out beside the notch corner, in um west, south, east and north of
# it. It covers the first strap pair east of the corner, along the band where
# global routing found its M4 crossings full.
set via_keepout {0 21.6 5.4 0}

# row-end spines on M3
set spine_width 0.09
set spine_pitch 0.144
set spine_gap 0.036

# grid additions
# A tag SRAM draws its current at the middle of its M4 supply pins, 2.8 um
# from the pairs at either end, which left 4.4 mV across the pins and their
# vias. One more pair runs over the middle of the tag column, over the whole
# height like its neighbours, and so becomes a supply pin as well.
#
# Rails that end at an SRAM are fed from one side only, by the first strap
# pair east or west of the SRAM's halo, and a clock buffer at such a row end
# dropped 4.5 mV. M3 spines in the halo join the ends of all rails along each
# SRAM edge, so that a heavy cell draws on many rails. Where a strap of the
# same supply crosses the halo, its spine sits under it and is tied to it at
# every rail, except along an edge with SRAM pins, whose M4 tracks stay free.
#
# The grid script has no step between pdngen and its checks, so the level
# runs its additions around pdngen. The settings are also read by the
# floorplan, before any grid command exists.
proc tag_strap_offset {} {
  global tag_master strap_width strap_spacing
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tag_master} {
      set box [$inst getBBox]
      set middle [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set core_x [expr {[[$block getCoreArea] xMin] / double($dbu)}]
      return [expr {$middle - ($strap_width + $strap_spacing) / 2 - $core_x}]
    }
  }
  error "no $tag_master in the design"
}

proc check_tag_middle_straps {} {
  global tag_master strap_width strap_spacing
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set reach [expr {round(($strap_width + $strap_spacing) * $dbu)}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tag_master} {
      continue
    }
    set box [$inst getBBox]
    set middle [expr {([$box xMin] + [$box xMax]) / 2}]
    foreach name {VDD VSS} {
      set found 0
      foreach swire [[$block findNet $name] getSWires] {
        foreach wire [$swire getWires] {
          if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M5" && [$wire getDY] > [$wire getDX]
              && abs(([$wire xMin] + [$wire xMax]) / 2 - $middle) <= $reach
              && [$wire yMin] <= [$box yMin] && [$wire yMax] >= [$box yMax]} {
            set found 1
          }
        }
      }
      if {!$found} {
        error "no $name strap over the middle of [$inst getName]"
      }
    }
  }
}

proc spine_track {tracks x direction} {
  set index [lsearch -integer -sorted -bisect $tracks $x]
  if {$direction < 0} {
    return [lindex $tracks [expr {max($index, 0)}]]
  }
  if {[lindex $tracks $index] == $x} {
    return $x
  }
  lindex $tracks [expr {$index + 1}]
}

proc row_end_spines {} {
  global spine_width spine_pitch spine_gap macro_grid_halo
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$tech getDbUnitsPerMicron]
  set m2 [$tech findLayer M2]
  set m3 [$tech findLayer M3]
  set m4 [$tech findLayer M4]
  set via23 [$tech findVia VIA23]
  set via34 [$tech findVia VIA34]
  set via45 [$tech findVia VIA45]
  set tracks [[$block findTrackGrid $m3] getGridX]
  set half [expr {round($spine_width * $dbu / 2)}]
  set pitch [expr {round($spine_pitch * $dbu)}]
  set gap [expr {round($spine_gap * $dbu)}]
  set halo [expr {round($macro_grid_halo * $dbu)}]
  set slack [expr {round(0.2 * $dbu)}]
  foreach box [$via45 getBoxes] {
    if {[[$box getTechLayer] getName] eq "M5"} {
      set reach [$box yMax]
    }
  }

  # SRAM edges, and whether signal pins lie on them
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {SIGNAL CLOCK}} {
        set pin [$iterm getBBox]
        foreach side {west east} edge [list [$box xMin] [$box xMax]] {
          if {abs([$pin xMin] - $edge) < $slack || abs([$pin xMax] - $edge) < $slack} {
            dict set pins $side 1
          }
        }
      }
    }
    lappend macros [list $box $pins]
  }

  # rail ends at an SRAM edge, by edge
  set ends [dict create]
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [$wire getTechLayer] ne $m2 || [$wire getDX] <= [$wire getDY]} {
          continue
        }
        set y [expr {([$wire yMin] + [$wire yMax]) / 2}]
        foreach macro $macros {
          lassign $macro box pins
          if {$y < [$box yMin] - $halo || $y > [$box yMax] + $halo} {
            continue
          }
          if {[$wire xMin] >= [$box xMax] && [$wire xMin] <= [$box xMax] + $halo + $slack} {
            dict lappend ends [list east [$wire xMin] [$box xMax] [dict exists $pins east]] [list $y $name]
          }
          if {[$wire xMax] <= [$box xMin] && [$wire xMax] >= [$box xMin] - $halo - $slack} {
            dict lappend ends [list west [$wire xMax] [$box xMin] [dict exists $pins west]] [list $y $name]
          }
        }
      }
    }
  }

  set straps {}
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M5" && [$wire getDY] > [$wire getDX]} {
          lappend straps [list $name [$wire xMin] [$wire xMax] [$wire yMin] [$wire yMax]]
        }
      }
    }
  }

  set spines 0
  set ties 0
  dict for {edge rails} $ends {
    lassign $edge side rail_end macro_edge has_pins
    set rails [lsort -unique -integer -index 0 $rails]
    set low [expr {[lindex $rails 0 0] - $half}]
    set high [expr {[lindex $rails end 0] + $half}]

    # The inner spine lies next to the rail ends, the outer one a pitch
    # further into the halo. Along an edge without pins, a strap of either
    # supply within the halo takes that supply's spine under it, if the
    # other spine still fits beside it.
    set step [expr {$side eq "east" ? -1 : 1}]
    set inner [spine_track $tracks [expr {$rail_end + $step * ($gap + $half)}] $step]
    set outer [expr {$inner + $step * $pitch}]
    set place [dict create VDD $inner VSS $outer]
    set pulled [dict create]
    set first [expr {min($rail_end + $step * ($gap + $half), $macro_edge - $step * ($gap + $half))}]
    set last [expr {max($rail_end + $step * ($gap + $half), $macro_edge - $step * ($gap + $half))}]
    foreach strap [expr {$has_pins ? {} : $straps}] {
      lassign $strap name x0 x1 y0 y1
      set middle [spine_track $tracks [expr {($x0 + $x1) / 2}] -1]
      if {$y0 > [lindex $rails 0 0] || $y1 < [lindex $rails end 0] || $middle - $half < $x0 || $middle + $half > $x1 || $middle < $first || $middle > $last} {
        continue
      }
      set other [expr {$name eq "VDD" ? "VSS" : "VDD"}]
      set candidates [list $inner $outer [expr {$middle - $pitch}] [expr {$middle + $pitch}]]
      if {[dict exists $pulled $other]} {
        set candidates [list [dict get $place $other]]
      }
      foreach candidate $candidates {
        if {abs($candidate - $middle) >= $pitch && $candidate >= $first && $candidate <= $last} {
          dict set place $name $middle
          dict set place $other $candidate
          dict set pulled $name 1
          break
        }
      }
    }

    foreach name {VDD VSS} {
      set net [$block findNet $name]
      set x [dict get $place $name]
      set swire [lindex [$net getSWires] 0]
      odb::dbSBox_create $swire $m3 [expr {$x - $half}] $low [expr {$x + $half}] $high STRIPE
      set tied 0
      foreach strap $straps {
        lassign $strap strap_net x0 x1 y0 y1
        if {$strap_net eq $name && $x - $half >= $x0 && $x + $half <= $x1 && !$has_pins} {
          set tied 1
          set strap_low $y0
          set strap_high $y1
        }
      }
      foreach rail $rails {
        lassign $rail y rail_net
        if {$rail_net ne $name} {
          continue
        }
        set from [expr {min($x - $half, $rail_end - $gap)}]
        set to [expr {max($x + $half, $rail_end + $gap)}]
        odb::dbSBox_create $swire $m2 $from [expr {$y - 9}] $to [expr {$y + 9}] STRIPE
        odb::dbSBox_create $swire $via23 $x $y STRIPE
        # a via's M5 pad must not reach past the strap's end
        if {$tied && $y - $reach >= $strap_low && $y + $reach <= $strap_high} {
          odb::dbSBox_create $swire $m4 [expr {$x - 46}] [expr {$y - 12}] [expr {$x + 46}] [expr {$y + 12}] STRIPE
          odb::dbSBox_create $swire $via34 $x $y STRIPE
          odb::dbSBox_create $swire $via45 $x $y STRIPE
          incr ties
        }
      }
      incr spines
      puts [format "spine %s %s of the SRAM at %.3f: x %.3f, y %.3f to %.3f%s" $name $side [expr {$macro_edge / double($dbu)}] \
        [expr {$x / double($dbu)}] [expr {$low / double($dbu)}] [expr {$high / double($dbu)}] [expr {$tied ? ", tied to M5" : ""}]]
    }
  }
  puts "row-end spines: $spines, with $ties ties to M5 straps"
}

# M3 stripes halfway between the strap pairs join the rails of each supply,
# so that a clock buffer midway between two pairs draws on several rails.
# They are drawn after pdngen, which would otherwise take them for straps
# across the channel east of the tag SRAMs and leave out the M5 pair that it
# puts there. They run only where rails cross them, give way where an M5
# pair has its own via stacks (the pair over the tag middle), and stop at the
# via keep-out, whose M3 tracks the buses need.
proc mid_stripes {} {
  global spine_width spine_pitch strap_offset strap_pitch rail_pitch via_keepout
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$tech getDbUnitsPerMicron]
  set m2 [$tech findLayer M2]
  set m3 [$tech findLayer M3]
  set half [expr {round($spine_width * $dbu / 2)}]
  set clearance [expr {round(0.1 * $dbu)}]
  set step [expr {round($rail_pitch * $dbu)}]

  # the V2 array of the grid's own via stacks
  set via ""
  foreach candidate [$block getVias] {
    if {[[$candidate getBottomLayer] getName] eq "M2" && [[$candidate getTopLayer] getName] eq "M3"} {
      set via $candidate
      break
    }
  }
  if {$via eq ""} {
    error "the grid has no M2 to M3 via"
  }
  set reach 0
  foreach box [$via getBoxes] {
    if {[[$box getTechLayer] getName] eq "M2"} {
      set reach [expr {max($reach, [$box xMax])}]
    }
  }

  set straps {}
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M5" && [$wire getDY] > [$wire getDX]} {
          lappend straps [list [$wire xMin] [$wire xMax]]
        }
      }
    }
  }

  set die [$block getDieArea]
  set keepout {0 0 0 0}
  foreach point [[$block getDieAreaPolygon] getPoints] {
    lassign $point x y
    if {$x != [$die xMin] && $x != [$die xMax] && $y != [$die yMin] && $y != [$die yMax]} {
      lassign $via_keepout west south east north
      set keepout [list [expr {$x - round($west * $dbu)}] [expr {$y - round($south * $dbu)}] \
        [expr {$x + round($east * $dbu)}] [expr {$y + round($north * $dbu)}]]
    }
  }
  lassign $keepout kx0 ky0 kx1 ky1

  set first [expr {[[$block getCoreArea] xMin] + round(($strap_offset + $strap_pitch / 2) * $dbu)}]
  set stripes 0
  set vias 0
  foreach name {VSS VDD} offset [list 0 [expr {round($spine_pitch * $dbu)}]] {
    set swire [lindex [[$block findNet $name] getSWires] 0]
    set rails {}
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [$wire getTechLayer] eq $m2 && [$wire getDX] > [$wire getDY]} {
        lappend rails [list [expr {([$wire yMin] + [$wire yMax]) / 2}] [$wire xMin] [$wire xMax]]
      }
    }
    set rails [lsort -integer -index 0 $rails]
    for {set x [expr {$first + $offset}]} {$x < [$die xMax]} {incr x [expr {round($strap_pitch * $dbu)}]} {
      set near 0
      foreach strap $straps {
        lassign $strap sx0 sx1
        if {$sx0 < $x + $half + $clearance && $sx1 > $x - $half - $clearance} {
          set near 1
        }
      }
      if {$near} {
        continue
      }
      set runs {}
      set run {}
      foreach rail $rails {
        lassign $rail y x0 x1
        if {$x0 > $x - $reach || $x1 < $x + $reach} {
          continue
        }
        if {$x + $half > $kx0 && $x - $half < $kx1 && $y >= $ky0 && $y <= $ky1} {
          continue
        }
        if {[llength $run] && $y - [lindex $run end] > $step} {
          lappend runs $run
          set run {}
        }
        if {![llength $run] || [lindex $run end] != $y} {
          lappend run $y
        }
      }
      lappend runs $run
      foreach run $runs {
        if {[llength $run] < 2} {
          continue
        }
        odb::dbSBox_create $swire $m3 [expr {$x - $half}] [expr {[lindex $run 0] - $half}] \
          [expr {$x + $half}] [expr {[lindex $run end] + $half}] STRIPE
        foreach y $run {
          odb::dbSBox_create $swire $via $x $y STRIPE
          incr vias
        }
        incr stripes
      }
    }
  }
  puts "mid stripes: $stripes, with $vias vias to the rails"
}

if {[info commands pdngen] ne "" && [info commands pdngen_grid] eq ""} {
  rename pdngen pdngen_grid
  proc pdngen {args} {
    global strap_width strap_spacing strap_pitch
    add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
      -offset [tag_strap_offset] -number_of_straps 1
    uplevel 1 [list pdngen_grid {*}$args]
    mid_stripes
    check_tag_middle_straps
    row_end_spines
  }
}
