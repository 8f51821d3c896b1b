name,figure,value
goethite_eye,bench_full_end_ns,1341.61
goethite_eye,bench_full_start_ns,274.814
goethite_eye,bench_idle_end_ns,2472.42
goethite_eye,bench_idle_start_ns,1405.62
goethite_eye,bench_ui_per_cycle,1
goethite_eye,cell_area_um2,7277.17
goethite_eye,core_area_um2,22290
goethite_eye,die_area_um2,23676.9
goethite_eye,excepted_endpoints,2654
goethite_eye,exceptions,22
goethite_eye,hold_slack_ns,0.011001
goethite_eye,max_delays_ns,5.889
goethite_eye,period_ns,0.889
goethite_eye,power_mw,157.85
goethite_eye,setup_slack_ns,0.081274
goethite_eye,synth_cells,48114
goethite_eye,timed_endpoints,37135
goethite_eye,wire_length_um,284272
goethite_eye-1g2,bench_full_end_ns,1341.61
goethite_eye-1g2,bench_full_start_ns,274.814
goethite_eye-1g2,bench_idle_end_ns,2472.42
goethite_eye-1g2,bench_idle_start_ns,1405.62
goethite_eye-1g2,bench_ui_per_cycle,1
goethite_eye-1g2,cell_area_um2,7277.17
goethite_eye-1g2,core_area_um2,22290
goethite_eye-1g2,die_area_um2,23676.9
goethite_eye-1g2,excepted_endpoints,2654
goethite_eye-1g2,exceptions,22
goethite_eye-1g2,hold_slack_ns,0.011001
goethite_eye-1g2,max_delays_ns,5.833
goethite_eye-1g2,period_ns,0.833
goethite_eye-1g2,power_mw,165.792
goethite_eye-1g2,setup_slack_ns,0.040086
goethite_eye-1g2,synth_cells,48114
goethite_eye-1g2,timed_endpoints,37135
goethite_eye-1g2,wire_length_um,284272
goethite_eye-eco,bench_full_end_ns,1341.61
goethite_eye-eco,bench_full_start_ns,274.814
goethite_eye-eco,bench_idle_end_ns,2472.42
goethite_eye-eco,bench_idle_start_ns,1405.62
goethite_eye-eco,bench_ui_per_cycle,1
goethite_eye-eco,cell_area_um2,7365.57
goethite_eye-eco,core_area_um2,22290
goethite_eye-eco,die_area_um2,23676.9
goethite_eye-eco,excepted_endpoints,2654
goethite_eye-eco,exceptions,22
goethite_eye-eco,hold_slack_ns,0.005662
goethite_eye-eco,max_delays_ns,5.889
goethite_eye-eco,period_ns,0.889
goethite_eye-eco,power_mw,159.947
goethite_eye-eco,setup_slack_ns,0.066039
goethite_eye-eco,synth_cells,48114
goethite_eye-eco,timed_endpoints,37135
goethite_eye-eco,wire_length_um,292288
goethite_eye-eco-1g2,bench_full_end_ns,1341.61
goethite_eye-eco-1g2,bench_full_start_ns,274.814
goethite_eye-eco-1g2,bench_idle_end_ns,2472.42
goethite_eye-eco-1g2,bench_idle_start_ns,1405.62
goethite_eye-eco-1g2,bench_ui_per_cycle,1
goethite_eye-eco-1g2,cell_area_um2,7365.57
goethite_eye-eco-1g2,core_area_um2,22290
goethite_eye-eco-1g2,die_area_um2,23676.9
goethite_eye-eco-1g2,excepted_endpoints,2654
goethite_eye-eco-1g2,exceptions,22
goethite_eye-eco-1g2,hold_slack_ns,0.005662
goethite_eye-eco-1g2,max_delays_ns,5.833
goethite_eye-eco-1g2,period_ns,0.833
goethite_eye-eco-1g2,power_mw,168.019
goethite_eye-eco-1g2,setup_slack_ns,0.025148
goethite_eye-eco-1g2,synth_cells,48114
goethite_eye-eco-1g2,timed_endpoints,37135
goethite_eye-eco-1g2,wire_length_um,292288
goethite_eye-eco31,bench_full_end_ns,1341.61
goethite_eye-eco31,bench_full_start_ns,274.814
goethite_eye-eco31,bench_idle_end_ns,2472.42
goethite_eye-eco31,bench_idle_start_ns,1405.62
goethite_eye-eco31,bench_ui_per_cycle,1
goethite_eye-eco31,cell_area_um2,7277.17
goethite_eye-eco31,core_area_um2,22290
goethite_eye-eco31,die_area_um2,23676.9
goethite_eye-eco31,excepted_endpoints,2656
goethite_eye-eco31,exceptions,22
goethite_eye-eco31,hold_slack_ns,0.011001
goethite_eye-eco31,max_delays_ns,5.889
goethite_eye-eco31,period_ns,0.889
goethite_eye-eco31,power_mw,157.853
goethite_eye-eco31,setup_slack_ns,0.081274
goethite_eye-eco31,synth_cells,48059
goethite_eye-eco31,timed_endpoints,37139
goethite_eye-eco31,wire_length_um,284554
goethite_eye-eco31-1g2,bench_full_end_ns,1341.61
goethite_eye-eco31-1g2,bench_full_start_ns,274.814
goethite_eye-eco31-1g2,bench_idle_end_ns,2472.42
goethite_eye-eco31-1g2,bench_idle_start_ns,1405.62
goethite_eye-eco31-1g2,bench_ui_per_cycle,1
goethite_eye-eco31-1g2,cell_area_um2,7277.17
goethite_eye-eco31-1g2,core_area_um2,22290
goethite_eye-eco31-1g2,die_area_um2,23676.9
goethite_eye-eco31-1g2,excepted_endpoints,2656
goethite_eye-eco31-1g2,exceptions,22
goethite_eye-eco31-1g2,hold_slack_ns,0.011001
goethite_eye-eco31-1g2,max_delays_ns,5.833
goethite_eye-eco31-1g2,period_ns,0.833
goethite_eye-eco31-1g2,power_mw,165.795
goethite_eye-eco31-1g2,setup_slack_ns,0.035741
goethite_eye-eco31-1g2,synth_cells,48059
goethite_eye-eco31-1g2,timed_endpoints,37139
goethite_eye-eco31-1g2,wire_length_um,284554
goethite_eye-eco32,bench_full_end_ns,1341.61
goethite_eye-eco32,bench_full_start_ns,274.814
goethite_eye-eco32,bench_idle_end_ns,2472.42
goethite_eye-eco32,bench_idle_start_ns,1405.62
goethite_eye-eco32,bench_ui_per_cycle,1
goethite_eye-eco32,cell_area_um2,7277.17
goethite_eye-eco32,core_area_um2,22290
goethite_eye-eco32,die_area_um2,23676.9
goethite_eye-eco32,excepted_endpoints,1602
goethite_eye-eco32,exceptions,22
goethite_eye-eco32,hold_slack_ns,0.011001
goethite_eye-eco32,max_delays_ns,5.889
goethite_eye-eco32,period_ns,0.889
goethite_eye-eco32,power_mw,157.891
goethite_eye-eco32,setup_slack_ns,0.081226
goethite_eye-eco32,synth_cells,48410
goethite_eye-eco32,timed_endpoints,37148
goethite_eye-eco32,wire_length_um,284895
goethite_eye-eco32-1g2,bench_full_end_ns,1341.61
goethite_eye-eco32-1g2,bench_full_start_ns,274.814
goethite_eye-eco32-1g2,bench_idle_end_ns,2472.42
goethite_eye-eco32-1g2,bench_idle_start_ns,1405.62
goethite_eye-eco32-1g2,bench_ui_per_cycle,1
goethite_eye-eco32-1g2,cell_area_um2,7277.17
goethite_eye-eco32-1g2,core_area_um2,22290
goethite_eye-eco32-1g2,die_area_um2,23676.9
goethite_eye-eco32-1g2,excepted_endpoints,1602
goethite_eye-eco32-1g2,exceptions,22
goethite_eye-eco32-1g2,hold_slack_ns,0.011001
goethite_eye-eco32-1g2,max_delays_ns,5.833
goethite_eye-eco32-1g2,period_ns,0.833
goethite_eye-eco32-1g2,power_mw,165.87
goethite_eye-eco32-1g2,setup_slack_ns,0.035652
goethite_eye-eco32-1g2,synth_cells,48410
goethite_eye-eco32-1g2,timed_endpoints,37148
goethite_eye-eco32-1g2,wire_length_um,284895
