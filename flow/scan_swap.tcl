source flow/common.tcl
source flow/$level/scan.tcl
read_db $results/3_pdn.odb

# Every DFFHQN becomes the SDFH of the same drive and threshold, under its own
# name. SE joins scan_en. Until the chains are stitched, SI takes the flop's
# own output, which adds no cell and no long wire.
set block [ord::get_db_block]
set db [ord::get_db]
set enable [$block findNet $scan_enable_port]
if {$enable eq "NULL"} {
  error "no net $scan_enable_port"
}

# the port whose clock reaches a flop, through the buffers synthesis added
proc clock_port_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set step 0} {$step < 20 && $net ne "NULL"} {incr step} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(BUF|INV|CKINVDC)x} [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

# Flops on a clock that idles during shift stay plain, because a chain
# through them would shift only while that clock pulses.
set swapped 0
set unscanned 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QN(x[0-9]+)_ASAP7_75t_(.*)$} $master_name -> edge drive flavor]} {
    continue
  }
  if {[clock_port_of $inst] in $unscanned_clock_ports} {
    incr unscanned
    continue
  }
  set scan_master [$db findMaster SDF${edge}${drive}_ASAP7_75t_$flavor]
  if {$scan_master eq "NULL"} {
    error "no scan twin for $master_name"
  }

  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  if {[dict get $nets QN] eq "NULL"} {
    dict set nets QN [odb::dbNet_create $block ${name}_QN]
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach pin {CLK D QN} {
    [$scan_inst findITerm $pin] connect [dict get $nets $pin]
  }
  [$scan_inst findITerm SE] connect $enable
  [$scan_inst findITerm SI] connect [dict get $nets QN]
  incr swapped
}

# Every clock gate opens in shift, so the gated flops shift with the rest.
set gates 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set test_enable [$inst findITerm SE]
    if {[$test_enable getNet] ne $enable} {
      $test_enable disconnect
      $test_enable connect $enable
      incr gates
    }
  }
}
global_connect

# every register must now have a scan input
set plain 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && [$master findMTerm SI] eq "NULL" && [$master findMTerm GCLK] eq "NULL" && ![$master isBlock]} {
    puts "not a scan flop: [$inst getName] ([$master getName])"
    incr plain
  }
}
puts "scan flops swapped: $swapped, left plain on [join $unscanned_clock_ports {, }]: $unscanned, clock gates joined to $scan_enable_port: $gates, other sequential cells: $plain"
if {$plain > $allowed_plain_registers} {
  error "$plain registers have no scan twin"
}

save_stage 4_scan
