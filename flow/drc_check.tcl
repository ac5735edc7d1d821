set platform $env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach name $env(MACROS) {
  read_lef $platform/lef/$name.lef
}
read_def $env(LAYOUT)
source flow/stage_report.tcl

# the detailed router's own checker, on a strip along each notch edge
set report $env(REPORT)
set reach 3.0
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set pins [notch_pin_boxes]
set low_x [tcl::mathfunc::min {*}[lmap pin $pins { lindex $pin 1 }]]
set low_y [tcl::mathfunc::min {*}[lmap pin $pins { lindex $pin 2 }]]
set high_x [tcl::mathfunc::max {*}[lmap pin $pins { lindex $pin 3 }]]
set high_y [tcl::mathfunc::max {*}[lmap pin $pins { lindex $pin 4 }]]
set markers {}
set strip 0
foreach box [list [list [expr {$low_x - $reach}] [expr {$low_y - $reach}] [expr {$low_x + $reach}] [expr {$high_y + $reach}]] \
    [list [expr {$low_x - $reach}] [expr {$low_y - $reach}] [expr {$high_x + $reach}] [expr {$low_y + $reach}]]] {
  drt::check_drc -box [lmap value $box { expr {round($value * $dbu)} }] -output_file $report.$strip.rpt
  lappend markers {*}[read_markers $report.$strip.rpt]
  incr strip
}
lassign [judge_markers $markers [notch_pin_boxes]] count at_pins kinds
set handle [open $report w]
puts $handle "markers          $count"
puts $handle "at notch pins    $at_pins"
puts $handle "by type          $kinds"
close $handle
puts "check_drc: $count markers, $at_pins at notch-edge pins ($kinds)"
