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
