set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc microns {value} {
  global dbu
  expr {$value / double($dbu)}
}

# slice L
set slice_master [[ord::get_db] findMaster wsb_slice]
set slice_arms {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $slice_master} {
    continue
  }
  set transform [$inst getTransform]
  foreach box [$slice_master getObstructions] {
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

# core and die
set core [$block getCoreArea]
set die [$block getDieArea]
