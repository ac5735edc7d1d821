# outline
# Cell area and growth give the L for 62% utilization after routing. The cell
# area is that of the synthesized slice at 44 tracker entries (62,614 cells,
# 15,729 registers), and each register grows by 0.0729 um2 as a scan flop.
set synth_area 12936
set scan_area 1147
set tap_area 150
set routed_growth 1.16
set target_utilization 0.62
set notch_width_share 0.30
set notch_height_share 0.35

# Width and height are multiples of 2.16 um, which is a whole number of rows
# (0.27 um), sites (0.054 um) and M4 and M5 pitches (0.048 um), so that every
# orientation of the slice lands on the top's rows and tracks.
set outline_step 2.16
set x_pitches {0.054 0.048}
set y_pitches {0.27 0.048}
set core_margin 1.08

# macros
# Macros stand on a 0.432 um step in x, a whole number of sites and M5 tracks.
set macro_step 0.432
set data_bank_master fakeram_256x64
set valid_bank_master fakeram7_128x64
set tag_master fakeram_32x46
set macro_halo 1.08
set bank_channel 10.8
set bank_gap 2.16

# pins
set notch_pins {req_* wdat_* close_* ack_* drain_* mbist_* rst_n scan_*}
set link_pins {chi_*}
set clock_pin core_clk
set pin_length 0.084
set pin_width 0.024

# taps
set tap_distance 25
