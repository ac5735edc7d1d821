# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# crossbar, fence, link and test ports
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set inputs [get_ports -filter "direction == input" {rst_n req_* wdat_* close_* chi_* mbist_*}]
set outputs [get_ports -filter "direction == output" {req_* wdat_* ack_* drain_* chi_* mbist_*}]
set_input_delay {*}$outside -max 500 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 500 $outputs
set_output_delay {*}$outside -min 0 $outputs

# scan chains
# scan_en keeps the slice's 500 ps, or the scan budget in shift where it changes
set_input_delay {*}$outside -max [expr {max(500, $scan_budget)}] [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
set_input_delay {*}$outside -max $scan_budget [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
