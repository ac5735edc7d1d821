# outline
# The L is sized for 62% utilization of its core (cells, taps and macros over
# the core) in the routed slice. Synthesis at 44 tracker entries, with the
# merge store's overflow lines, gives 10,159 um2 of cells (65,889 cells,
# 16,713 registers, without the 3,343 um2 that it counts for the SRAMs),
# and each register grows by 0.0729 um2 as a scan flop, which makes 11,377
# um2 after scan. On the routed slice before the overflow lines, placement,
# stitching, the clock tree and repair added 10.4% after scan, which gives
# 12,560 um2. With 128 um2 of taps and 3,442.5 um2 of SRAMs the routed slice
# holds 16,131 um2, so its core needs 26,017 um2. An L of side s with a core
# margin m has a core of (1 - 0.30 * 0.35) s^2 - 4 m s + 4 m^2, which first
# reaches that at s = 174.96 um on the 2.16 um step, at 60.4%.
set synth_area 10159
set scan_area 1218
set tap_area 128
set routed_growth 1.104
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

# strap pairs over each tag SRAM, from the grid's settings
source flow/wsb_slice/pdn.tcl
set macro_halo 1.08

# Each pair of banks shares a channel as wide as the 12 um limit allows on
# the macro step.
set bank_channel 11.664
set bank_gap 2.16
set mouth_overhang 3.24
set mouth_depth 4.32

# pins
set notch_pins {req_* wdat_* close_* ack_* drain_* mbist_* rst_n scan_*}
set link_pins {chi_*}
set clock_pin core_clk
set pin_length 0.084
set pin_width 0.024

# The horizontal edge's pins start clear of the notch corner, where the
# clock enters and the vertical edge's wires turn.
set corner_clearance 3.24
set corner_keepout 4.32
set wide_spacing 0.072

# taps
set tap_distance 25
