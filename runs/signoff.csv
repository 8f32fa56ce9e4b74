name,figure,value
dtg_frontend,bench_spectrum_cycles,512
dtg_frontend,bench_trigger_latency_cycles,16
dtg_frontend,cell_area_um2,1018.92
dtg_frontend,core_area_um2,2309.82
dtg_frontend,die_area_um2,2309.82
dtg_frontend,excepted_endpoints,0
dtg_frontend,exceptions,4
dtg_frontend,hold_slack_ns,0.013867
dtg_frontend,period_ns,1
dtg_frontend,power_mw,5.88804
dtg_frontend,setup_slack_ns,0.044362
dtg_frontend,synth_cells,5120
dtg_frontend,timed_endpoints,5196
dtg_frontend,wire_length_um,44464.5
dtg_slice,bench_spectrum_cycles,512
dtg_slice,bench_trigger_latency_cycles,16
dtg_slice,cell_area_um2,1806.37
dtg_slice,core_area_um2,10464.8
dtg_slice,die_area_um2,12345.2
dtg_slice,excepted_endpoints,0
dtg_slice,exceptions,4
dtg_slice,hold_slack_ns,0.00882
dtg_slice,period_ns,1
dtg_slice,power_mw,31.1681
dtg_slice,setup_slack_ns,0.068033
dtg_slice,synth_cells,8520
dtg_slice,timed_endpoints,12862
dtg_slice,wire_length_um,171108
dtg_top,bench_spectrum_cycles,512
dtg_top,bench_trigger_latency_cycles,16
dtg_top,cell_area_um2,2011.89
dtg_top,core_area_um2,73824
dtg_top,die_area_um2,73824
dtg_top,excepted_endpoints,1880
dtg_top,exceptions,16
dtg_top,hold_slack_ns,0.014349
dtg_top,max_delays_ns,6
dtg_top,period_ns,1
dtg_top,power_mw,132.764
dtg_top,setup_slack_ns,0.092537
dtg_top,synth_cells,5680
dtg_top,timed_endpoints,15012
dtg_top,wire_length_um,135640
dtg_top_reduced,bench_spectrum_cycles,512
dtg_top_reduced,bench_trigger_latency_cycles,16
dtg_top_reduced,cell_area_um2,2016.09
dtg_top_reduced,core_area_um2,67838.3
dtg_top_reduced,die_area_um2,67838.3
dtg_top_reduced,excepted_endpoints,1880
dtg_top_reduced,exceptions,16
dtg_top_reduced,hold_slack_ns,0.012683
dtg_top_reduced,max_delays_ns,6
dtg_top_reduced,period_ns,1
dtg_top_reduced,power_mw,132.697
dtg_top_reduced,setup_slack_ns,0.094349
dtg_top_reduced,synth_cells,5680
dtg_top_reduced,timed_endpoints,15012
dtg_top_reduced,wire_length_um,143340
