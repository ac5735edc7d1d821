set core_period 10000
set scan_budget [expr {0.4 * $core_period}]
set cfg_period 10000
set cfg_edges {1 2 3}
source constraints/wsb_top/clocks.sdc

# Chains shift at the tester rate. scan_en is left free, so that its own
# paths to every scan flop and clock gate are timed with the scan budget.
# test mode on, every clock gate held open
set_case_analysis 1 [get_ports test_mode]

source constraints/wsb_top/ports.sdc
source constraints/wsb_top/crossings.sdc
