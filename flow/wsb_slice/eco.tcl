set signal_layers M2-M5
set clock_layers M4-M5
set top_layer M5
set layer_adjustments {M2-M5 0.0}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* ICG* DHL* DLL*}
set setup_margin 5
set hold_margin 12
set shift_only_outputs scan_out*
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# parasitics of the last sign-off run, by scene
set signoff_parasitics {slow build/signoff/wsb_slice/parasitics/SS.spef fast build/signoff/wsb_slice/parasitics/FF.spef}

proc load_eco_corners {} {
  load_fast_corner
}
proc eco_constraints {} {}
proc before_legalization {} {}
proc after_legalization {} {}
proc eco_hold_repair {margin} {
  repair_timing -hold -hold_margin $margin
}
proc eco_figures {name extra} {
  write_figures $name $extra
}
