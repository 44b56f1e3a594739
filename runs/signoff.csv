name,figure,value
dpd_actuator,bench_band_samples_per_cycle,1
dpd_actuator,bench_error_db,-60.09
dpd_actuator,bench_latency_cycles,19
dpd_actuator,cell_area_um2,5619.96
dpd_actuator,core_area_um2,12945.3
dpd_actuator,die_area_um2,14011.4
dpd_actuator,excepted_endpoints,436
dpd_actuator,exceptions,33
dpd_actuator,hold_slack_ns,0.008559
dpd_actuator,max_delays_ns,10.8138
dpd_actuator,period_ns,0.8138
dpd_actuator,power_mw,70.6898
dpd_actuator,setup_slack_ns,0.009997
dpd_actuator,synth_cells,33409
dpd_actuator,timed_endpoints,26553
dpd_actuator,wire_length_um,256552
dpd_actuator-1474,bench_band_samples_per_cycle,1
dpd_actuator-1474,bench_error_db,-60.09
dpd_actuator-1474,bench_latency_cycles,19
dpd_actuator-1474,cell_area_um2,5971.73
dpd_actuator-1474,core_area_um2,12945.3
dpd_actuator-1474,die_area_um2,14011.4
dpd_actuator-1474,excepted_endpoints,436
dpd_actuator-1474,exceptions,33
dpd_actuator-1474,hold_slack_ns,0.008039
dpd_actuator-1474,max_delays_ns,10.6782
dpd_actuator-1474,period_ns,0.67817
dpd_actuator-1474,power_mw,82.8553
dpd_actuator-1474,setup_slack_ns,0.009973
dpd_actuator-1474,synth_cells,37284
dpd_actuator-1474,timed_endpoints,26553
dpd_actuator-1474,wire_length_um,253642
dpd_actuator_eco,bench_band_samples_per_cycle,1
dpd_actuator_eco,bench_error_db,-60.09
dpd_actuator_eco,bench_latency_cycles,19
dpd_actuator_eco,cell_area_um2,5497.81
dpd_actuator_eco,core_area_um2,12945.3
dpd_actuator_eco,die_area_um2,14011.4
dpd_actuator_eco,excepted_endpoints,426
dpd_actuator_eco,exceptions,30
dpd_actuator_eco,hold_slack_ns,0.007501
dpd_actuator_eco,max_delays_ns,10.8138
dpd_actuator_eco,period_ns,0.8138
dpd_actuator_eco,power_mw,71.5719
dpd_actuator_eco,setup_slack_ns,0.029186
dpd_actuator_eco,synth_cells,32759
dpd_actuator_eco,timed_endpoints,26468
dpd_actuator_eco,wire_length_um,216558
dpd_actuator_k4,bench_band_samples_per_cycle,1
dpd_actuator_k4,bench_error_db,-59.09
dpd_actuator_k4,bench_latency_cycles,19
dpd_actuator_k4,cell_area_um2,6879.94
dpd_actuator_k4,core_area_um2,16068.3
dpd_actuator_k4,die_area_um2,17253.4
dpd_actuator_k4,excepted_endpoints,436
dpd_actuator_k4,exceptions,33
dpd_actuator_k4,hold_slack_ns,0.008706
dpd_actuator_k4,max_delays_ns,10.8138
dpd_actuator_k4,period_ns,0.8138
dpd_actuator_k4,power_mw,88.0566
dpd_actuator_k4,setup_slack_ns,0.01
dpd_actuator_k4,synth_cells,41680
dpd_actuator_k4,timed_endpoints,32049
dpd_actuator_k4,wire_length_um,304106
dpd_actuator_metal,bench_band_samples_per_cycle,1
dpd_actuator_metal,bench_error_db,-60.09
dpd_actuator_metal,bench_latency_cycles,19
dpd_actuator_metal,cell_area_um2,5497.81
dpd_actuator_metal,core_area_um2,12945.3
dpd_actuator_metal,die_area_um2,14011.4
dpd_actuator_metal,excepted_endpoints,426
dpd_actuator_metal,exceptions,30
dpd_actuator_metal,hold_slack_ns,0.007531
dpd_actuator_metal,max_delays_ns,10.8138
dpd_actuator_metal,period_ns,0.8138
dpd_actuator_metal,power_mw,71.5713
dpd_actuator_metal,setup_slack_ns,0.029186
dpd_actuator_metal,synth_cells,36071
dpd_actuator_metal,timed_endpoints,26470
dpd_actuator_metal,wire_length_um,216882
