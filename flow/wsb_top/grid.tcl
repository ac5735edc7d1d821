# rails
set rail_width 0.018
set rail_pitch 0.54

# M5 straps in the strips and channels, as in the slice
# Their offset is not set here. It puts one pair astride the middle of the
# response queue SRAMs, where the drop analysis draws their current.
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 5.4

# M6 and M7 straps over the whole die
# M6 is kept sparse because the CHI and GPU buses cross the slices on it.
set m6_width 0.288
set m6_spacing 0.288
set m6_pitch 10.8
set m6_offset 2.7
set m7_width 0.544
set m7_spacing 0.544
set m7_pitch 10.8
set m7_offset 5.4

# M6 bands over the slices
# A slice draws its current at the middle of each M5 supply pin, and those
# middles line up in rows across the slice. Each row gets a band of VSS and
# VDD straps at minimum spacing, centred on it, so that every pin has a strap
# of its net within 0.54 um of its middle instead of up to 5.4 um of 0.12 um
# M5. Rows of 30 pins or more (both slices of a row counted) get two pairs,
# rows of 8 or more one pair, and the lone pin over the notch none.
set band_width 0.288
set band_spacing 0.072
set band_one_pair_pins 8
set band_two_pair_pins 30

# M8 and M9 mesh under the bumps
# M8 and M9 carry no signals, so the mesh takes the widest strap that the
# layers allow at the wide-metal spacing. A pair every 6.24 um puts two straps
# of each rail under every 16 um pad.
set mesh_width 2.0
set mesh_spacing 1.12
set mesh_pitch 6.24
set mesh_offset 2.0

# Vias between the wide straps stand at the cut pitches that the rule deck
# allows, which are wider than the generator's own choice.
set v6_cut_pitch 0.078
set v8_cut_pitch 0.114

# SRAMs
# Pairs of M6 straps over each SRAM carry its current from the M5 pair at its
# middle to the M7 straps, since the die-wide M6 pitch leaves a 6 um SRAM
# without a strap of its own.
set sram_halo 1.08
set sram_m6_offset 0.3
set sram_m6_pitch 0.72
