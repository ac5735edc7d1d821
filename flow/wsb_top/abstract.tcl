source flow/common.tcl
set views $results
file mkdir $views
read_db $env(SOURCE_DB)

# The top is a rectangle whose own wires and grid take every metal layer, so
# each layer in use is closed over the whole die and only the pins stay open.
set raw_lef $views/$level.raw.lef
write_abstract_lef -bloat_occupied_layers $raw_lef

# The writer also closes the implant layers and OVERLAP, which a parent's
# technology LEF may not define, so the obstructions keep metal and cut layers
# alone.
set kept_types {ROUTING CUT}
set handle [open $raw_lef]
set lines [split [read $handle] \n]
close $handle
set tech [ord::get_db_tech]
set out {}
set in_obs 0
set keep 1
set dropped {}
foreach line $lines {
  if {[regexp {^  OBS} $line]} {
    set in_obs 1
  } elseif {$in_obs && [regexp {^  END} $line]} {
    set in_obs 0
    set keep 1
  } elseif {$in_obs && [regexp {^\s+LAYER\s+(\S+)\s*;} $line -> name]} {
    set layer [$tech findLayer $name]
    set keep [expr {$layer ne "NULL" && [$layer getType] in $kept_types}]
    if {!$keep} {
      lappend dropped $name
    }
  }
  if {!$in_obs || $keep} {
    lappend out $line
  }
}
set handle [open $views/$level.lef w]
puts -nonewline $handle [join $out \n]
close $handle
file delete $raw_lef
puts "obstructions left out on [join [lsort -unique $dropped] {, }]"
puts "wrote $views/$level.lef"
