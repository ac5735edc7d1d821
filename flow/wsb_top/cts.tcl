source flow/common.tcl
source flow/wsb_top/corners.tcl
source flow/wsb_top/figures.tcl
set stage_started [clock milliseconds]
set_thread_count $env(THREADS)
read_lef $env(SLICE_LEF)
load_top_corners
read_db $results/5_1_stitch.odb
read_sdc constraints/$level/func.sdc
source $platform/setRC.tcl

# The trunk runs up the vertical channel, so the tree may use M6 and M7 as
# well, which are free between the slices.
set clock_layers M4-M7
set_wire_rc -clock -layers {M5 M6}
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* ICG* DHL* DLL*}
set_routing_layers -signal M2-M7 -clock $clock_layers

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set slice_master [$db findMaster wsb_slice]
set slice_type [$slice_master getType]

# The edge regions have held the port registers in the strips through
# placement. The tree builder keeps its buffers out of a region whose group
# they do not join, which sent the strip registers' clocks 100 um and more
# round the slices and made them 260 ps late, so the regions go now.
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# SRAM clock pins
# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well before the registers. Their pins leave the clock net here and join the
# nearest leaf of the register tree afterwards. The registers that share each
# pin's net are noted, so that the leaf is taken from their tree.
set macro_clocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || $master eq $slice_master} {
    continue
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    error "[$inst getName] has no clock on clk"
  }
  set peers {}
  foreach iterm [$net getITerms] {
    set peer [$iterm getInst]
    if {[[$peer getMaster] isSequential] && ![[$peer getMaster] isBlock] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend peers $peer
    }
  }
  if {![llength $peers]} {
    error "no register shares the clock net [$net getName] of [$inst getName]"
  }
  lappend macro_clocks [list $pin $peers]
  $pin disconnect
}

# tree
# The slices' clock pins are sinks with the insertion delay that their
# views give, so the top's registers are balanced against the slices'
# registers rather than against the pins. The slices are cover cells while
# the tree is built and legalized, so that its cells may stand in the
# notches. The blockages over each L keep them off the arms.
set slice_pins {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $slice_master} {
    lappend slice_pins [$inst findITerm core_clk]
  }
}
$slice_master setType COVER
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -root_buf BUFx16f_ASAP7_75t_L -max_skew 25

set hooked {}
foreach entry $macro_clocks {
  lassign $entry pin peers
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach peer $peers {
    set leaf [[$peer findITerm CLK] getNet]
    set driver [$leaf getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set driver_box [[$driver getInst] getBBox]
    set distance [expr {abs(([$driver_box xMin] + [$driver_box xMax]) / 2 - $x) + abs(([$driver_box yMin] + [$driver_box yMax]) / 2 - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no driven leaf net for [[$pin getInst] getName]"
  }
  $pin connect $best
  lappend hooked [format "%s on %s, %.1f um from its driver" [[$pin getInst] getName] [$best getName] [expr {$best_distance / double($dbu)}]]
}
puts "SRAM clock pins:\n[join $hooked \n]"

# The SRAM clock pins load the leaves they joined, and a long leaf with one
# of them passed 60 ps of clock slew at the typical corner. Long clock wires
# get a buffer.
repair_clock_nets

# Every slice clock pin must hang on a buffer of the tree.
foreach pin $slice_pins {
  set driver [[$pin getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    error "[[$pin getInst] getName]/core_clk is not driven by the tree"
  }
  puts "[[$pin getInst] getName]/core_clk on [[$pin getNet] getName], driven by [[$driver getInst] getName]"
}

# Port budgets count from the tree's mean arrival, so the constraints are
# read again now that the tree stands.
set ::clock_tree_built 1
read_sdc constraints/$level/func.sdc
set_propagated_clock [all_clocks]

# The lockup latches launch scan_out on the falling edge. It is read in
# shift mode only, where the period is 10 ns.
set_false_path -setup -to [get_ports scan_out*]
estimate_parasitics -placement
set built_wns [worst_slack -max -scene slow]
set built_hold [worst_slack -min -scene fast]
set built_clock [clock_figures]

# setup and hold of the mission paths
# scan_en is freed for the design repair, which leaves a net under case
# analysis as it is, so that its tree is buffered like any other net.
set setup_margin 5
set hold_margin 5
unset_case_analysis [get_ports scan_en]
set_max_fanout 24 [current_design]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
estimate_parasitics -placement

# Shift paths run from QN to SI only with scan_en high. Their hold is
# repaired with the enable held high for the while, and setup is checked at
# the mission period, which is far tighter than the shift period.
set_case_analysis 1 [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin
set shift_hold [worst_slack -min -scene fast]
set_case_analysis 0 [get_ports scan_en]
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement
$slice_master setType $slice_type
estimate_parasitics -placement
check_slice_arms

set extra {}
lappend extra [format "setup WNS built  %.1f ps (slow, before repair)" $built_wns]
lappend extra [format "hold WNS built   %.1f ps (fast, before repair)" $built_hold]
lappend extra [format "shift hold WNS   %.1f ps (fast, scan_en high)" $shift_hold]
lappend extra "scan_en tree     [enable_tree]"
lappend extra {*}[lmap line $built_clock { string cat "built " $line }]
write_top_figures 5_2_cts $extra
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded > $results/5_2_cts_paths.txt
write_failing_paths $results/5_2_cts_failing.tsv 60
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded >> $results/5_2_cts_paths.txt
report_cts -out_file $results/5_2_cts_tree.txt

save_stage 5_2_cts
