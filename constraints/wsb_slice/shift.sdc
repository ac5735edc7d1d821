set core_period 10000
set scan_budget [expr {0.4 * $core_period}]
source constraints/wsb_slice/clocks.sdc

# scan load and unload at the tester's rate
set_case_analysis 1 [get_ports scan_en]

source constraints/wsb_slice/ports.sdc
