name,figure,value
tredegar_sre,bench_beats_per_cycle,1
tredegar_sre,bench_latency_cycles,8
tredegar_sre,cell_area_um2,9442.82
tredegar_sre,core_area_um2,68211.1
tredegar_sre,die_area_um2,70627.9
tredegar_sre,excepted_endpoints,34602
tredegar_sre,exceptions,14
tredegar_sre,hold_slack_ns,0.007826
tredegar_sre,latency_spread_cycles,0
tredegar_sre,max_delays_ns,14.909
tredegar_sre,period_ns,0.909
tredegar_sre,power_mw,117.907
tredegar_sre,setup_slack_ns,0.077351
tredegar_sre,synth_cells,41757
tredegar_sre,timed_endpoints,83637
tredegar_sre,wire_length_um,1.09072e+06
tredegar_sre_1200,bench_beats_per_cycle,1
tredegar_sre_1200,bench_latency_cycles,8
tredegar_sre_1200,cell_area_um2,9448.47
tredegar_sre_1200,core_area_um2,68211.1
tredegar_sre_1200,die_area_um2,70627.9
tredegar_sre_1200,excepted_endpoints,34924
tredegar_sre_1200,exceptions,14
tredegar_sre_1200,hold_slack_ns,0.007747
tredegar_sre_1200,latency_spread_cycles,0
tredegar_sre_1200,max_delays_ns,14.833
tredegar_sre_1200,period_ns,0.833
tredegar_sre_1200,power_mw,128.617
tredegar_sre_1200,setup_slack_ns,0.031093
tredegar_sre_1200,synth_cells,41873
tredegar_sre_1200,timed_endpoints,84120
tredegar_sre_1200,wire_length_um,1.10072e+06
tredegar_sre_1200_eco,bench_beats_per_cycle,1
tredegar_sre_1200_eco,bench_latency_cycles,8
tredegar_sre_1200_eco,cell_area_um2,9515.7
tredegar_sre_1200_eco,core_area_um2,68211.1
tredegar_sre_1200_eco,die_area_um2,70627.9
tredegar_sre_1200_eco,excepted_endpoints,34468
tredegar_sre_1200_eco,exceptions,14
tredegar_sre_1200_eco,hold_slack_ns,0.007593
tredegar_sre_1200_eco,latency_spread_cycles,0
tredegar_sre_1200_eco,max_delays_ns,14.833
tredegar_sre_1200_eco,period_ns,0.833
tredegar_sre_1200_eco,power_mw,129.202
tredegar_sre_1200_eco,setup_slack_ns,0.015328
tredegar_sre_1200_eco,synth_cells,41816
tredegar_sre_1200_eco,timed_endpoints,83430
tredegar_sre_1200_eco,wire_length_um,1.09904e+06
tredegar_sre_eco,bench_beats_per_cycle,1
tredegar_sre_eco,bench_latency_cycles,8
tredegar_sre_eco,cell_area_um2,9521.45
tredegar_sre_eco,core_area_um2,68211.1
tredegar_sre_eco,die_area_um2,70627.9
tredegar_sre_eco,excepted_endpoints,34468
tredegar_sre_eco,exceptions,14
tredegar_sre_eco,hold_slack_ns,0.00809
tredegar_sre_eco,latency_spread_cycles,0
tredegar_sre_eco,max_delays_ns,14.909
tredegar_sre_eco,period_ns,0.909
tredegar_sre_eco,power_mw,118.508
tredegar_sre_eco,setup_slack_ns,0.069893
tredegar_sre_eco,synth_cells,41769
tredegar_sre_eco,timed_endpoints,83430
tredegar_sre_eco,wire_length_um,1.09545e+06
