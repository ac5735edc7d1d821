set platform $env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach name $env(MACROS) {
  read_lef $platform/lef/$name.lef
}
read_def $env(LAYOUT)
# cells and macros over the outline, without the supply wires
set hidden {}
foreach layer {M1 M2 M3 M4 M5 V1 V2 V3 V4} {
  lappend hidden -display_option [list Layers/$layer false]
}
set width [expr {[info exists env(PICTURE_WIDTH)] ? $env(PICTURE_WIDTH) : 1200}]
save_image -width $width {*}$hidden $env(PICTURE)
