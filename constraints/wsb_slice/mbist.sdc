set core_period 833.3
set scan_budget 500
source constraints/wsb_slice/clocks.sdc

# memory test, functional clocks, scan chains closed
set_case_analysis 0 [get_ports scan_en]

source constraints/wsb_slice/ports.sdc
