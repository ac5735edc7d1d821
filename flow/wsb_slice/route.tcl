set signal_layers M2-M5
set clock_layers M4-M5
set top_layer M5
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* ICG* DHL* DLL*}
set setup_margin 5

# Hold on the global routes read about 8 ps better at the fast corner than on
# the extracted detailed routes, so the repair here aims that much higher
# than the 10 ps that the finished slice keeps.
set hold_margin 18
set shift_only_outputs scan_out*

# Global routing counts the full capacity of every layer, which already
# leaves out the tracks under cell pins and supply vias. A reserve of 5% to
# 10% left one or two gcell edges a track over, each time at another place
# in the funnel under the notch corner, where the detailed router found free
# tracks. Detailed routing starts only when no edge is over.
set layer_adjustments {M2-M5 0.0}
set allowed_overflow 0

# Detailed routing starts only on a clean global route and with setup missed
# by no more than this.
set setup_tolerance -15

# no antenna rules in the technology LEF, and no diode cell in the library
set antenna_diode ""
