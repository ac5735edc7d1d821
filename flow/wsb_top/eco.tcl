source flow/wsb_top/corners.tcl
source flow/wsb_top/figures.tcl

set signal_layers M2-M7
set clock_layers M4-M7
set top_layer M7
set layer_adjustments {M2-M7 0.0}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* ICG* DHL* DLL*}
# The finishing stage leaves setup above 5 ps and hold above 2 ps by its own
# extraction. The sign-off timer, with its own parasitics and its own choice
# of the register that the port budgets count from, read 12 input paths of
# the top of cdf3af5 at -4.9 ps of hold, so the round repairs what misses by
# that timer's parasitics. With those parasitics this round reads the worst
# of them at -2.9 ps, so it aims 3 ps past zero for the rest of the gap.
set setup_margin 0
set hold_margin 3
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# parasitics of the last sign-off timing run, by scene
set signoff_parasitics {slow build/signoff/wsb_top_timing/parasitics/SS.spef fast build/signoff/wsb_top_timing/parasitics/FF.spef}

# The slices are timed by their views, as in the finishing stage.
proc load_eco_corners {} {
  global env
  read_lef $env(SLICE_LEF)
  load_top_corners
}

# The lockup latches launch scan_out on the falling edge, read in shift only.
proc eco_constraints {} {
  set_false_path -setup -to [get_ports scan_out*]
}

# Only the ends that miss are repaired: with every end under the margin
# repaired, one round added 632 hold buffers for 10 missing ends, and the
# hold buffers are already near their 7 % share of the cell area.
proc eco_hold_repair {margin} {
  global level setup_margin
  repair_missed_hold $margin

  # Capture times the core reset pin through the GPU ports' test-mode mask,
  # which one layout missed by 26.9 ps at gpu1_awready, and only shift leaves
  # scan_en free. Each is repaired under its own constraints, and the
  # functional ones are read again.
  read_sdc constraints/$level/capture.sdc
  set_propagated_clock [all_clocks]
  repair_timing -setup -setup_margin $setup_margin
  unset_case_analysis [get_ports scan_en]
  read_sdc constraints/$level/shift.sdc
  set_propagated_clock [all_clocks]
  repair_missed_hold $margin
  read_sdc constraints/$level/func.sdc
  set_propagated_clock [all_clocks]
  eco_constraints
}

# The slices are cover cells while cells move, so that the notch rows stay
# open to the legalizer.
proc before_legalization {} {
  set master [[ord::get_db] findMaster wsb_slice]
  set ::slice_type [$master getType]
  $master setType COVER
}
proc after_legalization {} {
  [[ord::get_db] findMaster wsb_slice] setType $::slice_type
  check_slice_arms
}

proc eco_figures {name extra} {
  write_top_figures $name $extra
}
