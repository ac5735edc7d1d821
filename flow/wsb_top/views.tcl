# Liberty of each corner, by its code in the library file names
set corner_codes {slow SS typical TT fast FF}

# As for the slice, the views come from the mission constraints less the
# driving cells and the case analysis.
set view_sdc constraints/wsb_top/func.sdc
set dropped_commands {set_driving_cell set_case_analysis}

# slices by their abstract and their view of the same corner
set block_lefs [list $env(SLICE_LEF)]
proc block_libraries {corner} {
  global env
  return [list $env(SLICE_VIEWS)/wsb_slice_$corner.lib]
}
