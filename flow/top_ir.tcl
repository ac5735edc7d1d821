source flow/common.tcl
read_lef $env(SLICE_LEF)
read_db $results/5_1_stitch.odb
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
set block_mw {}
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
  dict set block_mw [$inst getName] $power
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

# pin runs
# The sign-off drop check draws a block's current from the middle of each of
# its supply pin shapes, while the analysis here spreads it over every node of
# the pin and so misses the run along the pin. Each pin shape is therefore
# taken as its run from the middle to the nearest via of its net on either
# side, the block's current divides over its pins by their conductance, and
# the drop over that network is added to the block's worst pin. The M6
# straps reach the slice pins over V5 bars, which count as the number of cuts
# that the technology LEF's cut classes give them.
set bar_cuts {V5 {0.16 4 0.288 8 0.416 12 0.544 16}}
proc via_cuts {via} {
  global bar_cuts dbu
  set cuts 0
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {[$layer getType] ne "CUT"} {
      continue
    }
    set long [expr {max([$box xMax] - [$box xMin], [$box yMax] - [$box yMin]) / double($dbu)}]
    set short [expr {min([$box xMax] - [$box xMin], [$box yMax] - [$box yMin]) / double($dbu)}]
    if {$long <= 1.5 * $short} {
      incr cuts
      continue
    }
    set found 0
    if {[dict exists $bar_cuts [$layer getName]]} {
      foreach {length count} [dict get $bar_cuts [$layer getName]] {
        if {abs($long - $length) < 0.001} {
          incr cuts $count
          set found 1
        }
      }
    }
    if {!$found} {
      error "no cut class for a $long um bar on [$layer getName]"
    }
  }
  return $cuts
}
set pin_layers {}
dict for {name power} $block_mw {
  foreach net {VDD VSS} {
    foreach mpin [[[[$block findInst $name] getMaster] findMTerm $net] getMPins] {
      foreach box [$mpin getGeometry] {
        dict set pin_layers [[$box getTechLayer] getName] 1
      }
    }
  }
}
set vias {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL"} {
        set via [$box getTechVia]
      }
      set bottom [$via getBottomLayer]
      if {![dict exists $pin_layers [$bottom getName]]} {
        continue
      }
      lassign [$box getViaXY] x y
      dict lappend vias $net [list $x $y [expr {[[$bottom getUpperLayer] getResistance] / [via_cuts $via]}]]
    }
  }
}
set pin_drop {}
dict for {name power} $block_mw {
  set inst [$block findInst $name]
  set transform [$inst getTransform]
  foreach net {VDD VSS} {
    set conductance 0.0
    foreach mpin [[[$inst getMaster] findMTerm $net] getMPins] {
      foreach box [$mpin getGeometry] {
        set rect [$box getBox]
        $transform apply $rect
        set vertical [expr {[$rect dy] > [$rect dx]}]
        set width [expr {$vertical ? [$rect dx] : [$rect dy]}]
        set middle [expr {$vertical ? ([$rect yMin] + [$rect yMax]) / 2.0 : ([$rect xMin] + [$rect xMax]) / 2.0}]
        set sheet [[$box getTechLayer] getResistance]
        set below {}
        set above {}
        foreach via [dict get $vias $net] {
          lassign $via x y ohms
          if {$x < [$rect xMin] || $x > [$rect xMax] || $y < [$rect yMin] || $y > [$rect yMax]} {
            continue
          }
          set offset [expr {($vertical ? $y : $x) - $middle}]
          set path [expr {$sheet * abs($offset) / $width + $ohms}]
          if {$offset < 0} {
            if {$below eq "" || $path < $below} {
              set below $path
            }
          } elseif {$above eq "" || $path < $above} {
            set above $path
          }
        }
        foreach path [list $below $above] {
          if {$path ne ""} {
            set conductance [expr {$conductance + 1.0 / $path}]
          }
        }
      }
    }
    if {$conductance == 0.0} {
      error "no via of $net on the supply pins of $name"
    }
    dict set pin_drop $net $name [expr {$power * 1e-3 / $supply / $conductance}]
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
    set name [string trim [lindex $fields 0]]
    if {[dict exists $pin_drop $net $name]} {
      set drop [expr {$drop + [dict get $pin_drop $net $name]}]
    }
    set worst [expr {max($worst, $drop)}]
    if {[string match u_slice* $name]} {
      set worst_slice [expr {max($worst_slice, $drop)}]
    }
  }
  close $handle
  set pin_worst [tcl::mathfunc::max {*}[dict values [dict get $pin_drop $net]]]
  puts $report [format "%-16s pin runs up to %.2f mV, included below" $net [expr {1e3 * $pin_worst}]]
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
