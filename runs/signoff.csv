name,figure,value
nac_slice,bench_desc_per_kcycle,2000
nac_slice,bench_latency_cycles,10
nac_slice,cell_area_um2,1642.45
nac_slice,core_area_um2,10652.3
nac_slice,die_area_um2,10652.3
nac_slice,excepted_endpoints,16
nac_slice,exceptions,6
nac_slice,hold_slack_ns,0.005795
nac_slice,max_delays_ns,10.909
nac_slice,period_ns,0.909
nac_slice,power_mw,49.7157
nac_slice,setup_slack_ns,0.056625
nac_slice,synth_cells,8405
nac_slice,timed_endpoints,9986
nac_slice,wire_length_um,120154
nac_top,bench_desc_per_kcycle,2000
nac_top,bench_latency_cycles,10
nac_top,cell_area_um2,5096.15
nac_top,core_area_um2,60747.5
nac_top,die_area_um2,60747.5
nac_top,excepted_endpoints,396
nac_top,exceptions,12
nac_top,hold_slack_ns,0.00579
nac_top,max_delays_ns,13.409
nac_top,period_ns,0.909
nac_top,power_mw,233.685
nac_top,setup_slack_ns,0.047139
nac_top,synth_cells,17206
nac_top,timed_endpoints,36288
nac_top,wire_length_um,390894
