# Holds a flow database to the CI rules: every endpoint constrained, every
# constraint matching something, legal macros, connected supplies, routed
# nets and non-negative slack.
# env: LEVEL, LAYOUT (DEF), MACROS, PLATFORM_DIR, STAGE, SDC
# Prints one line per item, "PASS name detail" or "FAIL name detail".
set platform $env(PLATFORM_DIR)
set stage $env(STAGE)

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
if {[info exists env(EXTRA_LEF)]} {
  foreach file $env(EXTRA_LEF) {
    read_lef $file
  }
}
if {[info exists env(EXTRA_LIB)]} {
  foreach file $env(EXTRA_LIB) {
    read_liberty $file
  }
}
read_def $env(LAYOUT)

set failures 0
proc item {name ok detail} {
  global failures
  if {$ok} {
    puts "PASS $name $detail"
  } else {
    puts "FAIL $name $detail"
    incr failures
  }
}

# constraints: the log between these markers must hold no warning
puts "sdc read begins"
read_sdc $env(SDC)
puts "sdc read ends"

set setup_report [file join [file dirname $env(LAYOUT)] check_setup_$stage.txt]
report_checks -unconstrained -path_delay max -group_path_count 1 > /dev/null
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks > $setup_report
set lines [llength [lsearch -all -inline -not [split [read [set channel [open $setup_report]]] "\n"] ""]]
close $channel
item constrained [expr {$lines == 0}] "check_setup: $lines lines in [file tail $setup_report]"

# macros and cells placed legally
set block [ord::get_db_block]
set unplaced 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
    incr unplaced
  }
}
# The padding check takes a block's bounding box, notch included, so at the top
# the slices are judged as cover cells here and the floorplan check's slice_l
# item holds every instance off their L.
set slice_master [[ord::get_db] findMaster wsb_slice]
if {$slice_master ne "NULL"} {
  $slice_master setType COVER
}
set legal [expr {![catch {check_placement -verbose} message]}]
if {$slice_master ne "NULL"} {
  $slice_master setType BLOCK
}
item placement [expr {$legal && $unplaced == 0}] "$unplaced unplaced; check_placement [expr {$legal ? "clean" : $message}]"

# supplies
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
    }
  }
}
item supplies [expr {$open_supplies == 0}] "$open_supplies supply pins on no net"

# routing
if {$stage eq "route"} {
  set unrouted 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
      incr unrouted
    }
  }
  item routed [expr {$unrouted == 0}] "$unrouted signal nets without wires"
}

# slack at the slow corner
# Routed wires are extracted with the kit's rules; before routing the wires
# are estimated from the placement.
source $platform/setRC.tcl
if {$stage eq "route"} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}
set setup [worst_slack -max]
set hold [worst_slack -min]
item setup [expr {$setup >= 0}] [format "WNS %.1f ps, TNS %.1f ps" $setup [total_negative_slack -max]]
if {$stage ne "place"} {
  item hold [expr {$hold >= 0}] [format "worst hold %.1f ps" $hold]
}

puts "flow check: $failures failed"
