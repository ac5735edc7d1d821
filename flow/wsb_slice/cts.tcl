set signal_layers M2-M5
set clock_layers M4-M5
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* ICG* DHL* DLL*}

# tree
# LVT buffers keep the insertion delay short. The skew bound leaves room in
# the 30 ps window that the port registers must keep around the mean.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set max_skew 25
set macro_clock_pin clk

# repair
# The top loses 4 to 6 ps of hold inside the slice when both are timed flat,
# so the slice keeps 10 ps in hand.
set setup_margin 5
set hold_margin 10

# The lockup latches launch scan_out on the falling edge. It is read in
# shift mode only, where the period is 10 ns.
set shift_only_outputs scan_out*
set scan_enable_port scan_en
set reset_register {rst$_*}
