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

# The slow and fast corners in one session, as for the slice, with the slice
# views in their own scenes, and on request the typical corner as a third
# scene, at which the sign-off clock check limits register clock-pin slew.
# Nothing is timed until the scenes are defined.
proc read_corner_cells {code} {
  global platform
  foreach flavor {RVT LVT SLVT} {
    foreach file [list AO_${flavor}_${code}_nldm_211120.lib.gz INVBUF_${flavor}_${code}_nldm_220122.lib.gz \
        OA_${flavor}_${code}_nldm_211120.lib.gz SIMPLE_${flavor}_${code}_nldm_211120.lib.gz SEQ_${flavor}_${code}_nldm_220123.lib] {
      read_liberty $platform/lib/NLDM/asap7sc7p5t_$file
    }
  }
}

proc load_top_corners {{with_typical 0}} {
  global env
  read_slice_view slow
  set slow [lmap lib [get_libs *] { get_name $lib }]
  if {$with_typical} {
    read_corner_cells TT
    set typical_slice [read_slice_view typical]
    set typical [lmap lib [get_libs *_TT_*] { get_name $lib }]
    lappend typical {*}$env(MACROS) $typical_slice
  }
  read_corner_cells FF
  set fast_slice [read_slice_view fast]
  set fast [lmap lib [get_libs *_FF_*] { get_name $lib }]
  lappend fast {*}$env(MACROS) $fast_slice
  define_scene slow -liberty $slow
  if {$with_typical} {
    define_scene typical -liberty $typical
  }
  define_scene fast -liberty $fast
}
