set platform $env(PLATFORM_DIR)
set source_db $env(SOURCE_DB)
set spef_dir $env(SPEF_DIR)
set level $env(LEVEL)
set parasitics [expr {[info exists env(PARASITICS)] ? $env(PARASITICS) : "extracted"}]
if {[info exists env(THREADS)]} {
  set_thread_count $env(THREADS)
}

# libraries
# The top's database names the slice master, so the slice abstract is read
# with the kit copy that the top was built on.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach name $env(MACROS) {
  read_lef $platform/lef/$name.lef
}
if {[info exists env(EXTRA_LEF)] && $env(EXTRA_LEF) ne ""} {
  read_lef $env(EXTRA_LEF)
}
if {![file exists $source_db]} {
  error "no database $source_db"
}
read_db $source_db

# parasitics
# A level that is not routed yet is written from its global routes with the
# layer values of the platform, and the file says so in its name.
file mkdir $spef_dir
switch $parasitics {
  extracted {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    set spef $spef_dir/$level.spef
    write_spef $spef
  }
  global_route {
    # The layer values are in the units of the cell library, so one library
    # is read first. Without it they are taken as farads and ohms.
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
    source $platform/setRC.tcl
    set spef $spef_dir/${level}_global_route.spef
    estimate_parasitics -global_routing -spef_file $spef
  }
  default {
    error "PARASITICS must be extracted or global_route, not $parasitics"
  }
}

set handle [open $spef]
set head [read $handle 2000]
close $handle
if {![string match "*SPEF*" $head]} {
  error "$spef holds no SPEF header"
}
puts "wrote $spef from $source_db ($parasitics)"
