name,figure,value
altay_rtr,bench_latency_cycles,10
altay_rtr,bench_throughput,0.7243
altay_rtr,cell_area_um2,10208.5
altay_rtr,core_area_um2,125379
altay_rtr,die_area_um2,125379
altay_rtr,excepted_endpoints,36
altay_rtr,exceptions,14
altay_rtr,hold_slack_ns,-0.154306
altay_rtr,max_delays_ns,0.941
altay_rtr,period_ns,0.941
altay_rtr,power_mw,134.739
altay_rtr,setup_slack_ns,-0.277831
altay_rtr,synth_cells,59845
altay_rtr,timed_endpoints,82045
altay_rtr,wire_length_um,1.79044e+06
altay_tile,bench_latency_cycles,10
altay_tile,bench_throughput,0.7269
altay_tile,cell_area_um2,3586.04
altay_tile,core_area_um2,6867.76
altay_tile,die_area_um2,7278.34
altay_tile,excepted_endpoints,0
altay_tile,exceptions,2
altay_tile,hold_slack_ns,0.002484
altay_tile,period_ns,0.941
altay_tile,power_mw,8.19907
altay_tile,setup_slack_ns,0.017906
altay_tile,synth_cells,17824
altay_tile,timed_endpoints,32495
altay_tile,wire_length_um,108124
