set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set chain_count 16
set length_tolerance 0.02

# Bands of eight rows keep the stitch wire short: a narrower band adds sweeps
# across the die, a wider one adds steps within it.
set band_height 2.16

# The latch holds the last bit through the high phase, so the next chain may
# be clocked later by up to half a period.
set lockup_master DLLx1_ASAP7_75t_R
set port_buffer BUFx4_ASAP7_75t_R

# first stages of the two-flop synchronizers
set sync_first_stages {*stage1*}

set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* ICG* DHL* DLL*}
