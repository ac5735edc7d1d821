set place_density 0.70
set signal_layers M2-M5
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* ICG* DHL* DLL*}
set slvt_limit 35
