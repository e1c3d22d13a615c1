name,figure,value
vce_lane,bench_cycles,52401
vce_lane,bench_drain_cycles,6212
vce_lane,bench_estimate_cycles,22528
vce_lane,bench_sustained_end_ns,46940
vce_lane,bench_sustained_start_ns,331
vce_lane,cell_area_um2,5633.62
vce_lane,core_area_um2,11176.7
vce_lane,die_area_um2,11651.9
vce_lane,excepted_endpoints,0
vce_lane,exceptions,2
vce_lane,hold_slack_ns,0.009751
vce_lane,period_ns,0.909
vce_lane,power_mw,42.5503
vce_lane,setup_slack_ns,0.032065
vce_lane,synth_cells,39942
vce_lane,timed_endpoints,12180
vce_lane,wire_length_um,268883
