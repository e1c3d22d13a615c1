name,figure,value
coquimbo_vce,bench_cycles,52401
coquimbo_vce,bench_drain_cycles,6212
coquimbo_vce,bench_estimate_cycles,22528
coquimbo_vce,bench_sustained_end_ns,46940
coquimbo_vce,bench_sustained_start_ns,331
coquimbo_vce,cell_area_um2,2383.51
coquimbo_vce,core_area_um2,65580.2
coquimbo_vce,die_area_um2,66391.6
coquimbo_vce,excepted_endpoints,222
coquimbo_vce,exceptions,10
coquimbo_vce,hold_slack_ns,0.001493
coquimbo_vce,max_delays_ns,0.9
coquimbo_vce,period_ns,0.909
coquimbo_vce,power_mw,188.263
coquimbo_vce,setup_slack_ns,0.008572
coquimbo_vce,synth_cells,13320
coquimbo_vce,timed_endpoints,15358
coquimbo_vce,wire_length_um,193008
vce_lane,bench_cycles,52401
vce_lane,bench_drain_cycles,6212
vce_lane,bench_estimate_cycles,22528
vce_lane,bench_sustained_end_ns,46940
vce_lane,bench_sustained_start_ns,331
vce_lane,cell_area_um2,5633.48
vce_lane,core_area_um2,11176.7
vce_lane,die_area_um2,11651.9
vce_lane,excepted_endpoints,0
vce_lane,exceptions,2
vce_lane,hold_slack_ns,0.007509
vce_lane,period_ns,0.909
vce_lane,power_mw,42.55
vce_lane,setup_slack_ns,0.032136
vce_lane,synth_cells,39942
vce_lane,timed_endpoints,12180
vce_lane,wire_length_um,268877
