# stronger drive on slow paths
# A cell on a failing path whose output slews past a limit takes the next
# master of its function and flavour with at least half as much drive again.
# Only masters outside the don't-use patterns are taken. Sizing keeps the
# netlist's function, so the equivalence proof is unaffected.

proc drive_of {master_name} {
  if {![regexp {^[A-Z0-9]+x([0-9]+)f?_ASAP7_75t_[A-Z]+$} $master_name -> drive]} {
    return ""
  }
  return $drive
}

# Returns a dict from function and flavour to a list of {drive master},
# smallest first.
proc drive_families {dont_use} {
  set families [dict create]
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set name [$master getName]
      set skip 0
      foreach pattern $dont_use {
        if {[string match $pattern $name]} {
          set skip 1
        }
      }
      if {$skip || ![regexp {^([A-Z0-9]+)x[0-9]+f?_ASAP7_75t_([A-Z]+)$} $name -> function flavor]} {
        continue
      }
      dict lappend families "$function $flavor" [list [drive_of $name] $name]
    }
  }
  dict for {key members} $families {
    dict set families $key [lsort -integer -index 0 $members]
  }
  return $families
}

proc stronger_master {families master_name} {
  if {![regexp {^([A-Z0-9]+)x[0-9]+f?_ASAP7_75t_([A-Z]+)$} $master_name -> function flavor]} {
    return ""
  }
  set drive [drive_of $master_name]
  if {![dict exists $families "$function $flavor"]} {
    return ""
  }
  foreach member [dict get $families "$function $flavor"] {
    lassign $member size name
    if {2 * $size >= 3 * $drive} {
      return $name
    }
  }
  return ""
}

# Swaps the masters of the cells that slew past slew_limit (ps) on the paths
# from the ports in sources that end within margin (ps), for up to rounds
# rounds; returns the names of the swapped cells. Registers, clock cells and
# macros are left as they are.
proc strengthen_failing_paths {sources margin slew_limit rounds dont_use} {
  set families [drive_families $dont_use]
  set db [ord::get_db]
  set swapped {}
  for {set round 0} {$round < $rounds} {incr round} {
    set ends [find_timing_paths -from [get_ports $sources] -path_delay max -slack_max $margin \
      -group_path_count 200 -endpoint_path_count 1 -sort_by_slack]
    set changed 0
    foreach path_end $ends {
      foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} {
          continue
        }
        set cell [get_cells -of_objects $pin]
        set inst [sta::sta_to_db_inst $cell]
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isSequential] || [get_property $pin is_clock]} {
          continue
        }
        set slew [get_property $pin slew_max]
        if {$slew eq "" || $slew < $slew_limit} {
          continue
        }
        set stronger [stronger_master $families [$master getName]]
        if {$stronger eq ""} {
          continue
        }
        puts [format "drive %s %s to %s, %.1f ps of slew" [$inst getName] [$master getName] $stronger $slew]
        $inst swapMaster [$db findMaster $stronger]
        if {[lsearch -exact $swapped [$inst getName]] < 0} {
          lappend swapped [$inst getName]
        }
        incr changed
      }
    }
    if {!$changed} {
      break
    }
  }
  return $swapped
}

# Legalizes the named cells with every other cell locked, and routes their
# nets again. Call between global_route -start_incremental and the end.
proc legalize_and_unroute {names} {
  set block [ord::get_db_block]
  set placed {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $names [$inst getName]] < 0} {
      lappend placed $inst
    }
  }
  foreach inst $placed {
    $inst setPlacementStatus LOCKED
  }
  detailed_placement
  foreach inst $placed {
    $inst setPlacementStatus PLACED
  }
  check_placement
  foreach name $names {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
}

# Swaps the cells on the paths from the ports in sources that still end
# within margin (ps) to the fastest flavour of the same function and drive;
# returns the names of the swapped cells. The flavours share their layout,
# so the swapped cells keep their place and wires. Hold buffers keep their
# flavour, because the mission paths through them need their delay.
proc speed_failing_paths {sources margin dont_use} {
  set db [ord::get_db]
  set swapped {}
  set ends [find_timing_paths -from [get_ports $sources] -path_delay max -slack_max $margin \
    -group_path_count 200 -endpoint_path_count 1 -sort_by_slack]
  foreach path_end $ends {
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} {
        continue
      }
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      set master [$inst getMaster]
      if {[$master isBlock] || [$master isSequential] || [get_property $pin is_clock]
          || [string match hold* [$inst getName]]} {
        continue
      }
      if {![regexp {^(.+_ASAP7_75t_)(R|L)$} [$master getName] -> stem flavor]} {
        continue
      }
      set faster [$db findMaster ${stem}SL]
      set skip [expr {$faster eq "NULL"}]
      foreach pattern $dont_use {
        if {[string match $pattern ${stem}SL]} {
          set skip 1
        }
      }
      if {$skip} {
        continue
      }
      puts [format "flavour %s %s to %s" [$inst getName] [$master getName] ${stem}SL]
      $inst swapMaster $faster
      lappend swapped [$inst getName]
    }
  }
  return $swapped
}
