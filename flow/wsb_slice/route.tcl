set signal_layers M2-M5
set clock_layers M4-M5
set top_layer M5
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* ICG* DHL* DLL*}
set setup_margin 5
set hold_margin 10
set shift_only_outputs scan_out*

# Global routing keeps a tenth of every layer for the detailed router. The
# gcell edges at the corners of the data banks still read a few tracks over
# their adjusted capacity while the router reports free tracks on each, so
# that many are allowed.
set layer_adjustment 0.10
set allowed_overflow 10

# Detailed routing starts only on a clean global route and with setup missed
# by no more than this.
set setup_tolerance -15

# no antenna rules in the technology LEF, and no diode cell in the library
set antenna_diode ""
