# stronger clock leaves
# A leaf buffer whose register clock pins see more slew than the limit in a
# given scene takes a buffer of its flavour with at least twice its drive.
# The sign-off clock check holds register clock pins to 60 ps at the typical
# corner. On the long leaves of the top the clock wires' RC keeps the typical
# slew close to the slow one, so the typical corner is judged in a scene of
# its own.

# Greatest rising or falling slew at a pin in one scene.
proc pin_scene_slew {pin scene} {
  set text [captured [list report_slews -scenes $scene $pin]]
  set worst ""
  foreach {all low high} [regexp -all -inline {([0-9.]+):([0-9.]+)} $text] {
    if {$worst eq "" || $high > $worst} {
      set worst $high
    }
  }
  if {$worst eq ""} {
    error "no slew of [get_full_name $pin] in scene $scene: $text"
  }
  return $worst
}

# Greatest register clock-pin slew in one scene. Pins whose slew over all
# scenes is below the floor are not looked at one by one.
proc clock_pin_slew_max {scene {floor 0}} {
  set worst 0
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $floor || $slew <= $worst} {
      continue
    }
    set worst [expr {max($worst, [pin_scene_slew $pin $scene])}]
  }
  return $worst
}

proc stronger_buffer {master_name steps} {
  if {![regexp {^BUFx([0-9]+)(f?)(_ASAP7_75t_[A-Z]+)$} $master_name -> size strong flavor]} {
    return ""
  }
  foreach step $steps {
    if {[string trimright $step f] >= 2 * $size} {
      return BUFx$step$flavor
    }
  }
  return ""
}

# Returns the resized leaf buffers.
proc strengthen_clock_leaves {limit scene} {
  set steps {2 3 4 5 6f 8 10 12 16f 24}
  set db [ord::get_db]
  set resized {}
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $limit} {
      continue
    }
    set drivers {}
    foreach driver [get_pins -of_objects [get_nets -of_objects $pin]] {
      if {[get_property $driver direction] eq "output"} {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
        if {[lsearch -exact $resized [$inst getName]] < 0} {
          lappend drivers $inst
        }
      }
    }
    if {[llength $drivers] == 0} {
      continue
    }
    set slew [pin_scene_slew $pin $scene]
    if {$slew <= $limit} {
      continue
    }
    foreach inst $drivers {
      set stronger [stronger_buffer [[$inst getMaster] getName] $steps]
      if {$stronger eq ""} {
        puts [format "clock leaf %s (%s) has no stronger buffer, %.1f ps (%s) at %s" [$inst getName] \
          [[$inst getMaster] getName] $slew $scene [get_full_name $pin]]
        continue
      }
      set master [$db findMaster $stronger]
      if {$master eq "NULL"} {
        continue
      }
      $inst swapMaster $master
      lappend resized [$inst getName]
      puts [format "clock leaf %s to %s, %.1f ps (%s) at %s" [$inst getName] [$master getName] $slew $scene \
        [get_full_name $pin]]
    }
  }
  return $resized
}

# split clock leaves
# A leaf buffer that is already the strongest and still sees more slew than
# the limit in the scene drives sinks in two groups apart. On the top of
# e5cf3c1 one BUFx24 leaf drove 26 registers beside it and 18 about 19 um
# to the west, which read up to 61.3 ps at the typical corner. The sinks are
# cut in two at the widest gap along the longer side of their bounding box,
# and the group whose middle lies farther from the buffer moves to a copy of
# the buffer, placed at that middle and fed from the same net. Returns the
# new buffers, and keeps the buffer that each was copied from in
# ::split_leaf_source. Each must be legalized, and its nets and those of its
# source routed again.
proc split_clock_leaves {limit scene} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set added {}
  set done {}
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $limit} {
      continue
    }
    set leaf ""
    foreach driver [get_pins -of_objects [get_nets -of_objects $pin]] {
      if {[get_property $driver direction] eq "output"} {
        set leaf [sta::sta_to_db_inst [get_cells -of_objects $driver]]
      }
    }
    if {$leaf eq "" || [lsearch -exact $done [$leaf getName]] >= 0} {
      continue
    }
    if {![regexp {^BUFx} [[$leaf getMaster] getName]]} {
      continue
    }
    set slew [pin_scene_slew $pin $scene]
    if {$slew <= $limit} {
      continue
    }
    lappend done [$leaf getName]
    set out [[$leaf findITerm Y] getNet]
    set in [[$leaf findITerm A] getNet]
    set sinks {}
    foreach iterm [$out getITerms] {
      if {[$iterm getInst] ne $leaf} {
        lassign [[$iterm getInst] getLocation] x y
        lappend sinks [list $iterm $x $y]
      }
    }
    if {[llength $sinks] < 2} {
      continue
    }
    set xs [lmap sink $sinks { lindex $sink 1 }]
    set ys [lmap sink $sinks { lindex $sink 2 }]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -integer -index $axis $sinks]
    set cut 1
    set widest -1
    for {set k 1} {$k < [llength $sorted]} {incr k} {
      set gap [expr {[lindex $sorted $k $axis] - [lindex $sorted [expr {$k - 1}] $axis]}]
      if {$gap > $widest} {
        set widest $gap
        set cut $k
      }
    }
    lassign [$leaf getLocation] leaf_x leaf_y
    set groups [list [lrange $sorted 0 [expr {$cut - 1}]] [lrange $sorted $cut end]]
    set far {}
    set far_distance -1
    set far_middle {}
    foreach group $groups {
      set mx [expr {[tcl::mathop::+ {*}[lmap sink $group { lindex $sink 1 }]] / [llength $group]}]
      set my [expr {[tcl::mathop::+ {*}[lmap sink $group { lindex $sink 2 }]] / [llength $group]}]
      set distance [expr {abs($mx - $leaf_x) + abs($my - $leaf_y)}]
      if {$distance > $far_distance} {
        set far_distance $distance
        set far $group
        set far_middle [list $mx $my]
      }
    }
    set name [$leaf getName]_split
    for {set k 2} {[$block findInst $name] ne "NULL"} {incr k} {
      set name [$leaf getName]_split$k
    }
    set ::split_leaf_source($name) [$leaf getName]
    set copy [odb::dbInst_create $block [$leaf getMaster] $name]
    $copy setLocation {*}$far_middle
    $copy setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$copy findITerm A] connect $in
    [$copy findITerm Y] connect $net
    foreach sink $far {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $net
    }
    lappend added $name
    puts [format "clock leaf %s split: %d of %d sinks to %s at (%.1f, %.1f) um, %.1f ps (%s) at %s" \
      [$leaf getName] [llength $far] [llength $sinks] $name [expr {[lindex $far_middle 0] / double($micron)}] \
      [expr {[lindex $far_middle 1] / double($micron)}] $slew $scene [get_full_name $pin]]
  }
  return $added
}
