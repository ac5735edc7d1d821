source flow/common.tcl
source flow/stage_report.tcl
source flow/wsb_top/corners.tcl
source flow/wsb_top/figures.tcl
source flow/useful_skew.tcl
source flow/clock_leaves.tcl
source flow/path_drive.tcl
set stage_started [clock milliseconds]
set_thread_count $env(THREADS)
read_lef $env(SLICE_LEF)
load_top_corners 1
read_db $results/5_4_route.odb
set ::clock_tree_built 1
read_sdc constraints/$level/func.sdc
set_propagated_clock [all_clocks]
set_false_path -setup -to [get_ports scan_out*]
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* ICG* DHL* DLL*}
set_routing_layers -signal M2-M7 -clock M4-M7

set slice_master [[ord::get_db] findMaster wsb_slice]
set slice_type [$slice_master getType]

# port buffers
# Setup repair can rebuild the logic behind an input and take its port
# buffer away, as it did for gpu0_awfence in one base placement, and
# sign-off wants a buffer between every port and its logic. Such an input
# gets a buffer beside its pin for all its loads, which is placed with
# every other cell locked, and its nets are routed again.
set port_buffer BUFx3_ASAP7_75t_SL
set port_buffer_cells {}
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set bare_ports {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [$net isSpecial]
      || [lsearch -exact $clock_ports [$bterm getName]] >= 0} {
    continue
  }
  set direct 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set direct 1
    }
  }
  if {$direct} {
    lappend bare_ports $bterm
  }
}
if {[llength $bare_ports]} {
  $slice_master setType COVER
  global_route -start_incremental
  foreach bterm $bare_ports {
    set loads [get_pins -of_objects [get_nets -of_objects [get_ports [$bterm getName]]] -filter "direction == input"]
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]]
    set buffer [insert_buffer -buffer_cell $port_buffer -load_pins $loads -location $location \
      -buffer_name port_buffer -net_name port_buffer]
    if {[catch {$buffer getName} name]} {
      set name [get_full_name $buffer]
    }
    lappend port_buffer_cells $name
    puts "port buffer $name for [$bterm getName], [llength $loads] loads"
  }
  legalize_and_unroute $port_buffer_cells
  global_route -end_incremental
  detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -verbose 0
  $slice_master setType $slice_type
}

# slice clock
# The tree builder balances each slice clock pin with the latest latency of
# the slice view (289.5 ps at the slow corner on the slice of 0152780),
# while the slice's registers sit 281.6 ps behind the pin on average. The
# port budgets count from the mean of every register of the flat design, so
# slices clocked early pull that mean down: on the first top of 0152780 the
# slice registers came 37 ps before the top's in the flat timing, and port
# paths missed there by up to 15.7 ps while the top's own timing passed.
# Each slice clock pin takes delay buffers until its registers' mean, from
# the slice's own timing, meets the top registers' mean. The view reads the
# pin 13 ps later than the flat timing did, so the aim is 8 ps past the mean.
# A BUFx4 in front of the slice pin adds about 34 ps at the slow corner.
set slice_clock_buffer BUFx4_ASAP7_75t_R
set slice_clock_aim 8
set slice_clock_stage 34
set slice_mean {}
set handle [open $env(SLICE_CLOCK_MEAN)]
foreach line [split [string trim [read $handle]] \n] {
  dict set slice_mean [lindex $line 0] [lindex $line 1]
}
close $handle
set slice_names {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $slice_master} {
    lappend slice_names [$inst getName]
  }
}
proc slice_clock_offsets {names mean} {
  set top [mean_clock_arrival core_clk slow]
  lmap name $names { expr {[rise_arrival [get_pins $name/core_clk] slow] + $mean - $top} }
}
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set slice_clock_before [slice_clock_offsets $slice_names [dict get $slice_mean slow]]
set slice_clock_cells {}
for {set round 0} {$round < 3} {incr round} {
  set added {}
  foreach name $slice_names offset [slice_clock_offsets $slice_names [dict get $slice_mean slow]] {
    set count [expr {int(round(($slice_clock_aim - $offset) / double($slice_clock_stage)))}]
    set box [[[$block findInst $name] findITerm core_clk] getBBox]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]]
    set loads [get_pins $name/core_clk]
    for {set stage 0} {$stage < $count} {incr stage} {
      set buffer [insert_buffer -buffer_cell $slice_clock_buffer -load_pins $loads -location $location \
        -buffer_name slice_clock -net_name slice_clock]
      if {[catch {$buffer getName} cell]} {
        set cell [get_full_name $buffer]
      }
      lappend added $cell
      set loads [get_pins $cell/A]
    }
  }
  if {![llength $added]} {
    break
  }
  foreach cell $added {
    set_dont_touch [get_cells $cell]
  }
  lappend slice_clock_cells {*}$added
  $slice_master setType COVER
  global_route -start_incremental
  legalize_and_unroute $added
  global_route -end_incremental
  detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -verbose 0
  $slice_master setType $slice_type
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
}
set slice_clock_after [slice_clock_offsets $slice_names [dict get $slice_mean slow]]

# routed timing
# Repair runs only where extraction shows less than the margins, because
# each round routes again. The slices are cover cells while cells move, so
# that the notch rows stay open to the legalizer. The setup margin covers
# the sign-off timer, which read one routed top 1.2 ps worse than this
# stage (run record 14 and 15). The hold margin covers the flat timing,
# whose port budgets count from the mean of every register: with the slices'
# registers 3 to 7 ps ahead of the top's at the fast corner, two input paths
# that met the margin of 2 ps here missed there by 1.1 ps on the top of
# 0152780.
set setup_margin 5
set hold_margin 6
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set routed_wns [worst_slack -max -scene slow]
set routed_hold [worst_slack -min -scene fast]
if {$routed_wns < $setup_margin || $routed_hold < $hold_margin} {
  $slice_master setType COVER
  repair_on_extracted_wires $setup_margin $hold_margin $platform/rcx_patterns.rules
  $slice_master setType $slice_type
}

# shift hold
# Only shift leaves scan_en free, and its shortest paths, from the input
# buffer to the scan enables nearest it, can miss hold there, as the slice's
# did by 14.4 ps. They are repaired under the shift constraints, and the
# functional ones are read again.
set shift_hold_margin 3
unset_case_analysis [get_ports scan_en]
read_sdc constraints/$level/shift.sdc
set_propagated_clock [all_clocks]
set shift_hold [worst_slack -min]
if {$shift_hold < $shift_hold_margin} {
  $slice_master setType COVER
  repair_hold_on_extracted_wires $shift_hold_margin $platform/rcx_patterns.rules
  $slice_master setType $slice_type
}
set shift_hold_repaired [worst_slack -min]

# capture-mode reset path
# In capture the tester drives the core reset straight through the
# synchronizer's bypass, and the GPU ports mask their handshakes with it, so
# core_rst_n reaches gpu*_awready, wready and bvalid through a few gates
# that the mission repair never sees, since test_mode holds them constant
# there. On the top of 1104345 two of them slewed 131 and 252 ps and the
# path missed its bound by 26.9 ps at sign-off. Cells that slew past the
# limit on the reset pins' paths that miss the margin take a stronger drive,
# in place, and their nets are routed again. A repair under the capture constraints
# instead put 225 buffers on the reset's fanout and cost the mission
# paths 21 ps (run record 32).
set capture_margin 10
set capture_slew_limit 50
read_sdc constraints/$level/capture.sdc
set_propagated_clock [all_clocks]
set capture_wns [worst_slack -max -scene slow]
set drive_cells {}
if {$capture_wns < $capture_margin} {
  $slice_master setType COVER
  global_route -start_incremental
  set drive_cells [strengthen_failing_paths {core_rst_n cfg_rst_n} $capture_margin $capture_slew_limit 4 \
    {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* ICG* DHL* DLL*}]
  if {[llength $drive_cells]} {
    legalize_and_unroute $drive_cells
  }
  global_route -end_incremental
  if {[llength $drive_cells]} {
    detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -verbose 0
  }
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
  $slice_master setType $slice_type
}

# On the top of 74f2c4c the drive repair left gpu1_awready 7.9 ps short with
# no cell slewing past the limit, behind three hold buffers that the mission
# output needs. The cells of paths that still miss take the SLVT flavour,
# which keeps their place and wires.
set flavour_cells {}
if {[worst_slack -max -scene slow] < 0} {
  set flavour_cells [speed_failing_paths {core_rst_n cfg_rst_n} 0 \
    {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* ICG* DHL* DLL*}]
  lappend drive_cells {*}$flavour_cells
}
set capture_wns_repaired [worst_slack -max -scene slow]
read_sdc constraints/$level/func.sdc
set_propagated_clock [all_clocks]
set_false_path -setup -to [get_ports scan_out*]
# a stronger cell is a faster one on the mission paths that share it
if {[llength $drive_cells] && [worst_slack -min -scene fast] < $hold_margin} {
  $slice_master setType COVER
  repair_hold_on_extracted_wires $hold_margin $platform/rcx_patterns.rules
  $slice_master setType $slice_type
}

# useful skew
# What the repair leaves late sits mostly on the held-beat copies, behind
# the load enable that all four slices' wdat_ready feed, and those copies
# launch into the slices with 200 ps or more to spare. Each late register
# whose launched paths can give it the time takes a later clock, then setup
# and hold are repaired again, hold also with scan_en high for the shift
# paths. The chains are kept from later repair. On the routed top of
# 562f530 this took setup from -43.7 to +5.6 ps, with hold at +2.1 ps.
# Registers on port paths keep the tree's arrival, because the port budgets
# count from the registers' mean arrival: on the top of 1104345 the chains
# put 184 of them, on the CHI and GPU inputs, up to 69 ps past that mean.
set skew_target 10
set skew_margin 5
set skew_stage 20
set skew_buffer BUFx2_ASAP7_75t_R
set skew_cells {}
set keep_apart {}
set repaired_wns [worst_slack -max -scene slow]
if {$repaired_wns < 0} {
  $slice_master setType COVER
  set block [ord::get_db_block]
  set placed {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      lappend placed $inst
    }
  }
  global_route -start_incremental
  set keep_apart [port_registers {scan_* test_mode *_rst_n trst_n}]
  set groups [late_register_groups $skew_target $skew_margin $skew_stage 4 0.65 30 $keep_apart]
  set skew_cells [delay_register_groups $groups $skew_buffer BUFx4_ASAP7_75t_R 6 15 $skew_stage $skew_margin]
  foreach name $skew_cells {
    set_dont_touch [get_cells $name]
  }
  # only the new buffers move
  foreach inst $placed {
    $inst setPlacementStatus LOCKED
  }
  detailed_placement
  foreach inst $placed {
    $inst setPlacementStatus PLACED
  }
  check_placement
  global_route -end_incremental
  detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -verbose 0
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
  repair_on_extracted_wires $skew_margin $hold_margin $platform/rcx_patterns.rules
  set_case_analysis 1 [get_ports scan_en]
  repair_hold_on_extracted_wires $hold_margin $platform/rcx_patterns.rules
  set_case_analysis 0 [get_ports scan_en]
  $slice_master setType $slice_type
}
set skew_slew 0
foreach name $skew_cells {
  foreach pin [get_pins -of_objects [get_cells $name]] {
    if {[get_property $pin direction] eq "output"} {
      if {![catch {get_property $pin slew_max} slew] && $slew ne ""} {
        set skew_slew [expr {max($skew_slew, $slew)}]
      }
    }
  }
}

# clock leaves
# The sign-off clock check holds register clock pins to 60 ps of slew at
# the typical corner, which this stage times as a scene of its own. A leaf
# whose pins pass the limit there gets a stronger buffer, or, if it is the
# strongest already, a copy that takes the sinks lying apart from the rest.
# The new cells are placed with every other cell locked, their nets are
# routed again, then timing is repaired once more. Slew is read again on
# the new wires, and a round follows while a leaf passes a limit: on the top
# of e5cf3c1 one leaf read below the limit once made stronger, and above it
# once routed again. The
# limit leaves room for the sign-off extraction, which read one pin of the
# top of e5cf3c1 at 61.3 ps. A bound at the slow corner does not stand in
# for it: on that top the clock wires' RC kept the typical slew of the long
# leaves within 10 % of the slow one, so 18 pins passed 60 ps at the typical
# corner while none passed 66.2 ps at the slow one.
# The bound of 70 ps at the slow corner stays as well, because on the top of
# 562f530 one BUFx4 leaf of ten registers spread over the center region read
# 106 ps there.
set leaf_slew_limit 57
set leaf_slew_limit_slow 70
set leaf_rounds 3
set leaf_slew_before [clock_pin_slew_max typical 45]
set leaf_cells {}
set split_cells {}
set block [ord::get_db_block]
for {set round 0} {$round < $leaf_rounds} {incr round} {
  global_route -start_incremental
  set round_cells [strengthen_clock_leaves $leaf_slew_limit_slow slow]
  lappend round_cells {*}[strengthen_clock_leaves $leaf_slew_limit typical]
  set round_splits [split_clock_leaves $leaf_slew_limit typical]
  lappend round_cells {*}$round_splits
  if {[llength $round_cells] == 0} {
    global_route -end_incremental
    break
  }
  lappend leaf_cells {*}$round_cells
  lappend split_cells {*}$round_splits
  global_connect
  $slice_master setType COVER
  set placed {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $round_cells [$inst getName]] < 0} {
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
  set rewired $round_cells
  foreach name $round_splits {
    lappend rewired $::split_leaf_source($name)
  }
  foreach name $rewired {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental
  detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -verbose 0
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
  repair_on_extracted_wires $skew_margin $hold_margin $platform/rcx_patterns.rules
  $slice_master setType $slice_type
  puts [format "clock leaves round %d: %d cells, register clock-pin slew up to %.1f ps (typical)" \
    [expr {$round + 1}] [llength $round_cells] [clock_pin_slew_max typical 45]]
}
set leaf_slew [clock_pin_slew_max typical 45]
set leaf_slew_slow 0
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew ne "" && $slew > $leaf_slew_slow} {
    set leaf_slew_slow $slew
  }
}

# scan-enable tree
# The mission constraints hold scan_en at 0, so the timer gives its tree no
# slew and the repair above leaves it alone. Limits are repaired once more
# with the case lifted.
unset_case_analysis [get_ports scan_en]
$slice_master setType COVER
repair_limits_on_extracted_wires $platform/rcx_patterns.rules
$slice_master setType $slice_type
set_case_analysis 0 [get_ports scan_en]

# fill
# Plain fillers only, because decap cells laid after routing can break
# spacing to the wires.
$slice_master setType COVER
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L \
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement
$slice_master setType $slice_type
check_slice_arms
global_connect

detailed_route -check_only -output_drc $results/6_final_drc.rpt
set markers [read_markers $results/6_final_drc.rpt]
set kinds [dict create]
foreach marker $markers {
  dict incr kinds [lindex $marker 0]
}
set marker_kinds [join [lmap {type count} $kinds { format "%s %d" $type $count }] ", "]
set wiring_faults [count_wiring_faults]

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set extra {}
lappend extra "port buffers     [llength $port_buffer_cells] restored ([join $port_buffer_cells { }])"
lappend extra [format "slice clock      %d buffers, slice registers less top mean %s ps before, %s ps after (slow, the slice's mean of %.1f ps)" \
  [llength $slice_clock_cells] [join [lmap value $slice_clock_before { format %.1f $value }] /] \
  [join [lmap value $slice_clock_after { format %.1f $value }] /] [dict get $slice_mean slow]]
lappend extra [format "routed WNS       %.1f ps (slow, before repair on extracted wires)" $routed_wns]
lappend extra [format "routed hold WNS  %.1f ps (fast, before repair on extracted wires)" $routed_hold]
lappend extra [format "shift hold WNS   %.1f ps before its repair, %.1f ps after" $shift_hold $shift_hold_repaired]
lappend extra [format "capture WNS      %.1f ps before its drive repair, %.1f ps after (slow, %d cells, %d of them to SLVT)" \
  $capture_wns $capture_wns_repaired [llength $drive_cells] [llength $flavour_cells]]
lappend extra [format "repaired WNS     %.1f ps (slow, before useful skew)" $repaired_wns]
lappend extra [format "port registers   %d kept from useful skew" [dict size $keep_apart]]
lappend extra [format "useful skew      %d buffers, output slew up to %.1f ps (slow)" [llength $skew_cells] $skew_slew]
lappend extra [format "clock leaves     %d buffers made stronger or split, register clock-pin slew up to %.1f ps (typical; %.1f before), %.1f ps (any corner)" \
  [llength $leaf_cells] $leaf_slew $leaf_slew_before $leaf_slew_slow]
lappend extra "router markers   [llength $markers] ($marker_kinds)"
lappend extra "wiring faults    $wiring_faults"
write_top_figures 6_final $extra
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded > $results/6_final_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded >> $results/6_final_paths.txt
write_failing_paths $results/6_final_failing.tsv 40

save_stage 6_final
