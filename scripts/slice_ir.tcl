set platform $env(PLATFORM_DIR)
set out_dir $env(OUT_DIR)
foreach file [list $env(SOURCE_DB) $env(SLICE_SPEF)] {
  if {![file exists $file]} {
    error "no input $file"
  }
}

# libraries, slow corner
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach name $env(MACROS) {
  read_lef $platform/lef/$name.lef
}
foreach flavor {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    foreach file [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}_SS_nldm_2*.lib.gz] {
      read_liberty $file
    }
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavor}_SS_nldm_220123.lib
}
foreach name $env(MACROS) {
  read_liberty $platform/lib/NLDM/$name.lib
}
read_db $env(SOURCE_DB)
read_sdc constraints/wsb_slice/func.sdc
set_propagated_clock [all_clocks]
read_spef $env(SLICE_SPEF)

# The platform gives M8 and M9 no resistance, and the analysis stops without
# one, so they take the values of the extraction rules.
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# loads
# Cells draw their vectorless power at an activity of 0.1 and each SRAM the
# power of the requirements at 1.2 GHz, as in the top's drop run.
set sram_mw {fakeram_256x64 3.0 fakeram7_128x64 2.0 fakeram_32x46 1.0}
set_power_activity -global -activity 0.1
set block [ord::get_db_block]
set sram_total 0.0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[dict exists $sram_mw $master_name]} {
    set power [dict get $sram_mw $master_name]
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$power * 1e-3}]
    set sram_total [expr {$sram_total + $power}]
  }
}
with_output_to_variable power_report {report_power}
if {![regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $power_report -> total_watts]
    || ![regexp -line {^Macro\s+\S+\s+\S+\s+\S+\s+(\S+)} $power_report -> macro_watts]} {
  error "no total or macro row in the power report"
}
set load_mw [expr {1e3 * ($total_watts - $macro_watts) + $sram_total}]
set handle [open $out_dir/slice_ir_power.txt w]
puts $handle $power_report
close $handle

# sources
# The top's M6 straps cross the slice's M5 supply pins every 10.8 um, so each
# pin is fed at that pitch along its length, over the strap's width.
set supply 0.7
set feed_pitch 10.8
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set feeds {}
foreach net {VDD VSS} {
  set points {}
  set bterm [$block findBTerm $net]
  if {$bterm eq "NULL"} {
    error "the slice has no $net pin"
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne "M5"} {
        continue
      }
      set x0 [expr {[$box xMin] / double($dbu)}]
      set y0 [expr {[$box yMin] / double($dbu)}]
      set x1 [expr {[$box xMax] / double($dbu)}]
      set y1 [expr {[$box yMax] / double($dbu)}]
      set width [expr {min($x1 - $x0, $y1 - $y0)}]
      set vertical [expr {$y1 - $y0 > $x1 - $x0}]
      set length [expr {$vertical ? $y1 - $y0 : $x1 - $x0}]
      set count [expr {max(1, int(floor($length / $feed_pitch)))}]
      set step [expr {$length / $count}]
      for {set i 0} {$i < $count} {incr i} {
        set along [expr {($i + 0.5) * $step}]
        set x [expr {$vertical ? ($x0 + $x1) / 2 : $x0 + $along}]
        set y [expr {$vertical ? $y0 + $along : ($y0 + $y1) / 2}]
        lappend points [format "%.3f, %.3f, %.3f, %s" $x $y $width [expr {$net eq "VDD" ? $supply : 0}]]
      }
    }
  }
  if {![llength $points]} {
    error "the slice's $net pin has no shape on M5"
  }
  dict set feeds $net $points
}

# drop per rail
set report [open $out_dir/slice_ir.txt w]
puts $report [format "supply           %.2f V" $supply]
puts $report [format "power            %.1f mW (cells at activity 0.1 and %.1f mW of SRAMs)" $load_mw $sram_total]
foreach net {VDD VSS} {
  set source_file $out_dir/slice_ir_$net.vsrc
  set handle [open $source_file w]
  puts $handle [join [dict get $feeds $net] \n]
  close $handle
  set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $supply : 0}]
  analyze_power_grid -net $net -vsrc $source_file -voltage_file $out_dir/slice_ir_$net.csv

  # worst node, read back from the voltage file
  set worst ""
  set handle [open $out_dir/slice_ir_$net.csv]
  gets $handle
  while {[gets $handle line] >= 0} {
    set fields [split $line ,]
    set voltage [lindex $fields end]
    if {![string is double -strict $voltage]} {
      continue
    }
    set drop [expr {$net eq "VDD" ? $supply - $voltage : $voltage}]
    if {$worst eq "" || $drop > $worst} {
      set worst $drop
      set worst_at [lindex $fields 0]
    }
  }
  close $handle
  if {$worst eq ""} {
    error "no node voltage in $out_dir/slice_ir_$net.csv"
  }
  puts $report [format "%-16s worst %.2f mV (%.2f%%) at %s, %d feeds on M5" \
    $net [expr {1e3 * $worst}] [expr {100 * $worst / $supply}] $worst_at [llength [dict get $feeds $net]]]
}
close $report
puts [read [open $out_dir/slice_ir.txt]]
