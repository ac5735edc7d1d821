set core_period 10000
set scan_budget [expr {0.4 * $core_period}]
source constraints/wsb_slice/clocks.sdc

# Scan load and unload at the tester's rate. scan_en is left free, so that
# its paths to every scan flop and clock gate are timed.

source constraints/wsb_slice/ports.sdc
