# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {core_clk tck}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set cfg_outside [at_mean_arrival cfg_clk]
set tck_outside [at_mean_arrival tck]

# gpu ports, west edge
set inputs [get_ports -filter "direction == input" gpu*]
set outputs [get_ports -filter "direction == output" gpu*]
set_input_delay {*}$core_outside -max 375 $inputs
set_input_delay {*}$core_outside -min 0 $inputs
set_output_delay {*}$core_outside -max 375 $outputs
set_output_delay {*}$core_outside -min 0 $outputs

# chi ports, east edge
set inputs [get_ports -filter "direction == input" chi*]
set outputs [get_ports -filter "direction == output" chi*]
set_input_delay {*}$core_outside -max 415 $inputs
set_input_delay {*}$core_outside -min 0 $inputs
set_output_delay {*}$core_outside -max 415 $outputs
set_output_delay {*}$core_outside -min 0 $outputs

# axi4-lite on cfg_clk, its phase from a core_clk register
set cfg_budget [expr {0.4 * $cfg_period}]
set inputs [get_ports -filter "direction == input" s_axil_*]
set outputs [get_ports -filter "direction == output && name != s_axil_phase" s_axil_*]
set_input_delay {*}$cfg_outside -max $cfg_budget $inputs
set_input_delay {*}$cfg_outside -min 0 $inputs
set_output_delay {*}$cfg_outside -max $cfg_budget $outputs
set_output_delay {*}$cfg_outside -min 0 $outputs
set_output_delay {*}$core_outside -max [expr {0.4 * $core_period}] [get_ports s_axil_phase]
set_output_delay {*}$core_outside -min 0 [get_ports s_axil_phase]

# tap
set tap_budget [expr {0.4 * $tck_period}]
set_input_delay {*}$tck_outside -max $tap_budget [get_ports {tdi tms}]
set_input_delay {*}$tck_outside -min 0 [get_ports {tdi tms}]
set_output_delay {*}$tck_outside -max $tap_budget [get_ports tdo]
set_output_delay {*}$tck_outside -min 0 [get_ports tdo]

# scan chains
# Only shift mode moves data through the scan ports and changes scan_en, so
# they carry the scan budget there and a nominal 100 ps elsewhere, which
# keeps their hold checks.
set_input_delay {*}$core_outside -max $scan_budget [get_ports {scan_in* scan_en}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_in* scan_en}]
set_output_delay {*}$core_outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]
