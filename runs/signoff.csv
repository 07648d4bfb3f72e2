name,figure,value
tredegar_sre,bench_beats_per_cycle,1
tredegar_sre,bench_latency_cycles,8
tredegar_sre,cell_area_um2,9395.91
tredegar_sre,core_area_um2,68211.1
tredegar_sre,die_area_um2,70627.9
tredegar_sre,excepted_endpoints,34466
tredegar_sre,exceptions,14
tredegar_sre,hold_slack_ns,0.007678
tredegar_sre,latency_spread_cycles,0
tredegar_sre,max_delays_ns,14.909
tredegar_sre,period_ns,0.909
tredegar_sre,power_mw,117.764
tredegar_sre,setup_slack_ns,0.067205
tredegar_sre,synth_cells,42050
tredegar_sre,timed_endpoints,83425
tredegar_sre,wire_length_um,1.0857e+06
tredegar_sre_1200,bench_beats_per_cycle,1
tredegar_sre_1200,bench_latency_cycles,8
tredegar_sre_1200,cell_area_um2,9429.53
tredegar_sre_1200,core_area_um2,68211.1
tredegar_sre_1200,die_area_um2,70627.9
tredegar_sre_1200,excepted_endpoints,34466
tredegar_sre_1200,exceptions,14
tredegar_sre_1200,hold_slack_ns,0.007382
tredegar_sre_1200,latency_spread_cycles,0
tredegar_sre_1200,max_delays_ns,14.833
tredegar_sre_1200,period_ns,0.833
tredegar_sre_1200,power_mw,128.804
tredegar_sre_1200,setup_slack_ns,0.054218
tredegar_sre_1200,synth_cells,41770
tredegar_sre_1200,timed_endpoints,83425
tredegar_sre_1200,wire_length_um,1.10776e+06
