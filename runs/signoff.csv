name,figure,value
amo_proxy,bench_cycles_per_atomic,2
amo_proxy,bench_steady_end_ns,5635.5
amo_proxy,bench_steady_start_ns,1235.5
amo_proxy,cell_area_um2,10585.6
amo_proxy,core_area_um2,53774.8
amo_proxy,die_area_um2,55854.7
amo_proxy,excepted_endpoints,72
amo_proxy,exceptions,10
amo_proxy,hold_slack_ns,0.009752
amo_proxy,max_delays_ns,0.5
amo_proxy,period_ns,1
amo_proxy,power_mw,77.7143
amo_proxy,setup_slack_ns,0.051363
amo_proxy,synth_cells,57468
amo_proxy,timed_endpoints,61850
amo_proxy,wire_length_um,907473
amo_proxy_1100,bench_cycles_per_atomic,2
amo_proxy_1100,bench_steady_end_ns,5122.7
amo_proxy_1100,bench_steady_start_ns,1123.1
amo_proxy_1100,cell_area_um2,12347.8
amo_proxy_1100,core_area_um2,53774.8
amo_proxy_1100,die_area_um2,55854.7
amo_proxy_1100,excepted_endpoints,72
amo_proxy_1100,exceptions,10
amo_proxy_1100,hold_slack_ns,0.009488
amo_proxy_1100,max_delays_ns,0.95
amo_proxy_1100,period_ns,0.909
amo_proxy_1100,power_mw,89.4693
amo_proxy_1100,setup_slack_ns,0.033116
amo_proxy_1100,synth_cells,69003
amo_proxy_1100,timed_endpoints,72630
amo_proxy_1100,wire_length_um,982068
amo_proxy_eco,bench_cycles_per_atomic,2
amo_proxy_eco,bench_steady_end_ns,5635.5
amo_proxy_eco,bench_steady_start_ns,1235.5
amo_proxy_eco,cell_area_um2,10593.6
amo_proxy_eco,core_area_um2,53774.8
amo_proxy_eco,die_area_um2,55854.7
amo_proxy_eco,excepted_endpoints,72
amo_proxy_eco,exceptions,10
amo_proxy_eco,hold_slack_ns,0.010031
amo_proxy_eco,max_delays_ns,0.5
amo_proxy_eco,period_ns,1
amo_proxy_eco,power_mw,77.7412
amo_proxy_eco,setup_slack_ns,0.029033
amo_proxy_eco,synth_cells,57771
amo_proxy_eco,timed_endpoints,61858
amo_proxy_eco,wire_length_um,909455
