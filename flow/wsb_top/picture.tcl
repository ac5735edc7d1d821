set platform $env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach name $env(MACROS) {
  read_lef $platform/lef/$name.lef
}
read_lef $env(SLICE_LEF)
read_def $env(LAYOUT)

# Cells are too small to draw at this width, so the picture shows their
# density over the outlines of the slices and SRAMs, without supply wires.
set options {}
lappend options -display_option {Nets/Power false}
lappend options -display_option {Nets/Ground false}
lappend options -display_option {{Heat Maps/Placement Density} true}

save_image -width 1200 {*}$options $env(PICTURE)
