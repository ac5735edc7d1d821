# rails
set rail_width 0.018
set rail_pitch 0.54

# M5 straps
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 5.4
set strap_offset 0.3

# The first strap lands on 1.512 um on this outline. Two pairs cross each
# tag SRAM, one at each end of its supply pins.
set strap_origin 1.512
set tag_strap_pairs 2
set tag_master fakeram_32x46

# SRAM grids
set macro_grid_halo 1.08

# Via keep-out beside the notch corner, in um west, south, east and north of
# it. It covers the first strap pair east of the corner, along the band where
# global routing found its M4 crossings full.
set via_keepout {0 21.6 5.4 0}
