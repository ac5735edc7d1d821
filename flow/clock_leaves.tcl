# stronger clock leaves
# A leaf buffer whose register clock pins see more slew than the limit at
# the slow corner takes a buffer of its flavour with at least twice its
# drive. Slew at the slow corner runs about 1.5 times that at the typical
# corner, where the clock-pin limit applies.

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
proc strengthen_slow_clock_leaves {limit} {
  set steps {2 3 4 5 6f 8 10 12 16f 24}
  set db [ord::get_db]
  set resized {}
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $limit} {
      continue
    }
    set net [get_nets -of_objects $pin]
    foreach driver [get_pins -of_objects $net] {
      if {[get_property $driver direction] ne "output"} {
        continue
      }
      set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
      if {[lsearch -exact $resized [$inst getName]] >= 0} {
        continue
      }
      set stronger [stronger_buffer [[$inst getMaster] getName] $steps]
      if {$stronger eq ""} {
        continue
      }
      set master [$db findMaster $stronger]
      if {$master eq "NULL"} {
        continue
      }
      $inst swapMaster $master
      lappend resized [$inst getName]
      puts [format "clock leaf %s to %s, %.1f ps at %s" [$inst getName] [$master getName] $slew [get_full_name $pin]]
    }
  }
  return $resized
}
