name,figure,value
wfp,bench_shot_cycles,3178
wfp,cell_area_um2,968817
wfp,core_area_um2,2.32073e+06
wfp,die_area_um2,2.35111e+06
wfp,excepted_endpoints,720
wfp,exceptions,27
wfp,hold_slack_ns,0.062435
wfp,max_delays_ns,6
wfp,period_ns,8.695
wfp,power_mw,32.3422
wfp,setup_slack_ns,0.813975
wfp,synth_cells,45819
wfp,timed_endpoints,64486
wfp,wire_length_um,3.01499e+06
wfp125,bench_shot_cycles,3178
wfp125,cell_area_um2,968817
wfp125,core_area_um2,2.32073e+06
wfp125,die_area_um2,2.35111e+06
wfp125,excepted_endpoints,720
wfp125,exceptions,27
wfp125,hold_slack_ns,0.062435
wfp125,max_delays_ns,6
wfp125,period_ns,8
wfp125,power_mw,35.0874
wfp125,setup_slack_ns,0.118975
wfp125,synth_cells,45819
wfp125,timed_endpoints,64486
wfp125,wire_length_um,3.01499e+06
wfp125_part,bench_shot_cycles,3178
wfp125_part,cell_area_um2,968817
wfp125_part,core_area_um2,2.32073e+06
wfp125_part,die_area_um2,2.35111e+06
wfp125_part,excepted_endpoints,720
wfp125_part,exceptions,27
wfp125_part,hold_slack_ns,0.062463
wfp125_part,max_delays_ns,6
wfp125_part,period_ns,8
wfp125_part,power_mw,35.0872
wfp125_part,setup_slack_ns,0.119002
wfp125_part,synth_cells,45771
wfp125_part,timed_endpoints,64486
wfp125_part,wire_length_um,3.01879e+06
