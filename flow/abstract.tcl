source flow/common.tcl
set views $results
file mkdir $views
read_db $env(SOURCE_DB)

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# pins
# The abstract writer gives the signal and supply pins as laid out. Its
# obstructions are dropped below, because it either follows the placed shapes,
# which leaves gaps that a parent router would use, or closes every layer over
# the whole bounding box, notch and M6 to M9 included.
set raw_lef $views/$level.pins.lef
write_abstract_lef $raw_lef
set handle [open $raw_lef]
set raw [read $handle]
close $handle
set obs_start [string first "\n  OBS\n" $raw]
if {$obs_start < 0} {
  error "no OBS section in $raw_lef"
}
set obs_end [string first "\n  END\n" $raw $obs_start]
set head [string range $raw 0 $obs_start]
set tail [string range $raw [expr {$obs_end + 7}] end]

# outline
# The die outline is cut into horizontal slabs between the y values of its
# corners, and each slab into the x spans that lie inside the outline, so an L
# gives two rectangles and no part of the notch is covered.
set corners [lmap point [[$block getDieAreaPolygon] getPoints] {
  list [expr {[lindex $point 0] / double($dbu)}] [expr {[lindex $point 1] / double($dbu)}]
}]
set count [llength $corners]
set levels [lsort -real -unique [lmap point $corners { lindex $point 1 }]]
set outline {}
foreach y0 [lrange $levels 0 end-1] y1 [lrange $levels 1 end] {
  set middle [expr {($y0 + $y1) / 2}]
  set crossings {}
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $corners $i] xa ya
    lassign [lindex $corners [expr {($i + 1) % $count}]] xb yb
    if {$xa == $xb && $middle > min($ya, $yb) && $middle < max($ya, $yb)} {
      lappend crossings $xa
    }
  }
  foreach {x0 x1} [lsort -real $crossings] {
    lappend outline [list $x0 $y0 $x1 $y1]
  }
}
set outline_area 0.0
foreach box $outline {
  lassign $box x0 y0 x1 y1
  set outline_area [expr {$outline_area + ($x1 - $x0) * ($y1 - $y0)}]
}
puts [format "outline: %d rectangles, %.1f um2" [llength $outline] $outline_area]

# obstructions
# Every layer that the block uses (M5 and below, with the cuts between them)
# is closed over the outline. V5 stays open so that the parent's M6 straps
# can drop onto the block's M5 supply pins, and M6 to M9 stay free for the
# parent's wires across the block. The outline is also drawn on the OVERLAP
# layer, which the top's technology LEF enables, so that placement and its
# checks take the block as the L alone and may fill the notch.
set closed_layers {M1 V1 M2 V2 M3 V3 M4 V4 M5 OVERLAP}
set obs "  OBS\n"
foreach layer $closed_layers {
  append obs "    LAYER $layer ;\n"
  foreach box $outline {
    append obs [format "      RECT %.3f %.3f %.3f %.3f ;\n" {*}$box]
  }
}
append obs "  END\n"

set lef_file $views/$level.lef
set handle [open $lef_file w]
puts -nonewline $handle "$head$obs$tail"
close $handle
file delete $raw_lef
puts "wrote $lef_file"
