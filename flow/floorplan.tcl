source flow/common.tcl
source flow/$level/floorplan.tcl
source flow/$level/pdn.tcl

read_verilog $results/1_synth.v
link_design $level
read_sdc constraints/$level/func.sdc
source $platform/setRC.tcl

# outline
proc snap_up {value step} {
  expr {ceil($value / $step - 1e-6) * $step}
}
proc snap_near {value step} {
  expr {round($value / $step) * $step}
}

set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / 1e6}]
  }
}
set routed_area [expr {($synth_area + $scan_area) * $routed_growth + $tap_area + $macro_area}]
set core_target [expr {$routed_area / $target_utilization}]

# The core is the L inset by the margin, and an L has the perimeter of its
# bounding box. The side grows a step at a time from a first guess until
# the core, with its notch snapped to the step, holds the target.
set m $core_margin
set box_share [expr {1.0 - $notch_width_share * $notch_height_share}]
set side [snap_up [expr {sqrt($core_target / $box_share)}] $outline_step]
set side [expr {$side - 4 * $outline_step}]
while 1 {
  set notch_width [snap_near [expr {$notch_width_share * $side}] $outline_step]
  set notch_height [snap_near [expr {$notch_height_share * $side}] $outline_step]
  set l_area [expr {$side * $side - $notch_width * $notch_height}]
  set core_area [expr {$l_area - 4 * $m * $side + 4 * $m * $m}]
  if {$core_area >= $core_target} {
    break
  }
  set side [expr {$side + $outline_step}]
}
set width $side
set height $side
set notch_x [expr {$width - $notch_width}]
set notch_y [expr {$height - $notch_height}]
puts [format "outline: %.2f x %.2f um, notch corner at (%.2f, %.2f), core %.0f um2 for %.0f um2 of cells, taps and macros (%.1f %%)" \
  $width $height $notch_x $notch_y $core_area $routed_area [expr {100 * $routed_area / $core_area}]]

# The die is the L itself, a polygon, so the rows, the taps and the placer
# keep out of the notch without blockages.
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $width 0 $width $notch_y $notch_x $notch_y $notch_x $height 0 $height] \
  -core_area [list $m $m [expr {$width - $m}] $m [expr {$width - $m}] [expr {$notch_y - $m}] \
    [expr {$notch_x - $m}] [expr {$notch_y - $m}] [expr {$notch_x - $m}] [expr {$height - $m}] $m [expr {$height - $m}]]
source $platform/openRoad/make_tracks.tcl

# macros
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  lmap pair [lsort -index 0 $found] { lindex $pair 1 }
}
proc put_macro {inst x y orient} {
  global dbu
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  puts [format "macro %s at (%.3f, %.3f) %s" [$inst getName] $x $y $orient]
}
proc macro_width {inst} {
  global dbu
  expr {[[$inst getMaster] getWidth] / double($dbu)}
}

# Data banks stand in pairs along the south edge, the left one mirrored so
# that both pin edges face the channel between them. The byte-valid bank
# follows with its pins towards the last pair.
set banks [macros_of $data_bank_master]
set valid [macros_of $valid_bank_master]
if {[llength $banks] != 4 || [llength $valid] != 1} {
  error "expected four $data_bank_master and one $valid_bank_master, found [llength $banks] and [llength $valid]"
}
set x [expr {2 * $core_margin}]
set y [expr {2 * $core_margin}]
foreach {left right} $banks {
  put_macro $left $x $y MY
  set x [expr {$x + [macro_width $left] + $bank_channel}]
  put_macro $right $x $y R0
  set x [expr {$x + [macro_width $right] + $bank_gap}]
}
set x [expr {$x + $bank_channel / 2}]
put_macro [lindex $valid 0] [snap_up $x $macro_step] $y R0

# channel mouths
# Wires from the channels between the banks turn at the banks' corners,
# where the gcells were over capacity. Soft blockages over both ends of each
# channel, and over the ends of the row, keep the global placer out and
# leave room for those turns. They are soft because taps and endcaps stand
# in them.
set row [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} [concat $banks $valid]]
set mouths {}
set previous ""
foreach inst $row {
  set box [$inst getBBox]
  set left [expr {[$box xMin] / double($dbu)}]
  if {$previous eq ""} {
    lappend mouths [list $left $left [expr {[$box yMax] / double($dbu)}] 0]
  } else {
    set right [expr {[[$previous getBBox] xMax] / double($dbu)}]
    set top [expr {max([[$previous getBBox] yMax], [$box yMax]) / double($dbu)}]
    lappend mouths [list $right $left $top [expr {[$box yMin] / double($dbu)}]]
  }
  set previous $inst
}
set right [expr {[[$previous getBBox] xMax] / double($dbu)}]
lappend mouths [list $right $right [expr {[[$previous getBBox] yMax] / double($dbu)}] 0]
foreach mouth $mouths {
  lassign $mouth from to top bottom
  set x0 [expr {max($from - $mouth_overhang, $core_margin)}]
  set x1 [expr {min($to + $mouth_overhang, $width - $core_margin)}]
  set regions [list [list $x0 [expr {$top - ($bottom > 0 ? $mouth_depth : 0)}] $x1 [expr {$top + $mouth_depth}]]]
  if {$bottom > 0} {
    lappend regions [list $x0 $core_margin $x1 [expr {$bottom + $mouth_depth}]]
  }
  foreach region $regions {
    create_blockage -region $region -soft
    puts [format "mouth blockage from (%.2f, %.2f) to (%.2f, %.2f)" {*}$region]
  }
}

# The crossbar buses turn round the notch corner, where the pins of dense
# register cells left too few tracks, so soft blockages keep the global
# placer back from it on both sides.
foreach region [list \
    [list [expr {$notch_x - $corner_keepout}] [expr {$notch_y - $corner_keepout}] [expr {$notch_x + $corner_keepout}] $notch_y] \
    [list [expr {$notch_x - $corner_keepout}] $notch_y $notch_x [expr {$notch_y + $corner_keepout}]]] {
  create_blockage -region $region -soft
  puts [format "corner blockage from (%.2f, %.2f) to (%.2f, %.2f)" {*}$region]
}

# Tag SRAMs stand against the notch's vertical edge, pins facing west into the
# north arm, spread evenly so that the gaps between them let the notch pins
# beside them through on M4, which the SRAMs block.
set tags [macros_of $tag_master]
if {[llength $tags] != 4} {
  error "expected four $tag_master, found [llength $tags]"
}
set tag_height [expr {[[[lindex $tags 0] getMaster] getHeight] / double($dbu)}]
set tag_span [expr {$height - $notch_y - 4 * $core_margin}]
set tag_pitch [expr {floor(($tag_span - $tag_height) / 3 / $outline_step) * $outline_step}]
set x [expr {floor(($notch_x - 2 * $core_margin - [macro_width [lindex $tags 0]]) / $macro_step) * $macro_step}]

# With one strap pair over it, a tag SRAM dropped 0.95 % at its supply pins
# against the slice's 0.4 %. It moves west until two pairs cross it, one at
# each end of its M4 supply pins. The grid stage checks that they do.
if {[info exists tag_strap_pairs]} {
  set tag_width [macro_width [lindex $tags 0]]
  set pair_width [expr {2 * $strap_width + $strap_spacing}]
  set first [expr {floor(($x + $tag_width - $pair_width - $strap_origin) / $strap_pitch) - ($tag_strap_pairs - 1)}]
  set first_x [expr {$strap_origin + $first * $strap_pitch}]
  set x [expr {floor($first_x / $macro_step) * $macro_step}]
  if {$x + $tag_width < $first_x + ($tag_strap_pairs - 1) * $strap_pitch + $pair_width} {
    error "no tag SRAM place on the $macro_step um step has $tag_strap_pairs strap pairs over it"
  }
}
set y [expr {$notch_y + 2 * $core_margin}]
set tag_rows {}
foreach tag $tags {
  put_macro $tag $x $y R0
  lappend tag_rows [list [expr {$y - $macro_halo}] [expr {$y + $tag_height + $macro_halo}]]
  set y [expr {$y + $tag_pitch}]
}

# pins
# The crossbar and fence ports run down the notch's vertical edge, beside the
# gaps between the tag SRAMs only, and on along the notch's horizontal edge, in
# order, so each bus stays together. The link ports take the east edge below
# the notch, and the clock enters at the notch corner.
set notch_ports {}
foreach pattern $notch_pins {
  foreach port [lsort -dictionary [lmap port [get_ports $pattern] { get_name $port }]] {
    if {$port ni $notch_ports} {
      lappend notch_ports $port
    }
  }
}

# free stretches of the vertical edge, from the top down, then the horizontal edge
set stretches {}
set top [expr {$height - $core_margin}]
foreach row [lreverse $tag_rows] {
  lassign $row low high
  if {$top > $high} {
    lappend stretches [list M4 $top $high]
  }
  set top $low
}
set bottom [expr {$notch_y + 2 * $core_margin}]
if {$top > $bottom} {
  lappend stretches [list M4 $top $bottom]
}
lappend stretches [list M5 [expr {$notch_x + $corner_clearance}] [expr {$width - $core_margin}]]
foreach stretch $stretches {
  puts [format "notch pins: %s from %.2f to %.2f um" {*}$stretch]
}

foreach layer {M4 M5} {
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set tracks($layer,x) [$grid getGridX]
  set tracks($layer,y) [$grid getGridY]
}
proc on_track {layer axis microns} {
  global tracks dbu
  set index [lsearch -integer -sorted -bisect $tracks($layer,$axis) [expr {round($microns * $dbu)}]]
  expr {[lindex $tracks($layer,$axis) [expr {max($index, 0)}]] / double($dbu)}
}

# The M5 straps reach the die edge as the block's supply pins. A notch pin
# keeps the wide-metal spacing from them, so the tracks beside each pair of
# straps take no pin.
set strap_clearance [expr {$wide_spacing + $pin_width / 2}]
proc beside_strap {x} {
  global core_margin strap_offset strap_pitch strap_width strap_spacing strap_clearance
  set low [expr {$core_margin + $strap_offset - $strap_width / 2 - $strap_clearance}]
  set high [expr {$low + 2 * $strap_width + $strap_spacing + 2 * $strap_clearance}]
  set into [expr {fmod($x - $low, $strap_pitch)}]
  if {$into < 0} {
    set into [expr {$into + $strap_pitch}]
  }
  expr {$into < $high - $low}
}

# Every other track of each stretch is a place for a pin, in the order of the
# stretches, and the ports are spread evenly over these places.
set places {}
foreach stretch $stretches {
  lassign $stretch layer from to
  set axis [expr {$layer eq "M4" ? "y" : "x"}]
  set low [expr {round(min($from, $to) * $dbu)}]
  set high [expr {round(max($from, $to) * $dbu)}]
  set found {}
  set index 0
  foreach track $tracks($layer,$axis) {
    set microns [expr {$track / double($dbu)}]
    if {$index % 2 == 0 && $track >= $low && $track <= $high && !($layer eq "M5" && [beside_strap $microns])} {
      lappend found [list $layer $microns]
    }
    incr index
  }
  if {$from > $to} {
    set found [lreverse $found]
  }
  lappend places {*}$found
}
set port_count [llength $notch_ports]
set place_count [llength $places]
if {$place_count < $port_count} {
  error "$port_count notch ports for $place_count places along the notch edges"
}
puts [format "notch pins: %d ports on %d places, one in %.2f" $port_count $place_count [expr {double($place_count) / $port_count}]]

set inset [expr {$pin_length / 2}]
for {set i 0} {$i < $port_count} {incr i} {
  lassign [lindex $places [expr {int(($i + 0.5) * $place_count / $port_count)}]] layer along
  set port [lindex $notch_ports $i]
  if {$layer eq "M4"} {
    place_pin -pin_name $port -layer M4 -pin_size [list $pin_length $pin_width] -location [list [expr {$notch_x - $inset}] $along]
  } else {
    place_pin -pin_name $port -layer M5 -pin_size [list $pin_width $pin_length] -location [list $along [expr {$notch_y - $inset}]]
  }
}
set y [on_track M4 y [expr {$notch_y + 0.5 * $core_margin}]]
place_pin -pin_name $clock_pin -layer M4 -pin_size [list $pin_length $pin_width] -location [list [expr {$notch_x - $inset}] $y]

set_io_pin_constraint -pin_names [get_ports $link_pins] -region right:$core_margin-[expr {$notch_y - $core_margin}]
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance $core_margin

# taps and endcaps
tapcell -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -distance $tap_distance -halo_width_x $macro_halo -halo_width_y $macro_halo

# mirror check
# A mirrored copy keeps every row, site and M4/M5 track only if the outline
# and the notch corner are whole numbers of those pitches and every pin lies
# on a track of its layer.
proc off_grid {value pitch} {
  set steps [expr {$value / $pitch}]
  expr {abs($steps - round($steps)) > 1e-6}
}
set faults {}
foreach {name value pitches} [list width $width $x_pitches notch_x $notch_x $x_pitches \
    height $height $y_pitches notch_y $notch_y $y_pitches] {
  foreach pitch $pitches {
    if {[off_grid $value $pitch]} {
      lappend faults "$name $value is no multiple of $pitch"
    }
  }
}
foreach layer {M4 M5} {
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set tracks($layer,x) [$grid getGridX]
  set tracks($layer,y) [$grid getGridY]
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer eq "M4"} {
        set along [expr {([$box yMin] + [$box yMax]) / 2}]
        set axis y
      } else {
        set along [expr {([$box xMin] + [$box xMax]) / 2}]
        set axis x
      }
      if {[lsearch -exact -integer -sorted $tracks($layer,$axis) $along] < 0} {
        lappend faults "pin [$bterm getName] is off the $layer tracks"
      }
    }
  }
}
if {[llength $faults]} {
  error "the slice would leave the top's grid when mirrored:\n[join [lrange $faults 0 19] \n]"
}
puts "mirror check: outline, notch corner and [llength [$block getBTerms]] pins on the row, site and track grids"

save_stage 2_floorplan
