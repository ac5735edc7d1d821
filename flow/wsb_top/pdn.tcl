source flow/common.tcl
read_lef $env(SLICE_LEF)
read_db $results/2_floorplan.odb
source flow/wsb_top/grid.tcl

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]

# Middles of the VDD pin shapes of every instance of a cell, as placed, in
# microns. The VSS shapes of the slices and SRAMs lie beside them at the same
# heights.
proc pin_middles {cell} {
  global block dbu
  set middles {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ne $cell} {
      continue
    }
    set transform [$inst getTransform]
    foreach mpin [[$master findMTerm VDD] getMPins] {
      foreach box [$mpin getGeometry] {
        set rect [$box getBox]
        $transform apply $rect
        lappend middles [list [expr {([$rect xMin] + [$rect xMax]) / 2.0 / $dbu}] \
          [expr {([$rect yMin] + [$rect yMax]) / 2.0 / $dbu}]]
      }
    }
  }
  return $middles
}

# M5 offset
set queue_middles [pin_middles fakeram7_64x28]
if {[llength $queue_middles] == 0} {
  error "no fakeram7_64x28 to align the M5 straps with"
}
set queue_x [lindex $queue_middles 0 0]
foreach middle $queue_middles {
  if {abs([lindex $middle 0] - $queue_x) > 0.001} {
    error "the response queue SRAMs do not share one column"
  }
}
set m5_offset [expr {fmod($queue_x - ($m5_width + $m5_spacing) / 2 - $core_x, $m5_pitch)}]
set m5_offset [expr {round($m5_offset * $dbu) / double($dbu)}]
puts [format "M5 pair astride x = %.3f, offset %.3f" $queue_x $m5_offset]

# slice pin rows
# Pin middles closer than 0.1 um count as one row, since the short pins end
# at two heights.
set heights [lsort -real [lmap middle [pin_middles wsb_slice] {lindex $middle 1}]]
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
set bands {}
foreach row $rows {
  set pins [llength $row]
  if {$pins >= $band_two_pair_pins} {
    set pairs 2
  } elseif {$pins >= $band_one_pair_pins} {
    set pairs 1
  } else {
    continue
  }
  set middle [expr {[tcl::mathop::+ {*}$row] / $pins}]
  set offset [expr {$middle - $core_y - (2 * $pairs - 1) * ($band_width + $band_spacing) / 2}]
  set offset [expr {round($offset * $dbu) / double($dbu)}]
  lappend bands $offset $pairs
  puts [format "band at y = %.3f for %d pins, %d pairs" $middle $pins $pairs]
}

# bands that meet a die-wide pair
# The generator drops a band strap that meets a die-wide pair. Such a pair
# already lies at the pin row and carries both nets, so the band is left out.
# Moving the die-wide pairs instead put them across the bus crossings at the
# notch edges and in the south strip, where detailed routing then did not
# close.
proc band_clear {band pairs} {
  global m6_width m6_spacing m6_pitch m6_offset band_width band_spacing
  set gap 0.3
  set low [expr {$band - $band_width / 2 - $gap}]
  set high [expr {$band + (2 * $pairs - 1) * ($band_width + $band_spacing) + $band_width / 2 + $gap}]
  set first [expr {int(floor(($low - $m6_offset) / $m6_pitch)) - 1}]
  for {set k $first} {$k <= $first + 2} {incr k} {
    set pair_low [expr {$m6_offset + $k * $m6_pitch - $m6_width}]
    set pair_high [expr {$m6_offset + $k * $m6_pitch + 2 * $m6_width + $m6_spacing}]
    if {$pair_high > $low && $pair_low < $high} {
      return 0
    }
  }
  return 1
}
set clear_bands {}
foreach {band pairs} $bands {
  if {[band_clear $band $pairs]} {
    lappend clear_bands $band $pairs
  } else {
    puts [format "band at offset %.3f left out, a die-wide pair lies on it" $band]
  }
}
set bands $clear_bands

# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2 follow the rows, which exist only in the strips and
# channels. M5 straps feed them and the SRAM pins below. M6 and M7 straps run
# over the whole die and drop onto every slice M5 strap they cross, and the M6
# bands add straps across the slices at the rows of pin middles. M8 and M9
# form the mesh under the bumps.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width $rail_width -pitch $rail_pitch -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -pitch $rail_pitch -followpins
add_pdn_stripe -grid top -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid top -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
foreach {offset pairs} $bands {
  add_pdn_stripe -grid top -layer M6 -width $band_width -spacing $band_spacing \
    -pitch [expr {2 * ($band_width + $band_spacing)}] -offset $offset -number_of_straps $pairs -starts_with GROUND
}
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid top -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $mesh_offset
add_pdn_stripe -grid top -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $mesh_offset
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch $v6_cut_pitch
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch $v8_cut_pitch

# slices are joined from M6 onto their M5 supply pins
define_pdn_grid -name slices -voltage_domains CORE -macro -cells wsb_slice
add_pdn_connect -grid slices -layers {M5 M6}

# SRAM supply pins lie on M4, reached from the M5 straps above them, which
# reach the M7 straps over M6 pairs of the SRAM's own
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram7_256x32 fakeram7_64x28} -halo $sram_halo
add_pdn_stripe -grid sram -layer M6 -width $m6_width -spacing $band_spacing -pitch $sram_m6_pitch -offset $sram_m6_offset
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch $v6_cut_pitch

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# band check
# Every band strap must run whole across both slices of its row, on its own
# net, or a strap was lost to a clash with the die-wide straps.
set slice_x0 $core_x
set slice_x1 $core_x
set first 1
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "wsb_slice"} {
    continue
  }
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] / double($dbu)}]
  set x1 [expr {[$box xMax] / double($dbu)}]
  if {$first || $x0 < $slice_x0} {
    set slice_x0 $x0
  }
  if {$first || $x1 > $slice_x1} {
    set slice_x1 $x1
  }
  set first 0
}
set m6_straps {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M6"} {
        continue
      }
      lappend m6_straps [list $net [$wire yMin] [$wire yMax] [$wire xMin] [$wire xMax]]
    }
  }
}
set missing 0
set band_straps 0
foreach {offset pairs} $bands {
  for {set strap 0} {$strap < 2 * $pairs} {incr strap} {
    set net [expr {$strap % 2 ? "VDD" : "VSS"}]
    set middle [expr {$core_y + $offset + $strap * ($band_width + $band_spacing)}]
    set y0 [expr {round(($middle - $band_width / 2) * $dbu)}]
    set y1 [expr {round(($middle + $band_width / 2) * $dbu)}]
    set found 0
    foreach shape $m6_straps {
      lassign $shape shape_net shape_y0 shape_y1 shape_x0 shape_x1
      if {$shape_net eq $net && abs($shape_y0 - $y0) <= 1 && abs($shape_y1 - $y1) <= 1
          && $shape_x0 <= round($slice_x0 * $dbu) && $shape_x1 >= round($slice_x1 * $dbu)} {
        set found 1
        break
      }
    }
    if {!$found} {
      incr missing
      puts [format "band strap %s at y = %.3f missing or cut" $net $middle]
    }
    incr band_straps
  }
}
if {$missing > 0} {
  error "$missing of $band_straps band straps missing"
}

# M6 tracks that the bands take across a slice row, counting the spacing of a
# minimum-width wire to a wide strap
set m6_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M6]]
set taken 0
foreach {offset pairs} $bands {
  set low [expr {round(($core_y + $offset - $band_width / 2 - $band_spacing - 0.016) * $dbu)}]
  set high [expr {round(($core_y + $offset + (2 * $pairs - 1) * ($band_width + $band_spacing) + $band_width / 2
    + $band_spacing + 0.016) * $dbu)}]
  foreach track [$m6_grid getGridY] {
    if {$track > $low && $track < $high} {
      incr taken
    }
  }
}
puts "bands: $band_straps M6 straps, $taken M6 tracks over all slice rows"

# keep-out check
# No supply shape of the top below M6 may lie inside a slice's L. The L is
# taken from each slice's M1 obstructions, placed as the instance is.
set low_layers {M1 M2 M3 M4 M5}
set intrusions 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "wsb_slice"} {
    continue
  }
  set transform [$inst getTransform]
  set arms {}
  foreach obstruction [[$inst getMaster] getObstructions] {
    if {[[$obstruction getTechLayer] getName] eq "M1"} {
      set arm [$obstruction getBox]
      $transform apply $arm
      lappend arms $arm
    }
  }
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach wire [$swire getWires] {
        set layer [$wire getTechLayer]
        if {$layer eq "NULL" || [$layer getName] ni $low_layers} {
          continue
        }
        set shape [$wire getBox]
        foreach arm $arms {
          if {[$shape xMin] < [$arm xMax] && [$shape xMax] > [$arm xMin]
              && [$shape yMin] < [$arm yMax] && [$shape yMax] > [$arm yMin]} {
            incr intrusions
            if {$intrusions <= 10} {
              puts "[$inst getName]: $net [$layer getName] shape inside the L"
            }
            break
          }
        }
      }
    }
  }
}
if {$intrusions > 0} {
  error "$intrusions top supply shapes below M6 lie inside a slice"
}
puts "keep-out: no top supply shape below M6 inside a slice"

save_stage 3_pdn
