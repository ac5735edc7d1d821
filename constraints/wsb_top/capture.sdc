set core_period 833.3
set scan_budget 100
set cfg_period 1666.6
set cfg_edges {1 2 5}
source constraints/wsb_top/clocks.sdc

# scan chains closed for the capture cycles
set_case_analysis 0 [get_ports scan_en]
# test mode on, resets from the tester
set_case_analysis 1 [get_ports test_mode]

source constraints/wsb_top/ports.sdc
source constraints/wsb_top/crossings.sdc

# The slices' chains end in lockup latches that open on the falling edge and
# pass straight to scan_out, and outside shift no tester samples scan_out, so
# its setup is not timed in this mode; the hold check stays.
set_false_path -setup -to [get_ports scan_out*]
