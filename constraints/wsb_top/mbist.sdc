set core_period 833.3
set scan_budget 100
set cfg_period 1666.6
set cfg_edges {1 2 5}
source constraints/wsb_top/clocks.sdc

# scan chains closed during memory test
set_case_analysis 0 [get_ports scan_en]
# test logic off during memory test
set_case_analysis 0 [get_ports test_mode]

source constraints/wsb_top/ports.sdc
source constraints/wsb_top/crossings.sdc
