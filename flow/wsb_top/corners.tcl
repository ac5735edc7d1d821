# slice timing views
# Each slice is timed by the Liberty view of its routed layout, the slow
# one for setup and the fast one for hold, so paths across the slice
# boundary end at the slice's own registers.
proc read_slice_view {corner} {
  global env
  set file $env(SLICE_LIB_[string toupper $corner])
  if {![file exists $file]} {
    error "no $corner timing view of the slice at $file"
  }
  set handle [open $file]
  set head [read $handle 4000]
  close $handle
  if {![regexp {library\s*\(\s*"?([^)"\s]+)} $head -> library]} {
    error "$file names no library"
  }
  read_liberty $file
  if {[get_lib_cells -quiet $library/wsb_slice] eq ""} {
    error "$file holds no cell wsb_slice"
  }
  return $library
}

# Both corners in one session, as for the slice, with the slice views in
# their own scenes. Nothing is timed until the scenes are defined.
proc load_top_corners {} {
  global platform env
  read_slice_view slow
  set slow [lmap lib [get_libs *] { get_name $lib }]
  foreach flavor {RVT LVT SLVT} {
    foreach file [list AO_${flavor}_FF_nldm_211120.lib.gz INVBUF_${flavor}_FF_nldm_220122.lib.gz \
        OA_${flavor}_FF_nldm_211120.lib.gz SIMPLE_${flavor}_FF_nldm_211120.lib.gz SEQ_${flavor}_FF_nldm_220123.lib] {
      read_liberty $platform/lib/NLDM/asap7sc7p5t_$file
    }
  }
  set fast_slice [read_slice_view fast]
  set fast [lmap lib [get_libs *_FF_*] { get_name $lib }]
  lappend fast {*}$env(MACROS) $fast_slice
  define_scene slow -liberty $slow
  define_scene fast -liberty $fast
}
