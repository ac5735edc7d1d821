# rails
set rail_width 0.018
set rail_pitch 0.54

# M5 straps
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 5.4
set strap_offset 0.3

# SRAM grids
set macro_grid_halo 1.08
