set signal_layers M2-M5
set clock_layers M4-M5
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* ICG* DHL* DLL*}
set setup_margin 5

# The top loses 4 to 6 ps of hold inside the slice when both are timed flat,
# so the slice keeps 10 ps. Repair aims 2 ps higher, which fill and the last
# extraction may take back.
set hold_margin 12
set shift_hold_margin 5
set shift_only_outputs scan_out*

# Plain fillers only, because decap cells laid after routing can break
# spacing to the wires.
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
