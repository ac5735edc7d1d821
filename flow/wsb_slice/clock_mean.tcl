source flow/common.tcl
source flow/stage_report.tcl
load_fast_corner
read_db $env(SOURCE_DB)
set ::clock_tree_built 1
read_sdc constraints/$level/func.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

# mean latency of the registers behind the clock pin, which the top's tree
# is balanced to: the mean of the early and late rising arrival of core_clk
# at every edge-triggered register's clock pin, as the flat timing takes it
set out [open $env(CLOCK_MEAN) w]
set pins [get_pins [all_registers -edge_triggered -clock core_clk -clock_pins]]
foreach scene {slow fast} {
  set total 0.0
  set count 0
  foreach pin $pins {
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
    if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      error "no rising core_clk arrival at [get_full_name $pin] in $scene"
    }
    set total [expr {$total + ($early + $late) / 2}]
    incr count
  }
  puts $out [format "%s %.1f %d" $scene [expr {$total / $count}] $count]
}
close $out
