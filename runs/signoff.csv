name,figure,value
wsb_slice,bench_edge_write_lines_per_kcycle,500
wsb_slice,bench_fence_latency_cycles,7
wsb_slice,bench_write_lines_per_kcycle,556
wsb_slice,cell_area_um2,12640.3
wsb_slice,core_area_um2,29859.8
wsb_slice,die_area_um2,30611
wsb_slice,excepted_endpoints,0
wsb_slice,exceptions,4
wsb_slice,hold_slack_ns,0.013661
wsb_slice,period_ns,0.8333
wsb_slice,power_mw,72.4181
wsb_slice,setup_slack_ns,0.025002
wsb_slice,synth_cells,65880
wsb_slice,timed_endpoints,143360
wsb_slice,wire_length_um,565158
wsb_top,excepted_endpoints,4616
wsb_top,exceptions,19
wsb_top,hold_slack_ns,0.001214
wsb_top,max_delays_ns,18.8333
wsb_top,period_ns,0.8333
wsb_top,setup_slack_ns,0.008061
wsb_top,timed_endpoints,148560
