# gatesyn tools/synth.tcl LEVEL OUT_DIR FILE_LIST [BLACKBOX ..]
lassign $argv level out_dir file_list
set boxes [lrange $argv 3 end]
set platform $env(PLATFORM_DIR)

# slow corner, all three thresholds, macros last
set cells {}
foreach vt {R L SL} flavor {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    lappend cells {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}_SS_nldm_2*.lib.gz]
  }
  lappend cells $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavor}_SS_nldm_220123.lib
}
set macros {}
foreach name $env(MACROS) {
  lappend macros $platform/lib/NLDM/$name.lib
}
read_liberty {*}$cells {*}$macros

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach name $env(MACROS) {
  read_lef $platform/lef/$name.lef
}

# DFFHQx4 and DFFLQx4 have no scan twin, and scan flops come in after the floorplan
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* SDF* DHL* DLL* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port
set_thread_count $env(THREADS)

# sources
set files {}
set list [open $file_list]
foreach line [split [read $list] "\n"] {
  set line [string trim $line]
  if {$line ne "" && ![string match "#*" $line]} {
    lappend files $line
  }
}
close $list
foreach box $boxes {
  read_rtl -blackbox $box
}
read_rtl -top $level -unit_per_file $files

# registers stay as written so that every RTL flop has a netlist twin to pair with
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# Enables of eight bits or more become ICGx1 gates. Their test enables come out
# tied low and are joined to scan_en in the scan stage.
set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 8

read_sdc -read_dir /opt/signoff -read_dir constraints constraints/$level/func.sdc

synthesize -effort $env(EFFORT) -stages $out_dir/stages
report_results > $out_dir/synth_results.txt
report_cell_usage > $out_dir/synth_cells.txt
report_estimate > $out_dir/synth_estimate.txt
report_checks -path_count 20 > $out_dir/synth_paths.txt
write_netlist $out_dir/1_synth.v
