source flow/common.tcl
source flow/$level/pdn.tcl
read_db $results/2_floorplan.odb

# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2 follow the rows, and M5 straps are the block's supply
# pins, which the top joins from M6. M4 straps over the rows cut the rails'
# via stacks to M5 wherever they lie (unconnected rails), so M4 carries supply
# only inside the SRAMs.
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# SRAM supply pins lie on M4, reached from the M5 straps above them
define_pdn_grid -name sram -voltage_domains CORE -macro -default -halo $macro_grid_halo
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 3_pdn
