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

# In test mode the GPU ports mask their handshakes with the core reset pin,
# through the synchronizer's bypass, so the pin reaches those outputs through
# the reset's fanout. The tester holds core_rst_n steady around every capture
# pulse and changes it only in its slow cycles, so that path is bounded by
# the shift period instead of a capture cycle.
set_max_delay 10000 -ignore_clock_latency -from [get_ports core_rst_n] \
  -to [get_ports {gpu0_awready gpu0_wready gpu0_bvalid gpu1_awready gpu1_wready gpu1_bvalid}]
