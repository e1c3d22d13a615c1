name,figure,value
coquimbo_vce,bench_cycles,52489
coquimbo_vce,bench_drain_cycles,6214
coquimbo_vce,bench_estimate_cycles,22528
coquimbo_vce,bench_sustained_end_ns,46942
coquimbo_vce,bench_sustained_start_ns,331
coquimbo_vce,cell_area_um2,2556.65
coquimbo_vce,core_area_um2,65580.2
coquimbo_vce,die_area_um2,66391.6
coquimbo_vce,excepted_endpoints,376
coquimbo_vce,exceptions,11
coquimbo_vce,hold_slack_ns,0.002829
coquimbo_vce,max_delays_ns,0.9
coquimbo_vce,period_ns,0.909
coquimbo_vce,power_mw,190.722
coquimbo_vce,setup_slack_ns,0.006251
coquimbo_vce,synth_cells,13826
coquimbo_vce,timed_endpoints,16186
coquimbo_vce,wire_length_um,196442
coquimbo_vce_eco,bench_cycles,52489
coquimbo_vce_eco,bench_drain_cycles,6214
coquimbo_vce_eco,bench_estimate_cycles,22528
coquimbo_vce_eco,bench_sustained_end_ns,46942
coquimbo_vce_eco,bench_sustained_start_ns,331
coquimbo_vce_eco,cell_area_um2,2538.25
coquimbo_vce_eco,core_area_um2,65580.2
coquimbo_vce_eco,die_area_um2,66391.6
coquimbo_vce_eco,excepted_endpoints,344
coquimbo_vce_eco,exceptions,11
coquimbo_vce_eco,hold_slack_ns,0.002848
coquimbo_vce_eco,max_delays_ns,0.9
coquimbo_vce_eco,period_ns,0.909
coquimbo_vce_eco,power_mw,190.744
coquimbo_vce_eco,setup_slack_ns,0.006075
coquimbo_vce_eco,synth_cells,13687
coquimbo_vce_eco,timed_endpoints,16186
coquimbo_vce_eco,wire_length_um,195482
vce_lane,bench_cycles,52489
vce_lane,bench_drain_cycles,6214
vce_lane,bench_estimate_cycles,22528
vce_lane,bench_sustained_end_ns,46942
vce_lane,bench_sustained_start_ns,331
vce_lane,cell_area_um2,5709
vce_lane,core_area_um2,11176.7
vce_lane,die_area_um2,11651.9
vce_lane,excepted_endpoints,8
vce_lane,exceptions,3
vce_lane,hold_slack_ns,0.009775
vce_lane,period_ns,0.909
vce_lane,power_mw,43.0044
vce_lane,setup_slack_ns,0.050985
vce_lane,synth_cells,39963
vce_lane,timed_endpoints,12172
vce_lane,wire_length_um,275475
