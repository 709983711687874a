name,figure,value
altay_tile,bench_latency_cycles,10
altay_tile,bench_throughput,0.7243
altay_tile,cell_area_um2,3589.2
altay_tile,core_area_um2,6867.76
altay_tile,die_area_um2,7278.34
altay_tile,excepted_endpoints,0
altay_tile,exceptions,3
altay_tile,hold_slack_ns,0.003616
altay_tile,period_ns,0.941
altay_tile,power_mw,8.21154
altay_tile,setup_slack_ns,0.016502
altay_tile,synth_cells,17383
altay_tile,timed_endpoints,27894
altay_tile,wire_length_um,106111
