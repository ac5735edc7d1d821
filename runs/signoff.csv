name,figure,value
wsb_slice,bench_edge_write_lines_per_kcycle,500
wsb_slice,bench_fence_latency_cycles,7
wsb_slice,bench_write_lines_per_kcycle,556
wsb_slice,cell_area_um2,13034.7
wsb_slice,core_area_um2,29859.8
wsb_slice,die_area_um2,30611
wsb_slice,excepted_endpoints,0
wsb_slice,exceptions,3
wsb_slice,hold_slack_ns,0.015967
wsb_slice,period_ns,0.8333
wsb_slice,power_mw,71.3156
wsb_slice,setup_slack_ns,0.022687
wsb_slice,synth_cells,67207
wsb_slice,timed_endpoints,162619
wsb_slice,wire_length_um,586839
wsb_top,excepted_endpoints,4988
wsb_top,exceptions,18
wsb_top,hold_slack_ns,0.001965
wsb_top,max_delays_ns,18.8333
wsb_top,period_ns,0.8333
wsb_top,setup_slack_ns,0.010678
wsb_top,timed_endpoints,171204
