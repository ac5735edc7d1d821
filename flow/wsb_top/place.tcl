source flow/common.tcl
source flow/wsb_top/corners.tcl
read_lef $env(SLICE_LEF)
read_slice_view slow
read_db $results/4_scan.odb
read_sdc constraints/$level/func.sdc
source $platform/setRC.tcl

# The lockup latches launch scan_out on the falling edge. It is read in
# shift mode only, where the period is 10 ns.
set_false_path -setup -to [get_ports scan_out*]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* ICG* DHL* DLL*}
set_routing_layers -signal M2-M7

source flow/wsb_top/place_arms.tcl

# edge regions
# The registers at the GPU ports stay in the west strip, each port in its own
# half, and those of each CHI link in its quarter of the east strip.
# The AW and W FIFOs are left free. Held in the strip beside the channel
# mouth they packed it so that the global route overflowed there, and
# their paths are register to register, with a whole period.
# The strips are the core between the die edge and the slices.
set west_edge [$core xMin]
set east_edge [$core xMax]
set strip_west_end [expr {$east_edge}]
set strip_east_start [expr {$west_edge}]
foreach arm $slice_arms {
  set strip_west_end [expr {min($strip_west_end, [$arm xMin])}]
  set strip_east_start [expr {max($strip_east_start, [$arm xMax])}]
}
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
set bottom [$core yMin]
set top [$core yMax]

# The CHI links' regions end level with the slices. Where they reached into
# the end strips, the links' nets ran along the strip and turned at the
# corner, and overflowed the gcells there.
set slices_bottom $top
set slices_top $bottom
foreach arm $slice_arms {
  set slices_bottom [expr {min($slices_bottom, [$arm yMin])}]
  set slices_top [expr {max($slices_top, [$arm yMax])}]
}
set south_quarter [expr {($slices_bottom + $middle) / 2}]
set north_quarter [expr {($middle + $slices_top) / 2}]
set edge_groups [list \
  gpu0_edge [list $west_edge $bottom $strip_west_end $middle] {u_port0.u_b_fifo* u_port0.aw_edge* u_port0.w_edge* u_port0.awready* u_port0.wready*} \
  gpu1_edge [list $west_edge $middle $strip_west_end $top] {u_port1.u_b_fifo* u_port1.aw_edge* u_port1.w_edge* u_port1.awready* u_port1.wready*} \
  chi0_edge [list $strip_east_start $slices_bottom $east_edge $south_quarter] {u_edge0.*} \
  chi1_edge [list $strip_east_start $south_quarter $east_edge $middle] {u_edge1.*} \
  chi3_edge [list $strip_east_start $middle $east_edge $north_quarter] {u_edge3.*} \
  chi2_edge [list $strip_east_start $north_quarter $east_edge $slices_top] {u_edge2.*}]
foreach {name box patterns} $edge_groups {
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region $name]
  set members [get_cells -quiet $patterns]
  if {[llength $members] == 0} {
    error "no instance matches $patterns"
  }
  foreach cell $members {
    $group addInst [sta::sta_to_db_inst $cell]
  }
  puts [format "region %s: %d instances in (%.3f, %.3f) to (%.3f, %.3f)" $name [llength $members] \
    {*}[lmap value $box { microns $value }]]
}

# Repair puts some of the buffers and inverters that it adds on an edge
# register's nets into that register's group, wherever it placed them, and
# legalization then drags them into the region, up to 214 um away. A cell
# other than a register that lies outside its group's region leaves the group.
proc release_strays {block} {
  set released 0
  foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} {
      continue
    }
    set boxes [$region getBoundaries]
    foreach inst [$group getInsts] {
      if {[[$inst getMaster] isSequential]} {
        continue
      }
      lassign [$inst getLocation] x y
      set inside 0
      foreach box $boxes {
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
          set inside 1
          break
        }
      }
      if {!$inside} {
        $group removeInst $inst
        incr released
      }
    }
  }
  puts "cells released from an edge group outside its region: $released"
}

# A cell that global placement left over a slice arm, where there are no
# rows, and that connects only cells of one edge group and ports, such as
# an inverter between a CHI register and its output buffer, is legalized
# to the nearest row outside the exclusive regions, 78 um away on one run.
# It joins that group, so that it is legalized into the region beside its
# nets.
proc join_edge_logic {block} {
  set joined 0
  foreach pass {1 2} {
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$inst getGroup] ne "NULL" || [$master isBlock] || [$master isSequential]
          || [$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        continue
      }
      set target ""
      set alone 1
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
          continue
        }
        foreach other [$net getITerms] {
          set peer [$other getInst]
          if {$peer eq $inst} {
            continue
          }
          set group [$peer getGroup]
          if {$group eq "NULL" || ($target ne "" && $group ne $target)} {
            set alone 0
            break
          }
          set target $group
        }
        if {!$alone} {
          break
        }
      }
      if {$alone && $target ne ""} {
        $target addInst $inst
        incr joined
      }
    }
  }
  puts "cells joined to an edge group by their nets: $joined"
}

# Repair puts new buffers on the straight line of the net it works on, and
# for nets that cross a slice that line runs over an arm, where there are no
# rows. Legalization then takes the nearest row, which is often on the far
# side of a channel, 50 to 100 um from the cell's pins. A cell over an arm
# first moves just off the arm, to whichever of the arm's four sides gives
# its nets the shortest half-perimeter.
proc move_off_arms {block arms} {
  set moved 0
  set core [$block getCoreArea]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$inst isFixed] || [$master isBlock]} {
      continue
    }
    lassign [$inst getLocation] x y
    set width [$master getWidth]
    set height [$master getHeight]
    set cx [expr {$x + $width / 2}]
    set cy [expr {$y + $height / 2}]
    set under ""
    foreach arm $arms {
      if {$cx > [$arm xMin] && $cx < [$arm xMax] && $cy > [$arm yMin] && $cy < [$arm yMax]} {
        set under $arm
        break
      }
    }
    if {$under eq ""} {
      continue
    }
    # the other pins of each net
    set boxes {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
      }
      set box ""
      foreach other [$net getITerms] {
        if {[$other getInst] eq $inst} {
          continue
        }
        lassign [$other getAvgXY] found px py
        if {!$found} {
          lassign [[$other getInst] getLocation] px py
        }
        if {$box eq ""} {
          set box [list $px $py $px $py]
        } else {
          lassign $box bx0 by0 bx1 by1
          set box [list [expr {min($bx0, $px)}] [expr {min($by0, $py)}] [expr {max($bx1, $px)}] [expr {max($by1, $py)}]]
        }
      }
      foreach bterm [$net getBTerms] {
        lassign [$bterm getFirstPinLocation] found px py
        if {!$found} {
          continue
        }
        if {$box eq ""} {
          set box [list $px $py $px $py]
        } else {
          lassign $box bx0 by0 bx1 by1
          set box [list [expr {min($bx0, $px)}] [expr {min($by0, $py)}] [expr {max($bx1, $px)}] [expr {max($by1, $py)}]]
        }
      }
      if {$box ne ""} {
        lappend boxes $box
      }
    }
    set best ""
    foreach candidate [list \
        [list [expr {[$under xMin] - $width}] $y] [list [$under xMax] $y] \
        [list $x [expr {[$under yMin] - $height}]] [list $x [$under yMax]]] {
      lassign $candidate nx ny
      if {$nx < [$core xMin] || $nx + $width > [$core xMax] || $ny < [$core yMin] || $ny + $height > [$core yMax]} {
        continue
      }
      set ncx [expr {$nx + $width / 2}]
      set ncy [expr {$ny + $height / 2}]
      set blocked 0
      foreach arm $arms {
        if {$ncx > [$arm xMin] && $ncx < [$arm xMax] && $ncy > [$arm yMin] && $ncy < [$arm yMax]} {
          set blocked 1
          break
        }
      }
      if {$blocked} {
        continue
      }
      set length 0
      foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        set length [expr {$length + max($bx1, $ncx) - min($bx0, $ncx) + max($by1, $ncy) - min($by0, $ncy)}]
      }
      if {$best eq "" || $length < [lindex $best 0]} {
        set best [list $length $nx $ny]
      }
    }
    if {$best ne ""} {
      $inst setLocation [lindex $best 1] [lindex $best 2]
      incr moved
    }
  }
  puts "cells moved off a slice arm before legalization: $moved"
}

# The edge regions are exclusive in legalization, so a buffer that placement
# or repair put among the edge registers joins that region's group. Else it
# is pushed out past the slice arm beside the strip, often 100 um or more.
proc join_region_cells {block} {
  set joined 0
  foreach group [$block getGroups] {
    set boxes [[$group getRegion] getBoundaries]
    foreach inst [$block getInsts] {
      if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]
          || [[$inst getMaster] getType] in {CORE_WELLTAP ENDCAP}} {
        continue
      }
      lassign [$inst getLocation] x y
      foreach box $boxes {
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
          $group addInst $inst
          incr joined
          break
        }
      }
    }
  }
  puts "instances joined to an edge region: $joined"
}

# placement
# The slices count as cover cells while cells are placed, repaired and
# legalized, so that no step takes their bounding boxes, notch included, as
# occupied. Hard blockages over each L then keep cells and new buffers off
# the arms, which have no rows, and the check after legalization proves that
# nothing landed on one.
set slice_type [$slice_master getType]
$slice_master setType COVER
foreach arm $slice_arms {
  create_blockage -region [list [microns [$arm xMin]] [microns [$arm yMin]] [microns [$arm xMax]] [microns [$arm yMax]]]
}
# notch edges
# Each notch edge carries about three slice pins a micron, all on M5, and
# the global route overflowed along the north edges where the crossbar's
# cells stood right up to the pins. A strip inside every notch edge is kept
# at a low density so that the nets can leave the pins.
set pin_strip 3.24
set pin_strip_density 25
lassign [list [expr {[$core xMax]}] [expr {[$core xMin]}] [expr {[$core yMax]}] [expr {[$core yMin]}]] \
  center_x0 center_x1 center_y0 center_y1
foreach arm $slice_arms {
  if {[$arm xMax] < ([$die xMax] / 2)} {
    set center_x0 [expr {min($center_x0, [$arm xMax])}]
  } else {
    set center_x1 [expr {max($center_x1, [$arm xMin])}]
  }
  if {[$arm yMax] < ([$die yMax] / 2)} {
    set center_y0 [expr {min($center_y0, [$arm yMax])}]
  } else {
    set center_y1 [expr {max($center_y1, [$arm yMin])}]
  }
}
set x0 [microns $center_x0]
set x1 [microns $center_x1]
set y0 [microns $center_y0]
set y1 [microns $center_y1]
puts [format "notch edges: x %.3f to %.3f, y %.3f to %.3f" $x0 $x1 $y0 $y1]
foreach box [list \
    [list $x0 $y0 [expr {$x0 + $pin_strip}] $y1] \
    [list [expr {$x1 - $pin_strip}] $y0 $x1 $y1] \
    [list $x0 $y0 $x1 [expr {$y0 + $pin_strip}]] \
    [list $x0 [expr {$y1 - $pin_strip}] $x1 $y1]] {
  lappend pin_strips [create_blockage -region $box -max_density $pin_strip_density]
}

# The response queues' slot logic stood packed in slice 1's notch beside its
# west edge pins, and detailed routing stopped converging there at about
# 1,500 violations (x 201 to 213 um, y 135 to 157 um). Its cells take a site
# of padding on each side.
set_placement_padding -instances [get_cells u_resp_queue*] -left 1 -right 1

# Placement looks at the global routes and makes room where they crowd.
set place_density 0.60
global_placement -timing_driven -virtual_cts -routability_driven -density $place_density

# The strips hold taps and endcaps, which the legalizer must not find under
# a blockage, so they go once the cells are spread.
foreach strip $pin_strips {
  odb::dbBlockage_destroy $strip
}
estimate_parasitics -placement
set placed_wns [worst_slack -max]
set placed_tns [total_negative_slack -max]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $results/5_place_paths_before.txt

# fanout
# The fence unit's reset stage reached its registers through a chain of 29
# slew buffers (565 ps) on one run, built net by net for slew alone. With a
# fanout bound, design repair builds the wide nets as trees. The bound is the
# flow's, not the sign-off constraints'.
set_max_fanout 24 [current_design]

# port buffers
# Every port gets a buffer of its own, so that no port meets logic directly.
# Buffering passes over an input under case analysis, so the scan enable and
# test mode are freed for the while.
unset_case_analysis [get_ports {scan_en test_mode}]
buffer_ports
set_case_analysis 0 [get_ports {scan_en test_mode}]

# A first layout of the repaired RTL stopped both setup repairs early on one
# end out of reach (a 50-buffer reset chain), and left long wires with x2
# slew buffers on paths that sizing alone would have met.
repair_reachable_ends
repair_design
repair_timing -setup

# Before each legalization, cells that repair left in a strip join its
# group, strays leave theirs, and cells over an arm move off it. Without
# these steps legalization took one top from -46.9 to -685.7 ps, with 244
# cells moved more than 20 um, and the second repair ended at -99.1 ps; with
# them it ends at -29.7 ps.
join_region_cells $block
release_strays $block
join_edge_logic $block
move_off_arms $block $slice_arms
join_region_cells $block
detailed_placement

# A few cells move far in legalization, out of the strips and channels that
# repair put them in, so setup is repaired once more on the legal placement.
estimate_parasitics -placement
repair_timing -setup
release_strays $block
join_edge_logic $block
move_off_arms $block $slice_arms
join_region_cells $block
detailed_placement
check_placement -verbose -report_file_name $results/5_place_check.json
$slice_master setType $slice_type
estimate_parasitics -placement

set placed_stage "timing-driven placement, before repair"
set repaired_stage "after repair_design, repair_timing and legalization"
source flow/wsb_top/place_report.tcl
