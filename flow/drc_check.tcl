set platform $env(PLATFORM_DIR)
set level $env(LEVEL)
source flow/$level/drc_check.tcl
set_thread_count $check_threads
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach name $env(MACROS) {
  read_lef $platform/lef/$name.lef
}
read_def $env(LAYOUT)
source flow/stage_report.tcl

# Fillers hold only supply pins on the rails, yet they are most of the
# instances, and with them the check over the whole slice ran out of memory
# at 16 GB. They leave this session's copy before the check.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set fillers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} {
    odb::dbInst_destroy $inst
    incr fillers
  }
}
puts "check_drc: $fillers fillers left out"

# the detailed router's own checker, tile by tile over the die
# The checker cuts the wires at the edge of its box, and the cut ends read
# as spacing and end-of-line markers about 0.2 um inside it. Each tile is
# therefore checked with a margin round it and keeps only the markers that
# lie within the tile itself.
set report $env(REPORT)
set die [$block getDieArea]
set step [expr {round($tile_size * $dbu)}]
set margin [expr {round($tile_margin * $dbu)}]
set markers {}
set seen [dict create]
set tiles 0
for {set x [$die xMin]} {$x < [$die xMax]} {incr x $step} {
  for {set y [$die yMin]} {$y < [$die yMax]} {incr y $step} {
    set x1 [expr {min($x + $step, [$die xMax])}]
    set y1 [expr {min($y + $step, [$die yMax])}]
    set box [list [expr {max($x - $margin, [$die xMin])}] [expr {max($y - $margin, [$die yMin])}] \
      [expr {min($x1 + $margin, [$die xMax])}] [expr {min($y1 + $margin, [$die yMax])}]]
    drt::check_drc -box $box -output_file $report.tile.rpt
    foreach marker [read_markers $report.tile.rpt] {
      lassign $marker type layer mx0 my0 mx1 my1
      set cx [expr {($mx0 + $mx1) / 2 * $dbu}]
      set cy [expr {($my0 + $my1) / 2 * $dbu}]
      if {$cx >= $x && $cx < $x1 && $cy >= $y && $cy < $y1 && ![dict exists $seen $marker]} {
        dict set seen $marker 1
        lappend markers $marker
      }
    }
    incr tiles
  }
}
file delete $report.tile.rpt

set handle [open $report.markers w]
foreach marker $markers {
  puts $handle [join $marker " "]
}
close $handle

lassign [judge_markers $markers [notch_pin_boxes]] count at_pins kinds
set handle [open $report w]
puts $handle "markers          $count"
puts $handle "at notch pins    $at_pins"
puts $handle "by type          $kinds"
puts $handle [format "tiles            %d of %.0f um with %.1f um round each, %d threads, %d fillers left out" $tiles $tile_size $tile_margin $check_threads $fillers]
close $handle
puts "check_drc: $count markers, $at_pins at notch-edge pins ($kinds)"
