# crossings of the east slices
# A net crosses a slice when one of its guides on M6 or M7 lies over the
# slice's L. The CHI nets are those on a slice's chi_ pins.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set chi_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "wsb_slice"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[string match chi_* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      dict set chi_nets [[$iterm getNet] getName] 1
    }
  }
}
set crossing_layers {M6 M7}
set slice_arms {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "wsb_slice"} {
    continue
  }
  set transform [$inst getTransform]
  foreach obstruction [[$inst getMaster] getObstructions] {
    if {[[$obstruction getTechLayer] getName] eq "M1"} {
      set arm [$obstruction getBox]
      $transform apply $arm
      dict lappend slice_arms [$inst getName] $arm
    }
  }
}
set counts {}
foreach net [$block getNets] {
  set name [$net getName]
  set is_chi [dict exists $chi_nets $name]
  set crossed {}
  foreach guide [$net getGuides] {
    if {[[$guide getLayer] getName] ni $crossing_layers} {
      continue
    }
    set box [$guide getBox]
    dict for {slice arms} $slice_arms {
      foreach arm $arms {
        if {[$box xMin] < [$arm xMax] && [$box xMax] > [$arm xMin] && [$box yMin] < [$arm yMax] && [$box yMax] > [$arm yMin]} {
          dict set crossed $slice 1
        }
      }
    }
  }
  foreach slice [dict keys $crossed] {
    dict incr counts $slice,all
    if {$is_chi} {
      dict incr counts $slice,chi
    }
  }
}

# usage of M6 and M7 per bin
# The die is cut into square bins of one M6 strap pitch. Demand is the
# number of nets whose guides on the layer enter a bin, which is about one
# track each, and capacity the bin's tracks across the layer less those under
# supply straps. Guides are wider than the route they stand for, so the
# figures are upper bounds. Bins above the threshold go into a marker report
# for the picture.
set bin_size [expr {round(10.8 * $dbu)}]
set die [$block getDieArea]
set columns [expr {int(ceil(double([$die dx]) / $bin_size))}]
set rows [expr {int(ceil(double([$die dy]) / $bin_size))}]
set grid_x {}
for {set i 0} {$i <= $columns} {incr i} {
  lappend grid_x [expr {min($i * $bin_size, [$die xMax])}]
}
set grid_y {}
for {set j 0} {$j <= $rows} {incr j} {
  lappend grid_y [expr {min($j * $bin_size, [$die yMax])}]
}
proc cell_span {low high} {
  global bin_size
  list [expr {$low / $bin_size}] [expr {($high - 1) / $bin_size}]
}

array set demand {}
foreach net [$block getNets] {
  array unset entered
  foreach guide [$net getGuides] {
    set layer [[$guide getLayer] getName]
    if {$layer ni $crossing_layers} {
      continue
    }
    set box [$guide getBox]
    lassign [cell_span [$box xMin] [$box xMax]] i0 i1
    lassign [cell_span [$box yMin] [$box yMax]] j0 j1
    for {set i $i0} {$i <= $i1} {incr i} {
      for {set j $j0} {$j <= $j1} {incr j} {
        set entered($layer,$i,$j) 1
      }
    }
  }
  foreach key [array names entered] {
    if {[info exists demand($key)]} {
      incr demand($key)
    } else {
      set demand($key) 1
    }
  }
}

array set blocked {}
foreach layer $crossing_layers {
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set pitch($layer) [$tech_layer getPitch]
  set horizontal($layer) [expr {[$tech_layer getDirection] eq "HORIZONTAL"}]
}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      set tech_layer [$wire getTechLayer]
      if {$tech_layer eq "NULL" || [$tech_layer getName] ni $crossing_layers} {
        continue
      }
      set layer [$tech_layer getName]
      set width [expr {$horizontal($layer) ? [$wire getDY] : [$wire getDX]}]
      set along [expr {$horizontal($layer) ? [$wire getDX] : [$wire getDY]}]
      if {$along <= $width} {
        continue
      }
      set tracks [expr {int(ceil(double($width + $pitch($layer)) / $pitch($layer)))}]
      lassign [cell_span [$wire xMin] [$wire xMax]] i0 i1
      lassign [cell_span [$wire yMin] [$wire yMax]] j0 j1
      for {set i $i0} {$i <= $i1} {incr i} {
        for {set j $j0} {$j <= $j1} {incr j} {
          if {[info exists blocked($layer,$i,$j)]} {
            incr blocked($layer,$i,$j) $tracks
          } else {
            set blocked($layer,$i,$j) $tracks
          }
        }
      }
    }
  }
}

proc usage {layer i j} {
  global demand blocked grid_x grid_y pitch horizontal
  if {![info exists demand($layer,$i,$j)]} {
    return 0.0
  }
  if {$horizontal($layer)} {
    set span [expr {[lindex $grid_y [expr {$j + 1}]] - [lindex $grid_y $j]}]
  } else {
    set span [expr {[lindex $grid_x [expr {$i + 1}]] - [lindex $grid_x $i]}]
  }
  set capacity [expr {$span / $pitch($layer)}]
  if {[info exists blocked($layer,$i,$j)]} {
    set capacity [expr {$capacity - $blocked($layer,$i,$j)}]
  }
  if {$capacity <= 0} {
    return 9.99
  }
  expr {double($demand($layer,$i,$j)) / $capacity}
}

# congestion over each slice, and the bins for the picture
set threshold 0.9
set bins [open $results/${crossing_report}_bins.csv w]
puts $bins "x0,y0,x1,y1,slice,M6,M7"
set over_threshold 0
array set slice_figures {}
for {set i 0} {$i < $columns} {incr i} {
  set x0 [lindex $grid_x $i]
  set x1 [lindex $grid_x [expr {$i + 1}]]
  set cx [expr {($x0 + $x1) / 2}]
  for {set j 0} {$j < $rows} {incr j} {
    set y0 [lindex $grid_y $j]
    set y1 [lindex $grid_y [expr {$j + 1}]]
    set cy [expr {($y0 + $y1) / 2}]
    set owner ""
    dict for {slice arms} $slice_arms {
      foreach arm $arms {
        if {$cx > [$arm xMin] && $cx < [$arm xMax] && $cy > [$arm yMin] && $cy < [$arm yMax]} {
          set owner $slice
          break
        }
      }
    }
    set values {}
    foreach layer $crossing_layers {
      set value [usage $layer $i $j]
      lappend values [format %.3f $value]
      if {$owner ne ""} {
        lappend slice_figures($owner,$layer) $value
      }
      if {$value >= $threshold} {
        incr over_threshold
      }
    }
    puts $bins [join [list [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] \
      [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] $owner {*}$values] ,]
  }
}
close $bins

set report [open $results/$crossing_report.txt w]
puts $report [format "bins             %d x %d of %.1f um, usage threshold %.0f%%" $columns $rows [expr {$bin_size / double($dbu)}] [expr {100 * $threshold}]]
puts $report [format "%-10s %6s %6s %8s %8s %8s %8s %8s %8s" slice nets CHI "M6 mean" "M6 max" "M6 over" "M7 mean" "M7 max" "M7 over"]
foreach slice [lsort [dict keys $slice_arms]] {
  set line [format "%-10s %6d %6d" $slice \
    [expr {[dict exists $counts $slice,all] ? [dict get $counts $slice,all] : 0}] \
    [expr {[dict exists $counts $slice,chi] ? [dict get $counts $slice,chi] : 0}]]
  foreach layer $crossing_layers {
    set values $slice_figures($slice,$layer)
    set over [llength [lmap value $values { expr {$value >= $threshold ? 1 : [continue]} }]]
    append line [format " %7.1f%% %7.1f%% %8d" \
      [expr {100 * [tcl::mathop::+ {*}$values] / [llength $values]}] [expr {100 * [tcl::mathfunc::max {*}$values]}] $over]
  }
  puts $report $line
}
puts $report "bins at or over the threshold in the die: $over_threshold"
# The router writes its congestion report only when edges overflow.
if {[file exists $congestion_file]} {
  set handle [open $congestion_file]
  set overflow [regexp -all {violation type} [read $handle]]
  close $handle
  puts $report "global route overflow: $overflow gcell edges in the congestion report"
} else {
  puts $report "global route overflow: none"
}
close $report
set handle [open $results/$crossing_report.txt]
puts [read $handle]
close $handle
