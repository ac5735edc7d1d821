source flow/common.tcl
source flow/stage_report.tcl
source flow/$level/cts.tcl
load_fast_corner
read_db $results/5_1_stitch.odb
read_sdc constraints/$level/func.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layers [split $clock_layers -]
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# SRAM clock pins
# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well before the registers. Their pins leave the clock net here and join the
# nearest leaf of the register tree afterwards. The registers that share each
# pin's net are noted, so that the leaf is taken from their tree.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm $macro_clock_pin]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    error "[$inst getName] has no clock on $macro_clock_pin"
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

clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $max_skew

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

# Port budgets count from the tree's mean arrival, so the constraints are
# read again now that the tree stands.
set ::clock_tree_built 1
read_sdc constraints/$level/func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set built_wns [worst_slack -max -scene slow]
set built_hold [worst_slack -min -scene fast]

# setup and hold of the mission paths
# scan_en is freed for the design repair, which leaves a net under case
# analysis as it is, so that its tree is buffered like any other net.
unset_case_analysis [get_ports $scan_enable_port]
repair_design
set_case_analysis 0 [get_ports $scan_enable_port]
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
estimate_parasitics -placement

# Shift paths run from QN to SI only with scan_en high. Their hold is
# repaired with the enable held high for the while, and setup is checked at
# the mission period, which is far tighter than the shift period.
set_case_analysis 1 [get_ports $scan_enable_port]
repair_timing -hold -hold_margin $hold_margin
set shift_hold [worst_slack -min -scene fast]
set_case_analysis 0 [get_ports $scan_enable_port]
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement
estimate_parasitics -placement

# high-fanout trees
proc tree_of {net} {
  set buffers 0
  set sinks 0
  set widest 0
  set depth 0
  set level [list $net]
  while {[llength $level]} {
    incr depth
    set next {}
    foreach net $level {
      set loads 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        incr loads
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV)x} [[$inst getMaster] getName]]} {
          incr buffers
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend next [$out getNet]
            }
          }
        } else {
          incr sinks
        }
      }
      set widest [expr {max($widest, $loads)}]
    }
    set level $next
  }
  format "%d sinks, %d buffers and inverters, %d levels, fanout at most %d" $sinks $buffers $depth $widest
}
set reset_flop [lindex [get_cells $reset_register] 0]
set reset_net [$block findNet [get_full_name [get_nets -of_objects [get_pins -of_objects $reset_flop -filter "direction == output"]]]]
set extra {}
lappend extra [format "setup WNS built  %.1f ps (slow, before repair)" $built_wns]
lappend extra [format "hold WNS built   %.1f ps (fast, before repair)" $built_hold]
lappend extra [format "shift hold WNS   %.1f ps (fast, scan_en high)" $shift_hold]
lappend extra "scan_en tree      [tree_of [$block findNet $scan_enable_port]]"
lappend extra "reset tree        [tree_of $reset_net]"
write_figures 5_2_cts $extra
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded > $results/5_2_cts_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded >> $results/5_2_cts_paths.txt
report_cts -out_file $results/5_2_cts_tree.txt

save_stage 5_2_cts
