source flow/common.tcl
source flow/$level/stitch.tcl
read_db $results/5_place.odb
read_sdc constraints/$level/func.sdc
source $platform/setRC.tcl
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set enable [$block findNet $scan_enable_port]
if {$enable eq "NULL"} {
  error "no net $scan_enable_port"
}

# nets of the scan enable's tree
# Repair may have built the tree of buffers and inverter pairs, so each net
# is kept with its polarity, and a pin counts only on a net of even polarity.
set enable_nets [dict create $enable 0]
set pending [list $enable]
while {[llength $pending]} {
  set pending [lassign $pending net]
  set polarity [dict get $enable_nets $net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {![$iterm isInputSignal] || ![regexp {^(BUF|INV)x} $master_name -> kind]} {
      continue
    }
    foreach out [$inst getITerms] {
      set out_net [$out getNet]
      if {[$out isOutputSignal] && $out_net ne "NULL" && ![dict exists $enable_nets $out_net]} {
        dict set enable_nets $out_net [expr {$kind eq "INV" ? 1 - $polarity : $polarity}]
        lappend pending $out_net
      }
    }
  }
}
proc on_enable {iterm} {
  global enable_nets
  set net [$iterm getNet]
  expr {[dict exists $enable_nets $net] && [dict get $enable_nets $net] == 0}
}

proc center_of {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc port_center {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set box [$bterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# scan flops and clock gates
set flops {}
set faults {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock]} {
    continue
  }
  if {[$master findMTerm GCLK] ne "NULL"} {
    if {![on_enable [$inst findITerm SE]]} {
      lappend faults "clock gate [$inst getName] has its test enable off $scan_enable_port"
    }
    continue
  }
  if {[$master findMTerm SI] eq "NULL" || [$master findMTerm SE] eq "NULL"} {
    lappend faults "register [$inst getName] ([$master getName]) has no scan input"
    continue
  }
  if {![on_enable [$inst findITerm SE]]} {
    lappend faults "scan flop [$inst getName] has SE off $scan_enable_port"
  }
  lappend flops $inst
}
if {[llength $faults]} {
  error "scan faults before stitching:\n[join [lrange $faults 0 19] \n]"
}
set flop_count [llength $flops]
if {$flop_count < $chain_count} {
  error "$flop_count scan flops for $chain_count chains"
}

# placement order
# Flops are taken band by band from the bottom, left to right in even bands
# and right to left in odd ones.
set band [expr {round($band_height * $dbu)}]
set keyed {}
foreach inst $flops {
  lassign [center_of $inst] x y
  set row [expr {$y / $band}]
  lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
}
set ordered [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]

# chains
# Consecutive runs of the order, lengths one apart at most. Each run starts
# at whichever end lies nearer its scan input.
set chains {}
set start 0
for {set c 0} {$c < $chain_count} {incr c} {
  set length [expr {$flop_count / $chain_count + ($c < $flop_count % $chain_count ? 1 : 0)}]
  set chain [lrange $ordered $start [expr {$start + $length - 1}]]
  set start [expr {$start + $length}]
  set input [port_center "$scan_in_port\[$c\]"]
  if {[distance [center_of [lindex $chain end]] $input] < [distance [center_of [lindex $chain 0]] $input]} {
    set chain [lreverse $chain]
  }
  lappend chains $chain
}

# A chain that ends on a synchronizer's first stage would carry a
# metastable bit into the next level's capture, so the last other flop of
# the chain is moved behind it.
proc is_sync_first {inst} {
  global sync_first_stages
  foreach pattern $sync_first_stages {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}
set moved 0
set fixed {}
foreach chain $chains {
  if {[is_sync_first [lindex $chain end]]} {
    set j [expr {[llength $chain] - 2}]
    while {$j >= 0 && [is_sync_first [lindex $chain $j]]} {
      incr j -1
    }
    if {$j < 0} {
      error "a chain holds only synchronizer first stages"
    }
    set chain [concat [lreplace $chain $j $j] [list [lindex $chain $j]]]
    incr moved
  }
  lappend fixed $chain
}
set chains $fixed

# wiring
set lockup [$db findMaster $lockup_master]
if {$lockup eq "NULL"} {
  error "no master $lockup_master"
}
set buffer_master [$db findMaster $port_buffer]
if {$buffer_master eq "NULL"} {
  error "no master $port_buffer"
}
set stitch_length 0
for {set c 0} {$c < $chain_count} {incr c} {
  set chain [lindex $chains $c]
  set previous [port_net "$scan_in_port\[$c\]"]
  set previous_place [port_center "$scan_in_port\[$c\]"]
  foreach inst $chain {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set place [center_of $inst]
    set stitch_length [expr {$stitch_length + [distance $previous_place $place]}]
    set previous_place $place
    set previous [[$inst findITerm QN] getNet]
  }

  # the tied output gives way to the lockup latch
  set output [port_net "$scan_out_port\[$c\]"]
  foreach iterm [$output getITerms] {
    set driver [$iterm getInst]
    if {[[$driver getMaster] getName] ne $lockup_master && [$iterm isOutputSignal]} {
      if {[llength [[$driver getMaster] getMTerms]] > 3} {
        error "$scan_out_port\[$c\] is driven by [$driver getName], which is no tie cell"
      }
      odb::dbInst_destroy $driver
    }
  }
  set last [lindex $chain end]
  set latch [odb::dbInst_create $block $lockup scan_lockup_$c]
  [$latch findITerm CLK] connect [[$last findITerm CLK] getNet]
  [$latch findITerm D] connect $previous

  set box [$last getBBox]
  $latch setLocation [$box xMin] [$box yMin]
  $latch setPlacementStatus PLACED

  # The latch stays by the chain's last flop, since the port registers
  # crowd the edge. A buffer at the port drives the pin and the wire
  # outside, which the latch is too weak for.
  set latch_net [odb::dbNet_create $block scan_lockup_net_$c]
  [$latch findITerm Q] connect $latch_net
  set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$c]
  [$buffer findITerm A] connect $latch_net
  [$buffer findITerm Y] connect $output
  set pin_box [[lindex [$output getBTerms] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin]), [$core xMax] - [$buffer_master getWidth])}]
  set y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin]), [$core yMax] - [$buffer_master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}
global_connect

# chain trace
# Each chain is followed from its input port through SI and QN to the latch
# and the output port. Every scan flop must be met exactly once.
set met [dict create]
set lengths {}
set faults {}
for {set c 0} {$c < $chain_count} {incr c} {
  set net [port_net "$scan_in_port\[$c\]"]
  set length 0
  set last ""
  while 1 {
    set next {}
    foreach iterm [$net getITerms] {
      set pin [[$iterm getMTerm] getName]
      set master_name [[[$iterm getInst] getMaster] getName]
      if {$pin eq "SI" || ($pin eq "D" && $master_name eq $lockup_master)} {
        lappend next $iterm
      }
    }
    if {[llength $next] != 1} {
      lappend faults "chain $c: net [$net getName] feeds [llength $next] scan inputs"
      break
    }
    set inst [[lindex $next 0] getInst]
    if {[[$inst getMaster] getName] eq $lockup_master} {
      set out_net [[$inst findITerm Q] getNet]
      foreach iterm [$out_net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] eq $port_buffer} {
          set out_net [[[$iterm getInst] findITerm Y] getNet]
          break
        }
      }
      set out_port [lindex [$out_net getBTerms] 0]
      if {$out_port eq "" || [$out_port getName] ne "$scan_out_port\[$c\]"} {
        lappend faults "chain $c: latch [$inst getName] does not drive $scan_out_port\[$c\]"
      }
      if {[[$inst findITerm CLK] getNet] ne [[$last findITerm CLK] getNet]} {
        lappend faults "chain $c: latch [$inst getName] is not clocked with the last flop"
      }
      break
    }
    if {[dict exists $met $inst]} {
      lappend faults "chain $c: [$inst getName] met twice"
      break
    }
    dict set met $inst $c
    incr length
    set last $inst
    set net [[$inst findITerm QN] getNet]
  }
  if {$last ne "" && [is_sync_first $last]} {
    lappend faults "chain $c ends on the synchronizer stage [$last getName]"
  }
  lappend lengths $length
}
if {[dict size $met] != $flop_count} {
  lappend faults "[dict size $met] of $flop_count scan flops are on a chain"
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
set mean [expr {double([tcl::mathop::+ {*}$lengths]) / $chain_count}]
set spread [expr {($longest - $shortest) / $mean}]
if {$spread > $length_tolerance} {
  lappend faults [format "chain lengths %d to %d differ by %.1f%% of the mean" $shortest $longest [expr {100 * $spread}]]
}
if {[llength $faults]} {
  error "scan chain faults:\n[join [lrange $faults 0 19] \n]"
}

# legalize the latches and buffer the longer stitches
detailed_placement
estimate_parasitics -placement
repair_design
detailed_placement
check_placement
estimate_parasitics -placement

set report [open $results/5_1_stitch_figures.txt w]
puts $report "chains           $chain_count"
puts $report "scan flops       $flop_count"
puts $report "chain lengths    $shortest to $longest ([format %.2f [expr {100 * $spread}]]% of the mean)"
puts $report "lockup latches   $chain_count ($lockup_master)"
puts $report "ends moved       $moved (synchronizer first stages)"
puts $report [format "stitch wire      %.0f um (Manhattan, pin to pin)" [expr {$stitch_length / double($dbu)}]]
puts $report [format "setup WNS        %.1f ps" [worst_slack -max]]
puts $report [format "setup TNS        %.1f ps" [total_negative_slack -max]]
close $report
puts "scan chains: $chain_count, $flop_count flops, lengths $shortest to $longest"

save_stage 5_1_stitch
