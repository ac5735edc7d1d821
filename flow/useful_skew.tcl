# useful skew for late registers
# A standard-cell register that misses setup by up to four stages gets a
# later clock from a short buffer chain ahead of its clock pin, when the
# paths that it launches have the slack to give and its own hold can take
# the fast corner's share of the delay, less what hold repair can add on the
# short paths. Registers on one leaf net share one chain, sized for the
# latest of them.

proc register_clock_pin {cell} {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin direction] eq "input" && [get_property $pin is_register_clock]} {
      return $pin
    }
  }
  return ""
}

proc worst_launch_slack {cell} {
  set worst 1e9
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc worst_capture_hold {cell} {
  set worst 1e9
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin direction] ne "input" || [get_property $pin is_register_clock]} {
      continue
    }
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Registers on port paths: those that capture from an input port or launch
# to an output port, through logic alone. Port budgets count from the mean
# clock arrival of the registers, so these stay on the tree's own arrival.
# The ports in skip (scan, test and reset pins, which reach nearly every
# register through enables and bypasses) are left out of the search.
proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc port_registers {skip} {
  set registers [dict create]
  foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    if {[matches_any $name $skip]} {
      continue
    }
    foreach pin [get_fanout -from $port -endpoints_only -flat] {
      set cell [get_cells -quiet -of_objects $pin]
      if {$cell ne ""} {
        dict set registers [get_full_name $cell] 1
      }
    }
  }
  foreach port [all_outputs] {
    set name [get_full_name $port]
    if {[matches_any $name $skip]} {
      continue
    }
    foreach pin [get_fanin -to $port -startpoints_only -flat] {
      set cell [get_cells -quiet -of_objects $pin]
      if {$cell ne ""} {
        dict set registers [get_full_name $cell] 1
      }
    }
  }
  return $registers
}

# Returns a dict from leaf clock net to {delay {register ...}}. Registers
# named in the dict keep apart are not taken.
proc late_register_groups {target margin stage_delay max_stages hold_share hold_floor {keep_apart {}}} {
  set groups [dict create]
  set ends [find_timing_paths -path_delay max -group_path_count 20000 -endpoint_path_count 1 \
    -slack_max $target -sort_by_slack]
  set limit [expr {$stage_delay * $max_stages}]
  foreach path_end $ends {
    set end_pin [get_property $path_end endpoint]
    set cell [get_cells -quiet -of_objects $end_pin]
    if {$cell eq ""} {
      continue
    }
    set clock_pin [register_clock_pin $cell]
    if {$clock_pin eq "" || [[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
      continue
    }
    if {[dict exists $keep_apart [get_full_name $cell]]} {
      continue
    }
    set need [expr {$target - [get_property $path_end slack]}]
    if {$need > $limit} {
      continue
    }
    if {[worst_launch_slack $cell] < $need + $margin} {
      continue
    }
    if {[worst_capture_hold $cell] - $hold_share * $need < -$hold_floor} {
      continue
    }
    set inst [sta::sta_to_db_inst $cell]
    set net [[$inst findITerm [get_property $clock_pin lib_pin_name]] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set key [$net getName]
    if {[dict exists $groups $key]} {
      lassign [dict get $groups $key] delay members
      dict set groups $key [list [expr {max($delay, $need)}] [linsert $members end $cell]]
    } else {
      dict set groups $key [list $need [list $cell]]
    }
  }
  return $groups
}

# Puts a chain before the clock pins of each group; returns the new cells.
# A member stays in the group only if its launched paths can give the
# group's time, and the stage next to the registers is a stronger buffer
# where it drives many or far. The repair after routing mends what a whole stage
# takes beyond that, and hold.
proc delay_register_groups {groups buffer strong_buffer strong_fanout strong_span stage_delay margin} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set added {}
  dict for {net group} $groups {
    lassign $group need cells
    set stages [expr {max(1, int(ceil($need / $stage_delay)))}]
    set members {}
    foreach cell $cells {
      if {[worst_launch_slack $cell] < $need + $margin} {
        continue
      }
      set members [linsert $members end $cell]
    }
    if {![llength $members]} {
      continue
    }
    set pins [lmap cell $members { register_clock_pin $cell }]
    set x 0
    set y 0
    set xs {}
    set ys {}
    foreach cell $members {
      lassign [[sta::sta_to_db_inst $cell] getLocation] cx cy
      set x [expr {$x + $cx}]
      set y [expr {$y + $cy}]
      lappend xs $cx
      lappend ys $cy
    }
    set count [llength $members]
    set location [list [expr {$x / $count / double($micron)}] [expr {$y / $count / double($micron)}]]
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($micron)}]
    set strong [expr {$count > $strong_fanout || $span > $strong_span}]
    set loads $pins
    for {set stage 0} {$stage < $stages} {incr stage} {
      set cell_type [expr {$stage == 0 && $strong ? $strong_buffer : $buffer}]
      set last [insert_buffer -buffer_cell $cell_type -load_pins $loads -location $location \
        -buffer_name useful_skew -net_name useful_skew]
      if {[catch {$last getName} name]} {
        set name [get_full_name $last]
      }
      lappend added $name
      set loads [get_pins $name/A]
    }
    puts [format "useful skew %-32s %3d registers, %d stages for %.1f ps" $net $count $stages $need]
  }
  return $added
}
