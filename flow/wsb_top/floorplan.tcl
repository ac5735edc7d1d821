source flow/common.tcl
read_lef $env(SLICE_LEF)
read_verilog $results/1_synth.v
link_design $level
read_sdc constraints/$level/func.sdc
source $platform/setRC.tcl

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc microns {value} {
  global dbu
  expr {$value / double($dbu)}
}
proc snap_down {value step} {
  expr {floor($value / $step + 1e-6) * $step}
}

# slice outline
# The abstract gives the bounding box as its size and closes only the L on
# M1 to M5, so the notch is read back from the M1 obstructions: the box that
# reaches the north edge ends at the notch's west edge, and the one that
# reaches the east edge ends at its south edge.
set slice_master [[ord::get_db] findMaster wsb_slice]
set slice_width [microns [$slice_master getWidth]]
set slice_height [microns [$slice_master getHeight]]
set notch_x 0.0
set notch_y 0.0
foreach box [$slice_master getObstructions] {
  if {[[$box getTechLayer] getName] ne "M1"} {
    continue
  }
  if {[$box yMax] == [$slice_master getHeight]} {
    set notch_x [expr {max($notch_x, [microns [$box xMax]])}]
  }
  if {[$box xMax] == [$slice_master getWidth]} {
    set notch_y [expr {max($notch_y, [microns [$box yMax]])}]
  }
}
if {$notch_x == 0.0 || $notch_y == 0.0 || $notch_x >= $slice_width || $notch_y >= $slice_height} {
  error "the slice abstract shows no notch (notch corner at $notch_x, $notch_y)"
}
set notch_width [expr {$slice_width - $notch_x}]
set notch_height [expr {$slice_height - $notch_y}]

# outline
# Strips and channels are whole numbers of sites and rows. Each channel is
# 0.024 um past a multiple of the 0.048 um M4 and M5 pitch, which puts the
# mirrored copies' pins on the same tracks as the unmirrored ones.
set side_strip 11.664
set end_strip 10.80
set channel 11.88
set core_margin 1.08
set die_width [expr {2 * $side_strip + 2 * $slice_width + $channel}]
set die_height [expr {2 * $end_strip + 2 * $slice_height + $channel}]
set m $core_margin
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $m $m [expr {$die_width - $m}] [expr {$die_height - $m}]]
source $platform/openRoad/make_tracks.tcl

# slices
# Each notch faces the die center: R0 south-west, MY south-east, MX
# north-west and R180 north-east.
set west_x $side_strip
set east_x [expr {$side_strip + $slice_width + $channel}]
set south_y $end_strip
set north_y [expr {$end_strip + $slice_height + $channel}]
set slice_places [list \
  u_slice0 $west_x $south_y R0 \
  u_slice1 $east_x $south_y MY \
  u_slice2 $west_x $north_y MX \
  u_slice3 $east_x $north_y R180]
foreach {name x y orient} $slice_places {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "slice %s %s at (%.3f, %.3f) to (%.3f, %.3f)" $name $orient \
    [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# The center region is the four notches and the channels between them.
set center_x0 [expr {$west_x + $notch_x}]
set center_x1 [expr {$east_x + $notch_width}]
set center_y0 [expr {$south_y + $notch_y}]
set center_y1 [expr {$north_y + $notch_height}]
puts [format "die %.3f x %.3f um, center region (%.3f, %.3f) to (%.3f, %.3f)" \
  $die_width $die_height $center_x0 $center_y0 $center_x1 $center_y1]

# track check
# Every slice signal pin that lies on a track in the slice's own drawing must
# lie on a top track of its layer in all four orientations, or the router
# reaches it off grid. Both drawings take their tracks from the same origin
# and pitches, so the top's track list also serves for the slice's own frame.
set off_track 0
set off_in_slice 0
set track_lists {}
foreach {name x y orient} $slice_places {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set shape [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    set layer [$shape getTechLayer]
    set layer_name [$layer getName]
    set box [$iterm getBBox]
    if {[$layer getDirection] eq "HORIZONTAL"} {
      set key $layer_name/y
      set center [expr {([$box yMin] + [$box yMax]) / 2}]
      set own_center [expr {([$shape yMin] + [$shape yMax]) / 2}]
    } else {
      set key $layer_name/x
      set center [expr {([$box xMin] + [$box xMax]) / 2}]
      set own_center [expr {([$shape xMin] + [$shape xMax]) / 2}]
    }
    if {![dict exists $track_lists $key]} {
      set grid [$block findTrackGrid $layer]
      dict set track_lists $key [expr {[string match */y $key] ? [$grid getGridY] : [$grid getGridX]}]
    }
    set tracks [dict get $track_lists $key]
    if {[lsearch -exact -integer -sorted $tracks $own_center] < 0} {
      incr off_in_slice
      continue
    }
    if {[lsearch -exact -integer -sorted $tracks $center] < 0} {
      incr off_track
      if {$off_track <= 10} {
        puts "off track: $name/[$mterm getName] on $layer_name at [microns $center]"
      }
    }
  }
}
if {$off_in_slice > 0} {
  puts "warning: $off_in_slice slice pin shapes (all four copies) are off the tracks in the slice itself"
}
if {$off_track > 0} {
  error "$off_track slice pin shapes lie off the top tracks"
}
puts "slice pins: every pin on a track of the slice lies on a top track"

# slice L
# Each slice's L is read from its OVERLAP obstructions and placed as the
# instance is. Rows, blockages and the checks below work on these arms.
set slice_arms {}
foreach {name x y orient} $slice_places {
  set inst [$block findInst $name]
  set transform [$inst getTransform]
  foreach box [[$inst getMaster] getObstructions] {
    if {[[$box getTechLayer] getName] eq "OVERLAP"} {
      set arm [$box getBox]
      $transform apply $arm
      lappend slice_arms $arm
    }
  }
}
if {[llength $slice_arms] != 8} {
  error "expected two OVERLAP rectangles for each slice, found [llength $slice_arms]"
}

# center macros
# The three SRAMs stand at the west edge of the center region, next to the
# GPU side of the logic. The stream table straddles the horizontal channel,
# port 0's response queue sits below it in the south-west notch and port 1's
# above it in the north-west notch. All are mirrored so that their pins face
# east into the region rather than the slice arm beside them.
set macro_halo 1.08
proc snap_up {value step} {
  expr {ceil($value / $step - 1e-6) * $step}
}
proc place_center_macro {name x y} {
  global dbu block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  $inst setOrient MY
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  puts [format "macro %s at (%.3f, %.3f) MY" $name $x $y]
}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getName] ne "wsb_slice"} {
    dict lappend macros [$master getName] [$inst getName]
  }
}
set table [dict get $macros fakeram7_256x32]
set queues [lsort [dict get $macros fakeram7_64x28]]
if {[llength $table] != 1 || [llength $queues] != 2} {
  error "expected one fakeram7_256x32 and two fakeram7_64x28, found $macros"
}
set table_master [[ord::get_db] findMaster fakeram7_256x32]
set queue_master [[ord::get_db] findMaster fakeram7_64x28]
set table_height [microns [$table_master getHeight]]
set queue_height [microns [$queue_master getHeight]]
set macro_x [snap_up [expr {$center_x0 + $macro_halo}] 0.054]
set middle_y [expr {$south_y + $slice_height + $channel / 2}]
set table_y [snap_down [expr {$middle_y - $table_height / 2}] 0.27]
set queue_gap 4.32
place_center_macro [lindex $table 0] $macro_x $table_y
place_center_macro [lindex $queues 0] $macro_x [expr {$table_y - $queue_gap - $queue_height}]
place_center_macro [lindex $queues 1] $macro_x [expr {$table_y + $table_height + $queue_gap}]

# pins
# Clock and resets enter at the foot of the vertical channel. GPU ports take
# the west edge, port 0 in the south half, and the CHI links the east edge,
# the south slices' links in the south half. Control, test and scan take the
# rest of the south edge.
set pin_length 0.084
set pin_width 0.024
set channel_middle [expr {$west_x + $slice_width + $channel / 2}]
set pin_x [expr {[snap_down $channel_middle 0.048] + 0.012 - 0.048}]
foreach port {core_rst_n core_clk cfg_rst_n} {
  place_pin -pin_name $port -layer M5 -pin_size [list $pin_width $pin_length] \
    -location [list $pin_x [expr {$pin_length / 2}]]
  set pin_x [expr {$pin_x + 0.048}]
}
set middle [expr {$die_height / 2}]
set low $core_margin
set high [expr {$die_height - $core_margin}]
set_io_pin_constraint -pin_names [get_ports gpu0_*] -region left:$low-$middle
set_io_pin_constraint -pin_names [get_ports gpu1_*] -region left:$middle-$high
# Each CHI link has a quarter of the east edge beside the slices, the outer
# links nearest the die's corners, since the two links of a half packed into
# its corner and overflowed the route there.
set chi_low [expr {$south_y + $core_margin}]
set chi_high [expr {$north_y + $slice_height - $core_margin}]
set south_quarter [expr {($chi_low + $middle) / 2}]
set north_quarter [expr {($middle + $chi_high) / 2}]
set_io_pin_constraint -pin_names [get_ports chi0_*] -region right:$chi_low-$south_quarter
set_io_pin_constraint -pin_names [get_ports chi1_*] -region right:$south_quarter-$middle
set_io_pin_constraint -pin_names [get_ports chi3_*] -region right:$middle-$north_quarter
set_io_pin_constraint -pin_names [get_ports chi2_*] -region right:$north_quarter-$chi_high
set_io_pin_constraint -pin_names [get_ports {s_axil_* tck tms tdi tdo trst_n scan_* test_mode}] -region bottom:*
# The CHI links' pins bunched at the die's corners, beside the end strips,
# and overflowed the edge gcells there. They keep three tracks apart and
# stay beside the slices.
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance $end_strip -min_distance 3 -min_distance_in_tracks

# rows
# The rows of the floorplan are replaced by rows over the core less each
# slice's L and each SRAM, both with a halo, so the notches hold rows and the
# arms none. Each row keeps the orientation of the full row at its height.
set keepouts {}
set halo [expr {round($macro_halo * $dbu)}]
foreach arm $slice_arms {
  lappend keepouts [list [expr {[$arm xMin] - $halo}] [expr {[$arm yMin] - $halo}] \
    [expr {[$arm xMax] + $halo}] [expr {[$arm yMax] + $halo}]]
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getName] ne "wsb_slice"} {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set full_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend full_rows [list [$box xMin] [$box yMin] [$box xMax] [$row getOrient]]
  odb::dbRow_destroy $row
}
set row_count 0
foreach full_row $full_rows {
  lassign $full_row row_x0 row_y row_x1 orient
  set spans [list [list $row_x0 $row_x1]]
  foreach keepout $keepouts {
    lassign $keepout kx0 ky0 kx1 ky1
    if {$row_y + $row_height <= $ky0 || $row_y >= $ky1} {
      continue
    }
    set cut {}
    foreach span $spans {
      lassign $span sx0 sx1
      if {$kx1 <= $sx0 || $kx0 >= $sx1} {
        lappend cut $span
        continue
      }
      if {$kx0 > $sx0} {
        lappend cut [list $sx0 [expr {$row_x0 + ($kx0 - $row_x0) / $site_width * $site_width}]]
      }
      if {$kx1 < $sx1} {
        lappend cut [list [expr {$row_x0 + ($kx1 - $row_x0 + $site_width - 1) / $site_width * $site_width}] $sx1]
      }
    }
    set spans $cut
  }
  foreach span $spans {
    lassign $span sx0 sx1
    set sites [expr {($sx1 - $sx0) / $site_width}]
    if {$sites < 10} {
      continue
    }
    odb::dbRow_create $block row_[incr row_count] $site $sx0 $row_y $orient HORIZONTAL $sites $site_width
  }
}
puts "rows: $row_count"

# taps and endcaps
# The tap placer cuts rows around every block's bounding box, which would
# take the notch rows away again, so the slices count as cover cells while
# it runs and the rows above stand as they are.
set slice_master [[ord::get_db] findMaster wsb_slice]
set slice_type [$slice_master getType]
$slice_master setType COVER
set tap_distance 25
tapcell -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -distance $tap_distance -halo_width_x $macro_halo -halo_width_y $macro_halo
$slice_master setType $slice_type

save_stage 2_floorplan
