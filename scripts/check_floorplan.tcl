# Holds a placed or routed level to the floorplan and scan targets.
# env: LEVEL, LAYOUT (DEF), MACROS, PLATFORM_DIR, STAGE (place or route)
# Prints one line per item, "PASS name detail" or "FAIL name detail".
set level $env(LEVEL)
set platform $env(PLATFORM_DIR)
set stage $env(STAGE)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach name $env(MACROS) {
  read_lef $platform/lef/$name.lef
}
if {[info exists env(EXTRA_LEF)]} {
  foreach file $env(EXTRA_LEF) {
    read_lef $file
  }
}
read_def $env(LAYOUT)

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set failures 0
proc item {name ok detail} {
  global failures
  if {$ok} {
    puts "PASS $name $detail"
  } else {
    puts "FAIL $name $detail"
    incr failures
  }
}
proc um {value} {
  global dbu
  expr {$value / double($dbu)}
}

# outline
set points {}
set vector [[$block getDieAreaPolygon] getPoints]
if {[catch {$vector size} count]} {
  foreach point $vector {
    lappend points $point
  }
} else {
  for {set i 0} {$i < $count} {incr i} {
    set point [$vector get $i]
    lappend points [list [$point x] [$point y]]
  }
}
if {[llength $points] > 1 && [lindex $points 0] eq [lindex $points end]} {
  set points [lrange $points 0 end-1]
}
set xs [lsort -real -unique [lmap point $points {lindex $point 0}]]
set ys [lsort -real -unique [lmap point $points {lindex $point 1}]]
set die [$block getDieArea]
set width [um [$die xMax]]
set height [um [$die yMax]]

if {$level eq "wsb_slice"} {
  # an L of six corners, notch at the north-east
  set is_l [expr {[llength $points] == 6 && [llength $xs] == 3 && [llength $ys] == 3}]
  set notch_x [um [lindex $xs 1]]
  set notch_y [um [lindex $ys 1]]
  set has_ne_corner 0
  foreach point $points {
    if {[lindex $point 0] == [lindex $xs 1] && [lindex $point 1] == [lindex $ys 1]} {
      set has_ne_corner 1
    }
  }
  set width_share [expr {($width - $notch_x) / $width}]
  set height_share [expr {($height - $notch_y) / $height}]
  item outline [expr {$is_l && $has_ne_corner && abs($width_share - 0.30) < 0.01 && abs($height_share - 0.35) < 0.01}] \
    [format "%.2f x %.2f um, notch %.1f%% of width and %.1f%% of height" $width $height \
      [expr {100 * $width_share}] [expr {100 * $height_share}]]

  # orientations must land on the top's grid: rows (0.27), sites (0.054), M4/M5 pitch (0.048)
  set on_grid 1
  foreach value [list $width $height $notch_x $notch_y] {
    foreach step {0.216 0.27} {
      set ratio [expr {$value / $step}]
      if {abs($ratio - round($ratio)) > 1e-3} {
        set on_grid 0
      }
    }
  }
  item grid $on_grid "outline and notch are whole multiples of 0.216 and 0.27 um"
}

# utilization over the core
set cell_area 0.0
set macro_area 0.0
set core_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock] && [$master getName] eq "wsb_slice"} {
    continue
  } elseif {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ne "CORE_SPACER" && ![string match "FILLER*" [$master getName]] && ![string match "DECAP*" [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
# rows may or may not be cut around the macros, so count row area under macros once
set core_area 0.0
set row_under_macros 0.0
set block_insts [lsearch -all -inline -not [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne "wsb_slice" ? $inst : ""}}] ""]
foreach row [$block getRows] {
  set box [$row getBBox]
  set core_area [expr {$core_area + [um [$box dx]] * [um [$box dy]]}]
  foreach inst $block_insts {
    set mbox [$inst getBBox]
    set dx [expr {min([$box xMax], [$mbox xMax]) - max([$box xMin], [$mbox xMin])}]
    set dy [expr {min([$box yMax], [$mbox yMax]) - max([$box yMin], [$mbox yMin])}]
    if {$dx > 0 && $dy > 0} {
      set row_under_macros [expr {$row_under_macros + [um $dx] * [um $dy]}]
    }
  }
}
set core_area [expr {$core_area - $row_under_macros + $macro_area}]
# The slice's core is its L inset by the core margin; an L has four more
# convex corners than concave ones.
if {$level eq "wsb_slice"} {
  set polygon_area 0.0
  set perimeter 0.0
  set count [llength $points]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $points $i] x0 y0
    lassign [lindex $points [expr {($i + 1) % $count}]] x1 y1
    set polygon_area [expr {$polygon_area + ([um $x0] * [um $y1] - [um $x1] * [um $y0]) / 2}]
    set perimeter [expr {$perimeter + abs([um $x1] - [um $x0]) + abs([um $y1] - [um $y0])}]
  }
  set margin [um [[$block getCoreArea] xMin]]
  set core_area [expr {abs($polygon_area) - $margin * $perimeter + 4 * $margin * $margin}]
}
set utilization [expr {100 * ($cell_area + $macro_area) / $core_area}]
if {$level eq "wsb_top"} {
  set ok [expr {$utilization <= 80.0}]
} elseif {$stage eq "route"} {
  set ok [expr {$utilization <= 64.0 && $utilization >= 55.0}]
} else {
  set ok [expr {$utilization <= 62.0}]
}
item utilization $ok [format "%.1f%% at %s (cells and taps %.0f um2, macros %.0f um2)" $utilization $stage $cell_area $macro_area]

# macros: orientation R0 or MY, inside the die, keep-out halo free of cells
set bad_orient {}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match "fakeram*" [[$inst getMaster] getName]]} {
    lappend macros $inst
    if {[$inst getOrient] ni {R0 MY}} {
      lappend bad_orient "[$inst getName]:[$inst getOrient]"
    }
  }
}
if {$level eq "wsb_slice"} {
  item macro_orient [expr {[llength $macros] == 9 && [llength $bad_orient] == 0}] \
    "[llength $macros] macros, not R0 or MY: [llength $bad_orient] $bad_orient"
} else {
  item macro_orient [expr {[llength $macros] == 3 && [llength $bad_orient] == 0}] "[llength $macros] macros, not R0 or MY: [llength $bad_orient]"
  set slice_orients {}
  foreach index {0 1 2 3} orient {R0 MY MX R180} {
    set inst [$block findInst u_slice$index]
    set ok [expr {$inst ne "NULL" && [$inst getOrient] eq $orient}]
    lappend slice_orients [expr {$inst eq "NULL" ? "missing" : [$inst getOrient]}]
    if {!$ok} {
      set slices_ok 0
    }
  }
  item slice_orient [expr {![info exists slices_ok]}] "u_slice0..3: $slice_orients"
}

set halo [expr {round(0.5 * $dbu)}]
set intruders 0
foreach macro $macros {
  set box [$macro getBBox]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} {
      continue
    }
    set cbox [$inst getBBox]
    if {[$cbox xMax] > $x0 && [$cbox xMin] < $x1 && [$cbox yMax] > $y0 && [$cbox yMin] < $y1} {
      incr intruders
    }
  }
}
item keepout [expr {$intruders == 0}] "$intruders cells within 0.5 um of a macro"

# slice L: no top instance may overlap the L of a slice, drawn on the
# OVERLAP layer of its abstract; the notch is free for top cells
if {$level eq "wsb_top"} {
  set arms {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ne "wsb_slice"} {
      continue
    }
    set origin [$inst getBBox]
    set master_width [$master getWidth]
    set master_height [$master getHeight]
    set orient [$inst getOrient]
    foreach obstruction [$master getObstructions] {
      if {[[$obstruction getTechLayer] getName] ne "OVERLAP"} {
        continue
      }
      set x0 [$obstruction xMin]
      set x1 [$obstruction xMax]
      set y0 [$obstruction yMin]
      set y1 [$obstruction yMax]
      if {$orient in {MY R180}} {
        lassign [list [expr {$master_width - $x1}] [expr {$master_width - $x0}]] x0 x1
      }
      if {$orient in {MX R180}} {
        lassign [list [expr {$master_height - $y1}] [expr {$master_height - $y0}]] y0 y1
      }
      lappend arms [list [expr {$x0 + [$origin xMin]}] [expr {$y0 + [$origin yMin]}] \
        [expr {$x1 + [$origin xMin]}] [expr {$y1 + [$origin yMin]}]]
    }
  }
  set on_arms 0
  set first {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "wsb_slice" || [$inst getPlacementStatus] eq "NONE"} {
      continue
    }
    set box [$inst getBBox]
    foreach arm $arms {
      lassign $arm x0 y0 x1 y1
      if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
        incr on_arms
        if {[llength $first] < 3} {
          lappend first [$inst getName]
        }
        break
      }
    }
  }
  item slice_l [expr {[llength $arms] == 8 && $on_arms == 0}] "[llength $arms] arm boxes, $on_arms instances on a slice L $first"
}

# pin sides
proc pin_box {bterm} {
  set box ""
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      set box $shape
    }
  }
  return $box
}
set misplaced {}
set counted 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [pin_box $bterm]
  if {$box eq ""} {
    lappend misplaced "$name:unplaced"
    continue
  }
  set cx [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set cy [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  incr counted
  if {$level eq "wsb_slice"} {
    if {[string match "chi_*" $name]} {
      set ok [expr {abs($cx - $width) < 0.5 && $cy < $notch_y}]
    } elseif {[string match "core_clk" $name] || [regexp {^(req|wdat|close|ack|drain|mbist)_} $name]} {
      set ok [expr {(abs($cx - $notch_x) < 0.5 && $cy >= $notch_y - 0.5) || (abs($cy - $notch_y) < 0.5 && $cx >= $notch_x - 0.5)}]
    } else {
      set ok 1
    }
  } else {
    if {[regexp {^gpu[01]_} $name]} {
      set ok [expr {$cx < 0.5}]
    } elseif {[regexp {^chi[0-3]_} $name]} {
      set ok [expr {abs($cx - $width) < 0.5}]
    } else {
      set ok [expr {$cy < 0.5}]
    }
  }
  if {!$ok} {
    lappend misplaced $name
  }
}
item pin_sides [expr {[llength $misplaced] == 0 && $counted > 0}] "$counted pins, off their side: [llength $misplaced] [lrange $misplaced 0 4]"

# routing layers: no signal wire above the level's top layer, read from the
# NETS section of the DEF (special nets carry the supplies)
set top_layer [expr {$level eq "wsb_slice" ? 5 : 7}]
set high_layers [expr {$level eq "wsb_slice" ? "6-9" : "89"}]
set high_wires [exec awk "/^NETS/ {n = 1} /^END NETS/ {n = 0} n && /(ROUTED|NEW) M\[$high_layers\] / {c++} END {print c + 0}" $env(LAYOUT)]
item routing_layers [expr {$high_wires == 0}] "$high_wires signal wire segments above M$top_layer"

# scan: every flop is a scan flop; chains are traced from scan_in to scan_out
set plain 0
set scan 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match "SDF*" $master]} {
    incr scan
  } elseif {[string match "DFF*" $master] && ![string match "u_tap.*" [$inst getName]] && ![string match "u_tap/*" [$inst getName]]} {
    incr plain
  }
}
item scan_flops [expr {$plain == 0 && $scan > 0}] "$scan scan flops, $plain plain flops"

set chain_ports [expr {$level eq "wsb_slice" ? 16 : 8}]

# The next element of a chain is the scan input or lockup latch reached from
# a net, through at most 24 levels of the buffers and inverters that repair
# put on the chain.
proc next_in_chain {net} {
  set frontier [list $net]
  for {set depth 0} {$depth < 24 && [llength $frontier] > 0} {incr depth} {
    set following {}
    foreach current $frontier {
      foreach iterm [$current getITerms] {
        set pin [[$iterm getMTerm] getName]
        set master [[[$iterm getInst] getMaster] getName]
        if {$pin eq "SI" || ($pin eq "D" && [string match "DLL*" $master])} {
          return $iterm
        }
      }
      foreach iterm [$current getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB|CKINV|CKBUF)} $master]} {
          foreach other [[$iterm getInst] getITerms] {
            if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
              lappend following [$other getNet]
            }
          }
        }
      }
    }
    set frontier $following
  }
  return "NULL"
}

set lengths {}
for {set chain 0} {$chain < $chain_ports} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set length 0
  if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
    set net [$bterm getNet]
    set seen 0
    while {$net ne "NULL" && $seen < 100000} {
      set iterm [next_in_chain $net]
      if {$iterm eq "NULL"} {
        break
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        incr length
        set out [$inst findITerm QN]
      } else {
        set out [$inst findITerm Q]
      }
      set net [expr {$out eq "NULL" ? "NULL" : [$out getNet]}]
      incr seen
    }
  }
  lappend lengths $length
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
set balanced [expr {$longest > 0 && ($longest - $shortest) <= 0.02 * $longest}]
item chains [expr {$balanced && $shortest > 0}] "$chain_ports chains of $shortest to $longest flops"

puts "floorplan check: $failures failed"
