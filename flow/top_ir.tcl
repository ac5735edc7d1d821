source flow/common.tcl
read_lef $env(SLICE_LEF)
read_db $results/5_place.odb
read_sdc constraints/$level/func.sdc

# resistance
# Every metal and cut layer takes the sheet and cut resistance that the
# sign-off drop check takes for the kit, in ohms per square and per cut.
set layer_ohms {
  M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.38 M7 0.401 M8 0.401 M9 0.401 Pad 0.401
  V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3
}
set tech [ord::get_db_tech]
foreach {layer ohms} $layer_ohms {
  [$tech findLayer $layer] setResistance $ohms
}

# loads
# Each slice is a current sink at the middles of its M5 supply pins. Its
# power is that of the placed slice at an activity of 0.1 (76.3 mW of logic,
# no clock tree yet) and its nine SRAMs at the powers of the requirements
# (18.0 mW).
# Each top SRAM carries its own power from the requirements, and the top's
# cells their Liberty power at the same activity.
set slice_mw 94.3
set sram_mw {fakeram7_256x32 2.0 fakeram7_64x28 0.8}
set_power_activity -global -activity 0.1
set block [ord::get_db_block]
set sink_mw 0.0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {$master_name eq "wsb_slice"} {
    set power $slice_mw
  } elseif {[dict exists $sram_mw $master_name]} {
    set power [dict get $sram_mw $master_name]
  } else {
    continue
  }
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {$power * 1e-3}]
  set sink_mw [expr {$sink_mw + $power}]
}
report_power > $results/top_ir_power.txt

# bumps
# Bumps stand on a 50 um grid centred on the die, VDD where the row and
# column indices add up to an even number and VSS elsewhere. Each feeds its
# rail over a 16 um pad on M9.
set supply 0.63
set bump_pitch 50.0
set pad_size 16
set die [$block getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set columns [expr {int(floor(($die_width - $pad_size) / $bump_pitch)) + 1}]
set rows [expr {int(floor(($die_height - $pad_size) / $bump_pitch)) + 1}]
set x_start [expr {($die_width - ($columns - 1) * $bump_pitch) / 2}]
set y_start [expr {($die_height - ($rows - 1) * $bump_pitch) / 2}]
set sources {VDD {} VSS {}}
for {set i 0} {$i < $columns} {incr i} {
  for {set j 0} {$j < $rows} {incr j} {
    set net [expr {($i + $j) % 2 ? "VSS" : "VDD"}]
    dict lappend sources $net [format "%.3f, %.3f, %d, %s" \
      [expr {$x_start + $i * $bump_pitch}] [expr {$y_start + $j * $bump_pitch}] $pad_size \
      [expr {$net eq "VDD" ? $supply : 0}]]
  }
}

# drop per rail
# The top's share is the drop from the bumps to the slice pins and the top's
# own cells, against 2.0% of the supply.
set limit_pct 2.0
set report [open $results/top_ir.txt w]
puts $report [format "bumps            %d x %d at %.0f um, %d um pads on M9" $columns $rows $bump_pitch $pad_size]
puts $report [format "supply           %.2f V (slow corner)" $supply]
puts $report [format "sinks            %.1f mW in the slices and SRAMs, top cells as reported" $sink_mw]
set failed 0
foreach net {VDD VSS} {
  set source_file $results/top_ir_$net.vsrc
  set handle [open $source_file w]
  puts $handle [join [dict get $sources $net] "\n"]
  close $handle
  set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $supply : 0}]
  analyze_power_grid -net $net -vsrc $source_file -voltage_file $results/top_ir_$net.csv

  # worst node, read back from the voltage file
  set worst 0.0
  set worst_slice 0.0
  set handle [open $results/top_ir_$net.csv]
  gets $handle
  while {[gets $handle line] >= 0} {
    set fields [split $line ,]
    set voltage [lindex $fields end]
    if {![string is double -strict $voltage]} {
      continue
    }
    set drop [expr {$net eq "VDD" ? $supply - $voltage : $voltage}]
    set worst [expr {max($worst, $drop)}]
    if {[string match u_slice* [string trim [lindex $fields 0]]]} {
      set worst_slice [expr {max($worst_slice, $drop)}]
    }
  }
  close $handle
  set worst_pct [expr {100 * $worst / $supply}]
  puts $report [format "%-16s worst %.2f mV (%.2f%%), at slice pins %.2f mV (%.2f%%), limit %.1f%%" \
    $net [expr {1e3 * $worst}] $worst_pct [expr {1e3 * $worst_slice}] [expr {100 * $worst_slice / $supply}] $limit_pct]
  if {$worst_pct > $limit_pct} {
    incr failed
  }
}
close $report
puts [read [open $results/top_ir.txt]]
if {$failed} {
  error "the top's drop exceeds $limit_pct% on $failed rails"
}
