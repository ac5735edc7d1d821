name,figure,value
wsb_slice,bench_fence_latency_cycles,7
wsb_slice,bench_write_lines_per_kcycle,555
wsb_slice,cell_area_um2,12119.9
wsb_slice,core_area_um2,28385.5
wsb_slice,die_area_um2,29118
wsb_slice,excepted_endpoints,0
wsb_slice,exceptions,4
wsb_slice,hold_slack_ns,0.011785
wsb_slice,period_ns,0.8333
wsb_slice,power_mw,71.7864
wsb_slice,setup_slack_ns,0.022202
wsb_slice,synth_cells,63419
wsb_slice,timed_endpoints,136696
wsb_slice,wire_length_um,537440
wsb_top,excepted_endpoints,4616
wsb_top,exceptions,19
wsb_top,hold_slack_ns,0.001707
wsb_top,max_delays_ns,18.8333
wsb_top,period_ns,0.8333
wsb_top,setup_slack_ns,0.007179
wsb_top,timed_endpoints,148560
