create_clock -name core_clk -period $core_period [get_ports core_clk]
set tck_period 20000
create_clock -name tck -period $tck_period [get_ports tck]

# cfg_clk is core_clk through the divider's gate, which opens every second cycle.
create_generated_clock -name cfg_clk -source [get_ports core_clk] -edges $cfg_edges \
  [get_pins u_cfg_div.u_gate.u_icg/GCLK]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros come with a typical view only, so they carry twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]
