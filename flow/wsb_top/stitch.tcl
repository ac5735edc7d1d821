source flow/common.tcl
source flow/wsb_top/corners.tcl
source flow/wsb_top/figures.tcl
read_lef $env(SLICE_LEF)
read_slice_view slow
read_db $results/5_place.odb

# The grid's M6 straps beside the die-wide pairs come first, after placement.
source flow/wsb_top/side_bands.tcl

read_sdc constraints/$level/func.sdc
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* ICG* DHL* DLL*}
set_routing_layers -signal M2-M7
set stage_started [clock milliseconds]

# The slices' chains run straight from scan_in and scan_out bits 8 and up,
# so only the top's own eight chains are stitched here.
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set chain_count 8
set length_tolerance 0.02
set band_height 2.16
set lockup_master DLLx1_ASAP7_75t_R
set sync_first_stages {*stage1*}
set enable_fanout 24

# The TAP's flops run on tck, which idles during shift, and have no scan twin.
set allowed_plain_registers 64
set plain_tree tck

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set enable [$block findNet $scan_enable_port]
if {$enable eq "NULL"} {
  error "no net $scan_enable_port"
}

# nets of the scan enable's tree
# Repair may have built the tree of buffers and inverter pairs, clock
# inverters among them, so each net is kept with its polarity, and a pin
# counts only on a net of even polarity.
set enable_nets [dict create $enable 0]
set pending [list $enable]
while {[llength $pending]} {
  set pending [lassign $pending net]
  set polarity [dict get $enable_nets $net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|CKINVDC)x} $master_name -> kind]} {
      continue
    }
    foreach out [$inst getITerms] {
      set out_net [$out getNet]
      if {[$out isOutputSignal] && $out_net ne "NULL" && ![dict exists $enable_nets $out_net]} {
        dict set enable_nets $out_net [expr {$kind eq "BUF" ? $polarity : 1 - $polarity}]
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

# clock trees
# A register's tree is the clock whose source is met first on the way back
# from its clock pin through buffers, inverters and clock gates: core_clk and
# tck at their ports, cfg_clk at the divider's gate output.
set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_sources [get_full_name $source] [get_name $clock]
  }
}
proc tree_of {inst} {
  global clock_sources
  set net [[$inst findITerm CLK] getNet]
  for {set step 0} {$step < 100} {incr step} {
    if {$net eq "NULL"} {
      return ""
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      foreach bterm [$net getBTerms] {
        if {[dict exists $clock_sources [$bterm getName]]} {
          return [dict get $clock_sources [$bterm getName]]
        }
      }
      return ""
    }
    set driver_inst [$driver getInst]
    set pin_name "[$driver_inst getName]/[[$driver getMTerm] getName]"
    if {[dict exists $clock_sources $pin_name]} {
      return [dict get $clock_sources $pin_name]
    }
    set master [$driver_inst getMaster]
    if {[$master findMTerm GCLK] ne "NULL"} {
      set net [[$driver_inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINVDC)x} [$master getName]]} {
      set net [[$driver_inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# scan flops and clock gates
set flops {}
set tree_flops {}
set plain {}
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
    lappend plain [$inst getName]
    if {[tree_of $inst] ne $plain_tree} {
      lappend faults "register [$inst getName] has no scan input and is not on $plain_tree"
    }
    continue
  }
  if {![on_enable [$inst findITerm SE]]} {
    lappend faults "scan flop [$inst getName] has SE off $scan_enable_port"
  }
  set tree [tree_of $inst]
  if {$tree eq ""} {
    lappend faults "scan flop [$inst getName] has a clock pin that no clock reaches"
  }
  lappend flops $inst
  dict lappend tree_flops $tree $inst
}
if {[llength $plain] > $allowed_plain_registers} {
  lappend faults "[llength $plain] registers without a scan input, $allowed_plain_registers allowed: [lrange $plain 0 9]"
}
if {[llength $faults]} {
  error "scan faults before stitching:\n[join [lrange $faults 0 19] \n]"
}
set flop_count [llength $flops]
if {$flop_count < $chain_count} {
  error "$flop_count scan flops for $chain_count chains"
}
foreach {tree members} $tree_flops {
  puts "tree $tree: [llength $members] scan flops"
}

# placement order
# Flops are taken band by band from the bottom, left to right in even bands
# and right to left in odd ones, each tree on its own, so a chain changes
# tree only at the seams between them.
set band [expr {round($band_height * $dbu)}]
proc placement_order {insts} {
  global band
  set keyed {}
  foreach inst $insts {
    lassign [center_of $inst] x y
    set row [expr {$y / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}
set tree_order [lmap entry [lsort -integer -decreasing -index 1 [lmap {tree members} $tree_flops {
  list $tree [llength $members]
}]] { lindex $entry 0 }]
set main_tree [lindex $tree_order 0]
set main_order [placement_order [dict get $tree_flops $main_tree]]
set others {}
foreach tree [lrange $tree_order 1 end] {
  lappend others {*}[placement_order [dict get $tree_flops $tree]]
}

# The smaller trees go whole into the main order beside the main-tree flop
# nearest their first flop, held clear of the ends of the chain that takes
# them, so every chain starts and ends on the main tree and no scan port
# meets another tree's register.
set ordered $main_order
if {[llength $others]} {
  set first [center_of [lindex $others 0]]
  set nearest 0
  set best -1
  set index 0
  foreach inst $main_order {
    set gap [distance [center_of $inst] $first]
    if {$best < 0 || $gap < $best} {
      set best $gap
      set nearest $index
    }
    incr index
  }
  set per_chain [expr {$flop_count / $chain_count}]
  set remainder [expr {$flop_count % $chain_count}]
  if {[llength $others] > $per_chain - 2 * $remainder - 2} {
    error "[llength $others] flops off the main tree do not fit inside one chain of $per_chain"
  }
  set host [expr {min($nearest / $per_chain, $chain_count - 1)}]
  set host_start [expr {$host * $per_chain + min($host, $remainder) + 1}]
  set host_end [expr {$host_start + $per_chain - 2 - [llength $others]}]
  set at [expr {min(max($nearest, $host_start), $host_end)}]
  set ordered [concat [lrange $main_order 0 [expr {$at - 1}]] $others [lrange $main_order $at end]]
}
set flop_tree {}
foreach {tree members} $tree_flops {
  foreach inst $members {
    dict set flop_tree $inst $tree
  }
}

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
# A lockup latch, clocked with the flop before it, stands wherever a chain
# passes from one tree to another and at every chain's end. It holds the bit
# through the high phase, so the next flop may be clocked later by up to
# half a period.
set lockup [$db findMaster $lockup_master]
if {$lockup eq "NULL"} {
  error "no master $lockup_master"
}
proc add_lockup {name after input} {
  global block lockup
  set latch [odb::dbInst_create $block $lockup $name]
  [$latch findITerm CLK] connect [[$after findITerm CLK] getNet]
  [$latch findITerm D] connect $input
  set box [$after getBBox]
  $latch setLocation [$box xMin] [$box yMin]
  $latch setPlacementStatus PLACED
  return $latch
}
set stitch_length 0
set crossing_latches 0
for {set c 0} {$c < $chain_count} {incr c} {
  set chain [lindex $chains $c]
  set previous [port_net "$scan_in_port\[$c\]"]
  set previous_place [port_center "$scan_in_port\[$c\]"]
  set last ""
  foreach inst $chain {
    if {$last ne "" && [dict get $flop_tree $last] ne [dict get $flop_tree $inst]} {
      set latch [add_lockup scan_lockup_${c}_[incr crossing_latches] $last $previous]
      set previous [odb::dbNet_create $block scan_lockup_${c}_${crossing_latches}_q]
      [$latch findITerm Q] connect $previous
    }
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set place [center_of $inst]
    set stitch_length [expr {$stitch_length + [distance $previous_place $place]}]
    set previous_place $place
    set previous [[$inst findITerm QN] getNet]
    set last $inst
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
  set latch [add_lockup scan_lockup_$c $last $previous]
  [$latch findITerm Q] connect $output
}
global_connect

# chain trace
# Each chain is followed from its input port through SI and QN, and through
# the latches at tree changes, to the last latch and the output port. Every
# scan flop must be met exactly once, and every change of tree must pass a
# latch clocked with the flop before it.
set met [dict create]
set lengths {}
set faults {}
for {set c 0} {$c < $chain_count} {incr c} {
  set net [port_net "$scan_in_port\[$c\]"]
  set length 0
  set last ""
  set latched 0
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
      if {$last eq "" || [[$inst findITerm CLK] getNet] ne [[$last findITerm CLK] getNet]} {
        lappend faults "chain $c: latch [$inst getName] is not clocked with the flop before it"
      }
      set out_net [[$inst findITerm Q] getNet]
      set out_port [lindex [$out_net getBTerms] 0]
      if {$out_port ne ""} {
        if {[$out_port getName] ne "$scan_out_port\[$c\]"} {
          lappend faults "chain $c: latch [$inst getName] drives [$out_port getName]"
        }
        break
      }
      set latched 1
      set net $out_net
      continue
    }
    if {[dict exists $met $inst]} {
      lappend faults "chain $c: [$inst getName] met twice"
      break
    }
    if {$last ne "" && [dict get $flop_tree $last] ne [dict get $flop_tree $inst] && !$latched} {
      lappend faults "chain $c: no lockup latch between [$last getName] and [$inst getName]"
    }
    dict set met $inst $c
    incr length
    set last $inst
    set latched 0
    set net [[$inst findITerm QN] getNet]
  }
  if {$last ne "" && [is_sync_first $last]} {
    lappend faults "chain $c ends on the synchronizer stage [$last getName]"
  }
  set head [[lindex [[port_net "$scan_in_port\[$c\]"] getITerms] 0] getInst]
  if {$last ne "" && ([dict get $flop_tree $last] ne $main_tree
      || ([dict exists $flop_tree $head] && [dict get $flop_tree $head] ne $main_tree))} {
    lappend faults "chain $c starts or ends off the $main_tree tree"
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

# legalize the latches, buffer the longer stitches and build the scan_en
# tree. The slices are cover cells while cells move, as at placement.
set slice_master [$db findMaster wsb_slice]
set slice_type [$slice_master getType]
$slice_master setType COVER
detailed_placement
rebuild_enable_tree $enable_fanout BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R
detailed_placement
check_placement
$slice_master setType $slice_type
estimate_parasitics -placement
check_slice_arms

set report [open $results/5_1_stitch_figures.txt w]
puts $report [format "runtime          %.0f s" [expr {([clock milliseconds] - $stage_started) / 1000.0}]]
puts $report "chains           $chain_count"
puts $report "scan flops       $flop_count ([join [lmap tree $tree_order { format "%s %d" $tree [llength [dict get $tree_flops $tree]] }] ", "])"
puts $report "chain lengths    [join $lengths " "] ([format %.2f [expr {100 * $spread}]]% of the mean apart)"
puts $report "lockup latches   [expr {$chain_count + $crossing_latches}] ($crossing_latches at tree changes, $chain_count at chain ends)"
puts $report "ends moved       $moved (synchronizer first stages)"
puts $report "scan_en tree     [enable_tree]"
puts $report "plain registers  [llength $plain] (TAP, asynchronous reset)"
puts $report [format "stitch wire      %.0f um (Manhattan, pin to pin)" [expr {$stitch_length / double($dbu)}]]
puts $report [format "setup WNS        %.1f ps" [worst_slack -max]]
puts $report [format "setup TNS        %.1f ps" [total_negative_slack -max]]
puts $report [join [center_figures] \n]
close $report
puts "scan chains: $chain_count, $flop_count flops, lengths $shortest to $longest"

save_stage 5_1_stitch
