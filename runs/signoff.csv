name,figure,value
altay_tile,bench_latency_cycles,10
altay_tile,bench_throughput,0.7243
altay_tile,cell_area_um2,3573.81
altay_tile,core_area_um2,7232.61
altay_tile,die_area_um2,7659.05
altay_tile,excepted_endpoints,0
altay_tile,exceptions,3
altay_tile,hold_slack_ns,0.002096
altay_tile,period_ns,0.941
altay_tile,power_mw,8.03156
altay_tile,setup_slack_ns,0.02818
altay_tile,synth_cells,17383
altay_tile,timed_endpoints,27894
altay_tile,wire_length_um,107953
