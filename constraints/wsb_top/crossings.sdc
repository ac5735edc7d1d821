# tck and core_clk
# Every crossing ends in a two-flop synchronizer, or is a status word that the
# TAP reads only after the synchronized done bit, so one mission-mode core_clk
# period bounds the logic and wire ahead of the first stage in every mode, and
# hold does not apply. No scan chain passes between the two, because the
# TAP's flops are on no chain.
set_max_delay 833.3 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks core_clk]
set_max_delay 833.3 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks tck] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tck]

# reset pins
# core_rst_n and cfg_rst_n change at any time and enter two-flop synchronizers,
# which the tester bypasses in test mode while it holds them steady around the
# capture edges. trst_n clears the TAP at any time. One core_clk period bounds
# the first two, the TAP's port budget bounds trst_n, and hold does not apply.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {core_rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n}]
set_max_delay [expr {0.4 * $tck_period}] -ignore_clock_latency -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]
