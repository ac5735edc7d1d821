source flow/common.tcl
source flow/$level/pdn.tcl
read_db $results/2_floorplan.odb

# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2 follow the rows, and M5 straps are the block's supply
# pins, which the top joins from M6. M4 straps over the rows cut the rails'
# via stacks to M5 wherever they lie (unconnected rails), so M4 carries supply
# only inside the SRAMs.
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# SRAM supply pins lie on M4, reached from the M5 straps above them
define_pdn_grid -name sram -voltage_domains CORE -macro -default -halo $macro_grid_halo
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# via keep-out
# The vias from the rails up to an M5 strap take four of every eleven M4
# tracks beside it. Where the buses from the notch's horizontal edge turn
# west under the notch corner, the first strap pair keeps no vias, and its
# rails are fed from the next pairs on either side. Every supply shape wholly
# inside the keep-out goes, which takes the vias and their metal patches and
# leaves the straps and rails that run through it.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set corner {}
foreach point [[$block getDieAreaPolygon] getPoints] {
  lassign $point x y
  if {$x != [$die xMin] && $x != [$die xMax] && $y != [$die yMin] && $y != [$die yMax]} {
    set corner [list $x $y]
  }
}
set cleared 0
if {[llength $corner] && [llength $via_keepout]} {
  lassign $corner corner_x corner_y
  lassign $via_keepout west south east north
  set x0 [expr {$corner_x - round($west * $dbu)}]
  set y0 [expr {$corner_y - round($south * $dbu)}]
  set x1 [expr {$corner_x + round($east * $dbu)}]
  set y1 [expr {$corner_y + round($north * $dbu)}]
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
          odb::dbSBox_destroy $box
          incr cleared
        }
      }
    }
  }
  puts [format "via keep-out from (%.2f, %.2f) to (%.2f, %.2f): %d shapes removed" \
    [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] $cleared]
}

# strap pairs over the tag SRAMs
if {[info exists tag_strap_pairs]} {
  set straps {}
  foreach swire [[$block findNet VDD] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M5" && [$box getDY] > [$box getDX]} {
        lappend straps [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
      }
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tag_master} {
      continue
    }
    set macro [$inst getBBox]
    set over 0
    foreach strap $straps {
      lassign $strap x0 x1 y0 y1
      if {$x0 >= [$macro xMin] && $x1 <= [$macro xMax] && $y0 <= [$macro yMin] && $y1 >= [$macro yMax]} {
        incr over
      }
    }
    puts "[$inst getName]: $over VDD straps over it"
    if {$over < $tag_strap_pairs} {
      error "[$inst getName] has $over VDD straps over it, fewer than $tag_strap_pairs"
    }
  }
}

check_power_grid -net VDD
check_power_grid -net VSS

save_stage 3_pdn
