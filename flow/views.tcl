set level $env(LEVEL)
set results $env(RESULTS)
set platform $env(PLATFORM_DIR)
set corner $env(CORNER)
source flow/$level/views.tcl
set views $results/views
file mkdir $views

# technology, cells and one corner alone
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach name $env(MACROS) {
  read_lef $platform/lef/$name.lef
}
if {[info exists block_lefs]} {
  foreach file $block_lefs {
    read_lef $file
  }
}
set code [dict get $corner_codes $corner]
foreach flavor {RVT LVT SLVT} {
  foreach file [list AO_${flavor}_${code}_nldm_211120.lib.gz INVBUF_${flavor}_${code}_nldm_220122.lib.gz \
      OA_${flavor}_${code}_nldm_211120.lib.gz SIMPLE_${flavor}_${code}_nldm_211120.lib.gz SEQ_${flavor}_${code}_nldm_220123.lib] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$file
  }
}
foreach name $env(MACROS) {
  read_liberty $platform/lib/NLDM/$name.lib
}
if {[info exists block_lefs]} {
  foreach file [block_libraries $corner] {
    read_liberty $file
  }
}
read_db $results/6_final.odb

# The constraints are flattened into one file, with the project's own
# sourced files inlined and the dropped commands left out.
proc flatten {file} {
  global dropped_commands
  set handle [open $file]
  set lines [split [read $handle] \n]
  close $handle
  set kept {}
  foreach line $lines {
    set words [regexp -inline -all {\S+} $line]
    if {[lindex $words 0] eq "source" && [file exists [lindex $words 1]] && [file pathtype [lindex $words 1]] eq "relative"} {
      lappend kept {*}[flatten [lindex $words 1]]
    } elseif {[lindex $words 0] ni $dropped_commands} {
      lappend kept $line
    }
  }
  return $kept
}
set sdc $views/${level}_$corner.sdc
set handle [open $sdc w]
puts $handle [join [flatten $view_sdc] \n]
close $handle

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_checks -path_delay min_max -format end -group_path_count 3
write_timing_model -library_name ${level}_$corner -cell_name $level $views/${level}_$corner.lib
