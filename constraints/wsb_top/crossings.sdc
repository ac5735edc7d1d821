# tck and core_clk
# Every crossing ends in a two-flop synchronizer, or is a status word that the
# TAP reads only after the synchronized done bit, so one mission-mode core_clk
# period bounds the logic and wire ahead of the first stage in every mode, and
# hold does not apply.
set_max_delay 833.3 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks core_clk]
set_max_delay 833.3 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks tck] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tck]
