name,figure,value
wfp,bench_shot_cycles,3178
wfp,cell_area_um2,973625
wfp,core_area_um2,2.32073e+06
wfp,die_area_um2,2.35111e+06
wfp,excepted_endpoints,720
wfp,exceptions,26
wfp,hold_slack_ns,0.115215
wfp,max_delays_ns,6
wfp,period_ns,8.695
wfp,power_mw,52.3763
wfp,setup_slack_ns,0.898909
wfp,synth_cells,49149
wfp,timed_endpoints,36456
wfp,wire_length_um,2.98649e+06
