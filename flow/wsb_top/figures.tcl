# slice L
# Each slice's L is read from its OVERLAP obstructions and placed as the
# instance is, as {instance box} pairs.
proc slice_arms {} {
  set block [ord::get_db_block]
  set arms {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "wsb_slice"} {
      continue
    }
    set transform [$inst getTransform]
    foreach box [[$inst getMaster] getObstructions] {
      if {[[$box getTechLayer] getName] eq "OVERLAP"} {
        set arm [$box getBox]
        $transform apply $arm
        lappend arms $inst $arm
      }
    }
  }
  if {[llength $arms] != 16} {
    error "expected two OVERLAP rectangles for each slice, found [expr {[llength $arms] / 2}]"
  }
  return $arms
}

# No cell and no SRAM may overlap a slice's L.
proc check_slice_arms {} {
  set block [ord::get_db_block]
  set arms [slice_arms]
  set on_arms 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "wsb_slice"} {
      continue
    }
    set box [$inst getBBox]
    foreach {slice arm} $arms {
      if {[$box xMin] < [$arm xMax] && [$box xMax] > [$arm xMin]
          && [$box yMin] < [$arm yMax] && [$box yMax] > [$arm yMin]} {
        incr on_arms
        if {$on_arms <= 10} {
          puts "on a slice L: [$inst getName]"
        }
        break
      }
    }
  }
  if {$on_arms > 0} {
    error "$on_arms instances overlap a slice L"
  }
  puts "L check: no instance overlaps a slice L"
}

# The center region is the bounding box of the four notches, channels
# included. Each notch is its slice's bounding box less the L, whose
# narrower arm gives the notch's height.
proc center_region {} {
  set center {}
  foreach {slice arm} [slice_arms] {
    dict lappend by_slice $slice $arm
  }
  dict for {slice arms} $by_slice {
    set outline [$slice getBBox]
    set narrow [lindex [lsort -command {apply {{a b} { expr {[$a dx] - [$b dx]} }}} $arms] 0]
    if {[$narrow xMin] == [$outline xMin]} {
      set notch [list [$narrow xMax] [$narrow yMin] [$outline xMax] [$narrow yMax]]
    } else {
      set notch [list [$outline xMin] [$narrow yMin] [$narrow xMin] [$narrow yMax]]
    }
    if {$center eq ""} {
      set center $notch
    } else {
      lassign $center x0 y0 x1 y1
      lassign $notch nx0 ny0 nx1 ny1
      set center [list [expr {min($x0, $nx0)}] [expr {min($y0, $ny0)}] [expr {max($x1, $nx1)}] [expr {max($y1, $ny1)}]]
    }
  }
  return $center
}

# Cell count and the use of the center region by cells, taps and SRAMs.
proc center_figures {} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  lassign [center_region] x0 y0 x1 y1
  set cells 0
  set cell_area 0.0
  set center_cells 0
  set center_area_used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq "wsb_slice" || [$master isFiller]} {
      continue
    }
    set box [$inst getBBox]
    set area [expr {[$box dx] * [$box dy] / double($dbu) / $dbu}]
    set kind [$master getType]
    set counted [expr {![$master isBlock] && $kind ni {CORE_WELLTAP ENDCAP_PRE ENDCAP_POST ENDCAP}}]
    if {$counted} {
      incr cells
      set cell_area [expr {$cell_area + $area}]
    }
    if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
      set center_area_used [expr {$center_area_used + $area}]
      if {$counted} {
        incr center_cells
      }
    }
  }
  set center_area [expr {($x1 - $x0) * ($y1 - $y0) / double($dbu) / $dbu}]
  list \
    [format "cells            %d (without taps, endcaps and fillers), %.1f um2" $cells $cell_area] \
    [format "center cells     %d" $center_cells] \
    [format "center use       %.1f %% (cells, taps and SRAMs over the %.0f um2 region)" \
      [expr {100 * $center_area_used / $center_area}] $center_area]
}

# clock arrival
# The mean of early and late arrival of the rising edge of core_clk at a
# pin, less the clock's own edge, in ps.
proc rise_arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {[regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  error "no rising core_clk arrival at [get_full_name $pin] in $scene"
}

# The slice view gives the latency from its clock pin to its registers as
# min_clock_tree_path and max_clock_tree_path. The first value of each
# table, at the sharpest edge, stands for the slice's own insertion delay.
proc slice_insertion {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  set values {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set at [string first "timing_type : $kind" $text]
    if {$at < 0 || ![regexp -start $at {cell_rise\([^)]*\)\s*\{\s*values\(\"([-0-9.]+)} $text -> value]} {
      error "$file has no $kind"
    }
    lappend values $value
  }
  return $values
}

# Insertion delay and skew of the top's registers against the slices'
# registers behind their clock pins, per scene.
proc clock_figures {} {
  global env
  set lines {}
  foreach scene {slow fast} {
    lassign [slice_insertion $env(SLICE_LIB_[string toupper $scene])] inner_min inner_max
    set inner [expr {($inner_min + $inner_max) / 2}]
    set top [mean_clock_arrival core_clk $scene]
    set pins {}
    foreach pin [get_pins */core_clk] {
      if {[get_property [get_property $pin instance] ref_name] eq "wsb_slice"} {
        lappend pins [rise_arrival $pin $scene]
      }
    }
    set pin_min [tcl::mathfunc::min {*}$pins]
    set pin_max [tcl::mathfunc::max {*}$pins]
    set offsets [lmap {pin time} [dict get [::clock_arrival::sinks core_clk] $scene] { expr {$time - $top} }]
    lappend lines [format "%-5s top registers mean insertion %.1f ps, %d registers from %.1f to %.1f ps off it" \
      $scene $top [llength $offsets] [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
    lappend lines [format "%-5s slice clock pins %.1f to %.1f ps, registers behind them %.1f to %.1f ps (view %.1f to %.1f)" \
      $scene $pin_min $pin_max [expr {$pin_min + $inner_min}] [expr {$pin_max + $inner_max}] $inner_min $inner_max]
    lappend lines [format "%-5s slice registers less top mean %.1f to %.1f ps (mean of the view)" \
      $scene [expr {$pin_min + $inner - $top}] [expr {$pin_max + $inner - $top}]]
  }
  return $lines
}

proc captured_report {command} {
  with_output_to_variable text $command
  string trim $text
}

# Figures of a stage, one per line, in results/NAME_figures.txt, with the
# clock reports of both scenes once the tree stands. Extra lines come from
# the caller.
proc write_top_figures {name {extra {}}} {
  global results stage_started
  set lines {}
  lappend lines [format "runtime          %.0f s" [expr {([clock milliseconds] - $stage_started) / 1000.0}]]
  lappend lines [format "slow  setup WNS  %.1f ps" [worst_slack -max -scene slow]]
  lappend lines [format "slow  setup TNS  %.1f ps" [total_negative_slack -max -scene slow]]
  lappend lines [format "fast  hold WNS   %.1f ps" [worst_slack -min -scene fast]]
  lappend lines [format "fast  hold TNS   %.1f ps" [total_negative_slack -min -scene fast]]
  lappend lines [format "slow  hold WNS   %.1f ps" [worst_slack -min -scene slow]]
  lappend lines {*}[center_figures]
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    lappend lines {*}[clock_figures]
  }
  lappend lines {*}$extra
  set report [open $results/${name}_figures.txt w]
  puts $report [join $lines \n]
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    foreach scene {slow fast} {
      puts $report "\n$scene corner"
      puts $report [captured_report "report_clock_latency -scenes $scene -digits 1"]
      puts $report [captured_report "report_clock_skew -setup -scenes $scene -digits 1"]
      puts $report [captured_report "report_clock_skew -hold -scenes $scene -digits 1"]
    }
  }
  close $report
  puts [join $lines \n]
}

# A net's tree of buffers and inverters: sinks, cells, levels and the
# largest fanout on one net.
proc fanout_tree {net} {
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
        if {[regexp {^(BUF|INV|CKINVDC)x} [[$inst getMaster] getName]]} {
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

proc enable_tree {} {
  fanout_tree [[ord::get_db_block] findNet scan_en]
}

# scan_en tree
# Placement leaves scan_en as repair found it under case analysis: chains of
# repeaters with up to 1,700 loads on one net. The old buffers and inverters
# are taken out and the tree is built anew level by level. At each level
# the loads are taken in bands across the die, each band about as high as
# a group is wide, and every run of max_fanout loads gets a buffer at its
# centre. Repair then mends slew on the longer nets with the case lifted.
# A sink behind an odd number of inverters stops the stage.
proc rebuild_enable_tree {max_fanout leaf_buffer upper_buffer} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set root [$block findNet scan_en]
  set polarity [dict create $root 0]
  set pending [list $root]
  set cells {}
  set sinks {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    set level [dict get $polarity $net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![regexp {^(BUF|INV|CKINVDC)x} [[$inst getMaster] getName] -> kind]} {
        if {$level} {
          error "[$inst getName]/[[$iterm getMTerm] getName] takes scan_en inverted"
        }
        lappend sinks $iterm
        continue
      }
      lappend cells $inst
      foreach out [$inst getITerms] {
        set out_net [$out getNet]
        if {[$out isOutputSignal] && $out_net ne "NULL" && ![dict exists $polarity $out_net]} {
          dict set polarity $out_net [expr {$kind eq "BUF" ? $level : 1 - $level}]
          lappend pending $out_net
        }
      }
    }
  }
  foreach iterm $sinks {
    if {[$iterm getNet] ne $root} {
      $iterm disconnect
      $iterm connect $root
    }
  }
  foreach inst $cells {
    odb::dbInst_destroy $inst
  }
  foreach net [dict keys $polarity] {
    if {$net ne $root} {
      odb::dbNet_destroy $net
    }
  }

  set die [$block getDieArea]
  set loads $sinks
  set level 0
  set added 0
  while {[llength $loads] > $max_fanout} {
    incr level
    set master [$db findMaster [expr {$level == 1 ? $leaf_buffer : $upper_buffer}]]
    set band [expr {max(1, int(sqrt(double([$die dx]) * [$die dy] * $max_fanout / [llength $loads])))}]
    set keyed {}
    foreach iterm $loads {
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      set row [expr {$y / $band}]
      lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $iterm $x $y]
    }
    set keyed [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
    set next {}
    for {set start 0} {$start < [llength $keyed]} {incr start $max_fanout} {
      set group [lrange $keyed $start [expr {$start + $max_fanout - 1}]]
      set buffer [odb::dbInst_create $block $master scan_en_tree_${level}_[incr added]]
      set net [odb::dbNet_create $block scan_en_net_${level}_${added}]
      set sum_x 0
      set sum_y 0
      foreach entry $group {
        lassign $entry row key iterm x y
        $iterm disconnect
        $iterm connect $net
        incr sum_x $x
        incr sum_y $y
      }
      [$buffer findITerm Y] connect $net
      [$buffer findITerm A] connect $root
      $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $buffer setPlacementStatus PLACED
      lappend next [$buffer findITerm A]
    }
    set loads $next
  }
  global_connect
  puts "scan_en: [llength $cells] buffers and inverters taken out, [llength $sinks] sinks, $added buffers in $level levels"
  unset_case_analysis [get_ports scan_en]
  estimate_parasitics -placement
  repair_design
  set_case_analysis 0 [get_ports scan_en]
}
