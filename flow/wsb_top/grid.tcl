# rails
set rail_width 0.018
set rail_pitch 0.54

# M5 straps in the strips and channels, as in the slice
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 5.4
set m5_offset 0.3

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

set sram_halo 1.08
