set platform $env(PLATFORM_DIR)
set mode $env(MODE)
set corner $env(CORNER)
set out_dir $env(OUT_DIR)
set passed 0
set failed 0

proc item {ok name detail} {
  global passed failed
  if {$ok} {
    puts "PASS $name $detail"
    incr passed
  } else {
    puts "FAIL $name $detail"
    incr failed
  }
}

proc finish {} {
  global passed failed mode corner
  puts "flat timing $mode $corner check: $passed passed, $failed failed"
  exit [expr {$failed ? 1 : 0}]
}

# Ulexite-WSB specification, Clocking: the 25 ps of setup uncertainty is the
# whole clock error that a path across the slice boundary is given.
set skew_limit 25.0

# inputs
set inputs [list $env(SLICE_NETLIST) $env(TOP_NETLIST) $env(SLICE_SPEF) $env(TOP_SPEF) \
  constraints/wsb_top/$mode.sdc]
set missing {}
foreach file $inputs {
  if {![file exists $file]} {
    lappend missing $file
  }
}
if {$corner ni {slow fast}} {
  lappend missing "corner $corner"
}
if {[llength $missing]} {
  item 0 inputs/$mode/$corner "missing: [join $missing {, }]"
  finish
}
item 1 inputs/$mode/$corner "top [file tail $env(TOP_NETLIST)] with [file tail $env(TOP_SPEF)], slices [file tail $env(SLICE_NETLIST)] with [file tail $env(SLICE_SPEF)]"

# libraries of one corner
set process [dict get {slow SS fast FF} $corner]
foreach flavor {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    foreach file [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${process}_nldm_2*.lib.gz] {
      read_liberty $file
    }
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavor}_${process}_nldm_220123.lib
}
foreach name $env(MACROS) {
  read_liberty $platform/lib/NLDM/$name.lib
}

# The slice netlist is read first, so each u_slice instance links to its
# gates and not to a Liberty view of the slice.
read_verilog $env(SLICE_NETLIST)
read_verilog $env(TOP_NETLIST)

# OpenROAD links only after a technology has been read, and then keeps the
# slice instances only with -hier. A timer that links from Liberty alone
# takes the first branch.
if {[catch {link_design wsb_top}]} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach name $env(MACROS) {
    read_lef $platform/lef/$name.lef
  }
  link_design -hier wsb_top
}
set slices {}
foreach cell [get_cells u_slice*] {
  if {[regexp {^u_slice\d$} [get_full_name $cell]]} {
    lappend slices [get_full_name $cell]
  }
}
set slices [lsort $slices]
set slice_cells [llength [get_cells -quiet u_slice0/*]]
if {[llength $slices] != 4 || $slice_cells == 0} {
  item 0 link/$mode/$corner "expected four u_slice instances built of gates, found [llength $slices] with $slice_cells cells in u_slice0"
  finish
}
item 1 link/$mode/$corner "[llength $slices] slices of $slice_cells cells each under wsb_top"

# parasitics
read_spef $env(TOP_SPEF)
foreach slice $slices {
  read_spef -path $slice $env(SLICE_SPEF)
}

# A driver without parasitics counts only when it has a load. Unused top
# inputs and the unused carry outputs of adders have none.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers\.\n(.*?)Found (\d+) partially} $annotation -> count names partial]} {
  item 0 parasitics/$mode/$corner "no annotation summary in the report"
  finish
}
set loaded {}
foreach name [split [string trim $names] \n] {
  set name [string trim $name]
  set pin [get_pins -quiet $name]
  set net [expr {$pin eq "" ? [get_nets -quiet $name] : [get_nets -quiet -of_objects $pin]}]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    lappend loaded $name
  }
}
item [expr {[llength $loaded] == 0 && $partial == 0}] parasitics/$mode/$corner \
  "[llength $loaded] loaded drivers without parasitics ([lrange $loaded 0 2]), $count unannotated in all, $partial partly annotated"

# The port budgets count from the mean clock arrival of the registers, which
# the constraints measure only once the clock tree is marked as built.
set ::clock_tree_built 1
read_sdc constraints/wsb_top/$mode.sdc
set_propagated_clock [all_clocks]

# slack
# Setup is judged at the slow corner and hold at the fast one.
set path_delay [dict get {slow max fast min} $corner]
set check [dict get {slow setup fast hold} $corner]
set wns [worst_slack -$path_delay]
set tns [total_negative_slack -$path_delay]
set worst [find_timing_paths -path_delay $path_delay -group_path_count 1 -sort_by_slack]
if {![string is double -strict $wns] || [llength $worst] == 0} {
  item 0 $check/$mode/$corner "no $check path found"
  finish
}
set endpoint [get_full_name [get_property [lindex $worst 0] endpoint]]
item [expr {$wns >= 0}] $check/$mode/$corner [format "WNS %.1f ps, TNS %.1f ps, worst at %s" $wns $tns $endpoint]
report_checks -path_delay $path_delay -group_path_count 20 -fields {slew cap fanout} -digits 1 \
  > $out_dir/${mode}_${corner}_paths.txt

# register to register
# The port budgets count from the mean clock arrival of every register of the
# flat design, the slices' included, which can lie tens of ps from the top
# registers' mean that the top's own timing uses. Paths that start and end at
# registers, across the levels or within one, are judged on their own.
set between [find_timing_paths -path_delay $path_delay -from [all_registers -clock_pins] \
  -to [all_registers -data_pins] -group_path_count 1 -sort_by_slack]
if {[llength $between] == 0} {
  item 0 registers_$check/$mode/$corner "no path between registers found"
} else {
  set path [lindex $between 0]
  set slack [get_property $path slack]
  item [expr {$slack >= 0}] registers_$check/$mode/$corner [format "worst %.1f ps, from %s to %s" $slack \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# scan_en settling
# With scan_en timed from the core_clk edge at the pin, its worst setup slack
# in shift gives how long before the next edge it must be steady, which the
# scan budget bounds, and its worst hold slack how long after an edge it must
# stay, for the tester.
if {$mode eq "shift"} {
  set_input_delay 0 -clock core_clk [get_ports scan_en]
  set scan_paths [find_timing_paths -from [get_ports scan_en] -path_delay $path_delay -group_path_count 1 -sort_by_slack]
  if {[llength $scan_paths] == 0} {
    item 0 scan_enable/$corner "no path from scan_en"
  } else {
    set path [lindex $scan_paths 0]
    set slack [get_property $path slack]
    set endpoint [get_full_name [get_property $path endpoint]]
    if {$check eq "setup"} {
      set lead [expr {$core_period - $slack}]
      item [expr {$lead <= $core_period - $scan_budget}] scan_enable/$corner [format \
        "steady %.1f ps before the next core_clk edge at the pin, at %s, within %.0f ps" $lead $endpoint \
        [expr {$core_period - $scan_budget}]]
    } else {
      puts [format "scan_en steady %.1f ps after a core_clk edge at the pin, at %s" [expr {-$slack}] $endpoint]
    }
  }
}

# clock arrival
# Only the functional mode's clocks are compared across the levels. Each
# register's arrival is the mean of the early and late rising arrival of
# core_clk at its clock pin, in ps.
if {$mode ne "func"} {
  finish
}

proc rise_arrival {pin} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  if {[regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  if {[regexp {\(clock core_clk rise\)\s+r\s+([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  return ""
}

proc owner {pin_name} {
  regsub {/[^/]+$} $pin_name {}
}

proc summary {values} {
  set count [llength $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double($count)}]
  list $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $count
}

set arrivals {}
set unread 0
foreach pin [get_pins -quiet [all_registers -edge_triggered -clock core_clk -clock_pins]] {
  set name [get_full_name $pin]
  set level [expr {[regexp {^(u_slice\d)/} $name -> slice] ? $slice : "top"}]
  set time [rise_arrival $pin]
  if {$time eq ""} {
    incr unread
    continue
  }
  dict set arrival_of [owner $name] $time
  dict lappend arrivals $level $time
}
foreach level [concat top $slices] {
  if {![dict exists $arrivals $level]} {
    item 0 insertion/$corner/$level "no core_clk arrival at any register ($unread clock pins unread)"
    finish
  }
  lassign [summary [dict get $arrivals $level]] mean low high count
  dict set means $level $mean
  item 1 insertion/$corner/$level [format "mean %.1f ps, %.1f to %.1f ps over %d registers" $mean $low $high $count]
}
set top_mean [dict get $means top]
foreach slice $slices {
  set offset [expr {[dict get $means $slice] - $top_mean}]
  item [expr {abs($offset) <= $skew_limit}] level_skew/$corner/$slice \
    [format "slice mean less top mean %.1f ps, limit %.0f ps" $offset $skew_limit]
}

# port registers
# Paths through the slice's request and beat inputs start at the top's
# registers that drive the pins and end at the slice's first registers.
foreach slice $slices {
  set pins [get_pins -quiet [list $slice/wdat_* $slice/req_*] -filter "direction == input"]
  set ends [find_timing_paths -through $pins -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint]
  set launch {}
  set capture {}
  set skews {}
  foreach path_end $ends {
    set start [owner [get_full_name [get_property $path_end startpoint]]]
    set end [owner [get_full_name [get_property $path_end endpoint]]]
    if {[string match $slice/* $start] || ![string match $slice/* $end]
        || ![dict exists $arrival_of $start] || ![dict exists $arrival_of $end]} {
      continue
    }
    set from [dict get $arrival_of $start]
    set to [dict get $arrival_of $end]
    lappend launch $from
    lappend capture $to
    lappend skews [expr {$to - $from}]
  }
  if {![llength $skews]} {
    item 0 port_skew/$corner/$slice "no register-to-register path through [llength $pins] wdat_ and req_ pins"
    continue
  }
  lassign [summary $launch] launch_mean launch_low launch_high
  lassign [summary $capture] capture_mean capture_low capture_high
  lassign [summary $skews] skew_mean skew_low skew_high count
  set ok [expr {abs($skew_low) <= $skew_limit && abs($skew_high) <= $skew_limit}]
  item $ok port_skew/$corner/$slice [format \
    "%d paths, top launch %.1f to %.1f ps, slice capture %.1f to %.1f ps, capture less launch %.1f to %.1f ps, limit %.0f ps" \
    $count $launch_low $launch_high $capture_low $capture_high $skew_low $skew_high $skew_limit]
}
finish
