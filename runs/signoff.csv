name,figure,value
dtg_frontend,bench_spectrum_cycles,512
dtg_frontend,bench_trigger_latency_cycles,16
dtg_frontend,cell_area_um2,1022.73
dtg_frontend,core_area_um2,2309.82
dtg_frontend,die_area_um2,2309.82
dtg_frontend,excepted_endpoints,0
dtg_frontend,exceptions,4
dtg_frontend,hold_slack_ns,0.010072
dtg_frontend,period_ns,1
dtg_frontend,power_mw,5.8667
dtg_frontend,setup_slack_ns,0.029192
dtg_frontend,synth_cells,5120
dtg_frontend,timed_endpoints,5196
dtg_frontend,wire_length_um,45059.6
dtg_frontend_1100,bench_spectrum_cycles,512
dtg_frontend_1100,bench_trigger_latency_cycles,16
dtg_frontend_1100,cell_area_um2,1030.67
dtg_frontend_1100,core_area_um2,2309.82
dtg_frontend_1100,die_area_um2,2309.82
dtg_frontend_1100,excepted_endpoints,0
dtg_frontend_1100,exceptions,3
dtg_frontend_1100,hold_slack_ns,0.014598
dtg_frontend_1100,period_ns,0.909
dtg_frontend_1100,power_mw,3.5054
dtg_frontend_1100,setup_slack_ns,0.0323
dtg_frontend_1100,synth_cells,5121
dtg_frontend_1100,timed_endpoints,6296
dtg_frontend_1100,wire_length_um,45574.4
dtg_frontend_eco,bench_spectrum_cycles,512
dtg_frontend_eco,bench_trigger_latency_cycles,16
dtg_frontend_eco,cell_area_um2,1022.73
dtg_frontend_eco,core_area_um2,2309.82
dtg_frontend_eco,die_area_um2,2309.82
dtg_frontend_eco,excepted_endpoints,0
dtg_frontend_eco,exceptions,3
dtg_frontend_eco,hold_slack_ns,0.010072
dtg_frontend_eco,period_ns,1
dtg_frontend_eco,power_mw,5.86671
dtg_frontend_eco,setup_slack_ns,0.022959
dtg_frontend_eco,synth_cells,5070
dtg_frontend_eco,timed_endpoints,6293
dtg_frontend_eco,wire_length_um,45095.8
dtg_frontend_r32,bench_spectrum_cycles,512
dtg_frontend_r32,bench_trigger_latency_cycles,16
dtg_frontend_r32,cell_area_um2,1029.13
dtg_frontend_r32,core_area_um2,2309.82
dtg_frontend_r32,die_area_um2,2309.82
dtg_frontend_r32,excepted_endpoints,0
dtg_frontend_r32,exceptions,3
dtg_frontend_r32,hold_slack_ns,0.012975
dtg_frontend_r32,period_ns,1
dtg_frontend_r32,power_mw,3.18421
dtg_frontend_r32,setup_slack_ns,0.040343
dtg_frontend_r32,synth_cells,5425
dtg_frontend_r32,timed_endpoints,6067
dtg_frontend_r32,wire_length_um,41500
dtg_slice,bench_spectrum_cycles,512
dtg_slice,bench_trigger_latency_cycles,16
dtg_slice,cell_area_um2,1831.01
dtg_slice,core_area_um2,10464.8
dtg_slice,die_area_um2,12345.2
dtg_slice,excepted_endpoints,0
dtg_slice,exceptions,3
dtg_slice,hold_slack_ns,0.005272
dtg_slice,period_ns,1
dtg_slice,power_mw,31.2119
dtg_slice,setup_slack_ns,0.051926
dtg_slice,synth_cells,8520
dtg_slice,timed_endpoints,15346
dtg_slice,wire_length_um,175050
dtg_slice_1100,bench_spectrum_cycles,512
dtg_slice_1100,bench_trigger_latency_cycles,16
dtg_slice_1100,cell_area_um2,1820.23
dtg_slice_1100,core_area_um2,10464.8
dtg_slice_1100,die_area_um2,12345.2
dtg_slice_1100,excepted_endpoints,0
dtg_slice_1100,exceptions,3
dtg_slice_1100,hold_slack_ns,0.008156
dtg_slice_1100,period_ns,0.909
dtg_slice_1100,power_mw,15.5021
dtg_slice_1100,setup_slack_ns,0.040602
dtg_slice_1100,synth_cells,8532
dtg_slice_1100,timed_endpoints,15361
dtg_slice_1100,wire_length_um,174616
dtg_slice_r32,bench_spectrum_cycles,512
dtg_slice_r32,bench_trigger_latency_cycles,16
dtg_slice_r32,cell_area_um2,1108.79
dtg_slice_r32,core_area_um2,6944.16
dtg_slice_r32,die_area_um2,8824.52
dtg_slice_r32,excepted_endpoints,0
dtg_slice_r32,exceptions,3
dtg_slice_r32,hold_slack_ns,0.011806
dtg_slice_r32,period_ns,1
dtg_slice_r32,power_mw,9.91633
dtg_slice_r32,setup_slack_ns,0.03714
dtg_slice_r32,synth_cells,5029
dtg_slice_r32,timed_endpoints,9436
dtg_slice_r32,wire_length_um,141669
dtg_top,bench_spectrum_cycles,512
dtg_top,bench_trigger_latency_cycles,16
dtg_top,cell_area_um2,1999.37
dtg_top,core_area_um2,73824
dtg_top,die_area_um2,73824
dtg_top,excepted_endpoints,1880
dtg_top,exceptions,16
dtg_top,hold_slack_ns,0.010798
dtg_top,max_delays_ns,6
dtg_top,period_ns,1
dtg_top,power_mw,132.82
dtg_top,setup_slack_ns,0.138677
dtg_top,synth_cells,5680
dtg_top,timed_endpoints,15012
dtg_top,wire_length_um,133223
dtg_top_1100,bench_spectrum_cycles,512
dtg_top_1100,bench_trigger_latency_cycles,16
dtg_top_1100,cell_area_um2,1943.19
dtg_top_1100,core_area_um2,73824
dtg_top_1100,die_area_um2,73824
dtg_top_1100,excepted_endpoints,11086
dtg_top_1100,exceptions,17
dtg_top_1100,hold_slack_ns,0.011753
dtg_top_1100,max_delays_ns,15.909
dtg_top_1100,period_ns,0.909
dtg_top_1100,power_mw,67.9323
dtg_top_1100,setup_slack_ns,0.044999
dtg_top_1100,synth_cells,5720
dtg_top_1100,timed_endpoints,18248
dtg_top_1100,wire_length_um,134436
dtg_top_eco,bench_spectrum_cycles,512
dtg_top_eco,bench_trigger_latency_cycles,16
dtg_top_eco,cell_area_um2,2049.6
dtg_top_eco,core_area_um2,73824
dtg_top_eco,die_area_um2,73824
dtg_top_eco,excepted_endpoints,11086
dtg_top_eco,exceptions,17
dtg_top_eco,hold_slack_ns,0.012804
dtg_top_eco,max_delays_ns,16
dtg_top_eco,period_ns,1
dtg_top_eco,power_mw,132.82
dtg_top_eco,setup_slack_ns,0.122754
dtg_top_eco,synth_cells,5753
dtg_top_eco,timed_endpoints,18248
dtg_top_eco,wire_length_um,131207
dtg_top_r32,bench_spectrum_cycles,512
dtg_top_r32,bench_trigger_latency_cycles,16
dtg_top_r32,cell_area_um2,1957.95
dtg_top_r32,core_area_um2,63103.2
dtg_top_r32,die_area_um2,63103.2
dtg_top_r32,excepted_endpoints,10990
dtg_top_r32,exceptions,17
dtg_top_r32,hold_slack_ns,0.009465
dtg_top_r32,max_delays_ns,16
dtg_top_r32,period_ns,1
dtg_top_r32,power_mw,44.5789
dtg_top_r32,setup_slack_ns,0.096681
dtg_top_r32,synth_cells,5660
dtg_top_r32,timed_endpoints,17768
dtg_top_r32,wire_length_um,118950
dtg_top_reduced,bench_spectrum_cycles,512
dtg_top_reduced,bench_trigger_latency_cycles,16
dtg_top_reduced,cell_area_um2,1948.95
dtg_top_reduced,core_area_um2,67838.3
dtg_top_reduced,die_area_um2,67838.3
dtg_top_reduced,excepted_endpoints,1880
dtg_top_reduced,exceptions,16
dtg_top_reduced,hold_slack_ns,0.009049
dtg_top_reduced,max_delays_ns,6
dtg_top_reduced,period_ns,1
dtg_top_reduced,power_mw,132.648
dtg_top_reduced,setup_slack_ns,0.115489
dtg_top_reduced,synth_cells,5680
dtg_top_reduced,timed_endpoints,15012
dtg_top_reduced,wire_length_um,135136
dtg_top_reduced_1100,bench_spectrum_cycles,512
dtg_top_reduced_1100,bench_trigger_latency_cycles,16
dtg_top_reduced_1100,cell_area_um2,1983.27
dtg_top_reduced_1100,core_area_um2,67838.3
dtg_top_reduced_1100,die_area_um2,67838.3
dtg_top_reduced_1100,excepted_endpoints,11086
dtg_top_reduced_1100,exceptions,17
dtg_top_reduced_1100,hold_slack_ns,0.005144
dtg_top_reduced_1100,max_delays_ns,15.909
dtg_top_reduced_1100,period_ns,0.909
dtg_top_reduced_1100,power_mw,67.7538
dtg_top_reduced_1100,setup_slack_ns,0.030713
dtg_top_reduced_1100,synth_cells,5720
dtg_top_reduced_1100,timed_endpoints,18248
dtg_top_reduced_1100,wire_length_um,135114
dtg_top_reduced_eco,bench_spectrum_cycles,512
dtg_top_reduced_eco,bench_trigger_latency_cycles,16
dtg_top_reduced_eco,cell_area_um2,2101.21
dtg_top_reduced_eco,core_area_um2,67838.3
dtg_top_reduced_eco,die_area_um2,67838.3
dtg_top_reduced_eco,excepted_endpoints,11086
dtg_top_reduced_eco,exceptions,17
dtg_top_reduced_eco,hold_slack_ns,0.0118
dtg_top_reduced_eco,max_delays_ns,16
dtg_top_reduced_eco,period_ns,1
dtg_top_reduced_eco,power_mw,132.648
dtg_top_reduced_eco,setup_slack_ns,0.071736
dtg_top_reduced_eco,synth_cells,5753
dtg_top_reduced_eco,timed_endpoints,18248
dtg_top_reduced_eco,wire_length_um,140851
