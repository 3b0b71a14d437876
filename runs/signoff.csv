name,figure,value
wfp,bench_shot_cycles,3178
wfp,cell_area_um2,963920
wfp,core_area_um2,2.32073e+06
wfp,die_area_um2,2.35111e+06
wfp,excepted_endpoints,720
wfp,exceptions,26
wfp,hold_slack_ns,0.064351
wfp,max_delays_ns,6
wfp,period_ns,8.695
wfp,power_mw,51.8106
wfp,setup_slack_ns,0.45253
wfp,synth_cells,49149
wfp,timed_endpoints,36456
wfp,wire_length_um,3.05957e+06
wfp_eco1,bench_shot_cycles,3178
wfp_eco1,cell_area_um2,963938
wfp_eco1,core_area_um2,2.32073e+06
wfp_eco1,die_area_um2,2.35111e+06
wfp_eco1,excepted_endpoints,720
wfp_eco1,exceptions,26
wfp_eco1,hold_slack_ns,0.064352
wfp_eco1,max_delays_ns,6
wfp_eco1,period_ns,8.695
wfp_eco1,power_mw,51.8106
wfp_eco1,setup_slack_ns,0.452538
wfp_eco1,synth_cells,48964
wfp_eco1,timed_endpoints,36456
wfp_eco1,wire_length_um,3.05962e+06
