name,figure,value
nac_slice,bench_desc_per_kcycle,2000
nac_slice,bench_latency_cycles,10
nac_slice,cell_area_um2,1697.99
nac_slice,core_area_um2,10652.3
nac_slice,die_area_um2,10652.3
nac_slice,excepted_endpoints,8
nac_slice,exceptions,6
nac_slice,hold_slack_ns,0.004989
nac_slice,max_delays_ns,11
nac_slice,period_ns,1
nac_slice,power_mw,45.4174
nac_slice,setup_slack_ns,0.045005
nac_slice,synth_cells,8332
nac_slice,timed_endpoints,9980
nac_slice,wire_length_um,170741
nac_slice_lldp,bench_desc_per_kcycle,2000
nac_slice_lldp,bench_latency_cycles,10
nac_slice_lldp,cell_area_um2,1697.99
nac_slice_lldp,core_area_um2,10652.3
nac_slice_lldp,die_area_um2,10652.3
nac_slice_lldp,excepted_endpoints,8
nac_slice_lldp,exceptions,6
nac_slice_lldp,hold_slack_ns,0.005197
nac_slice_lldp,max_delays_ns,11
nac_slice_lldp,period_ns,1
nac_slice_lldp,power_mw,45.4185
nac_slice_lldp,setup_slack_ns,0.045005
nac_slice_lldp,synth_cells,8338
nac_slice_lldp,timed_endpoints,9980
nac_slice_lldp,wire_length_um,171049
nac_top,bench_desc_per_kcycle,2000
nac_top,bench_latency_cycles,10
nac_top,cell_area_um2,5165.69
nac_top,core_area_um2,60747.5
nac_top,die_area_um2,60747.5
nac_top,excepted_endpoints,380
nac_top,exceptions,10
nac_top,hold_slack_ns,0.003036
nac_top,max_delays_ns,11
nac_top,period_ns,1
nac_top,power_mw,213.361
nac_top,setup_slack_ns,0.032304
nac_top,synth_cells,16963
nac_top,timed_endpoints,35994
nac_top,wire_length_um,420677
nac_top_lldp,bench_desc_per_kcycle,2000
nac_top_lldp,bench_latency_cycles,10
nac_top_lldp,cell_area_um2,5165.69
nac_top_lldp,core_area_um2,60747.5
nac_top_lldp,die_area_um2,60747.5
nac_top_lldp,excepted_endpoints,380
nac_top_lldp,exceptions,10
nac_top_lldp,hold_slack_ns,0.003036
nac_top_lldp,max_delays_ns,11
nac_top_lldp,period_ns,1
nac_top_lldp,power_mw,213.366
nac_top_lldp,setup_slack_ns,0.032304
nac_top_lldp,synth_cells,16963
nac_top_lldp,timed_endpoints,35994
nac_top_lldp,wire_length_um,420677
