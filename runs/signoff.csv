name,figure,value
altay_tile,bench_latency_cycles,9
altay_tile,bench_throughput,0.7463
altay_tile,cell_area_um2,3213.1
altay_tile,core_area_um2,5974.77
altay_tile,die_area_um2,6382.54
altay_tile,excepted_endpoints,0
altay_tile,exceptions,3
altay_tile,hold_slack_ns,0.004745
altay_tile,period_ns,0.941
altay_tile,power_mw,8.62368
altay_tile,setup_slack_ns,0.015318
altay_tile,synth_cells,14861
altay_tile,timed_endpoints,25470
altay_tile,wire_length_um,96734.4
