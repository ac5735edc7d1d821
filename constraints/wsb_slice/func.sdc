set core_period 833.3
# Scan ports carry data only in shift. The chains end in lockup latches that
# open on the falling edge, so outside shift the ports get a token budget.
set scan_budget 100
source constraints/wsb_slice/clocks.sdc

# mission mode, scan chains closed
set_case_analysis 0 [get_ports scan_en]

source constraints/wsb_slice/ports.sdc

