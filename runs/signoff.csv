name,figure,value
hearnet,bench_cycles_per_sample,2
hearnet,bench_swap_latency_cycles,4
hearnet,cell_area_um2,1.35853e+06
hearnet,core_area_um2,3.44955e+06
hearnet,die_area_um2,3.50664e+06
hearnet,excepted_endpoints,216
hearnet,exceptions,14
hearnet,hold_slack_ns,0.062728
hearnet,max_delays_ns,6
hearnet,period_ns,6.51
hearnet,power_mw,200.06
hearnet,setup_slack_ns,0.156649
hearnet,synth_cells,64674
hearnet,timed_endpoints,44066
hearnet,wire_length_um,5.78166e+06
hearnet_b,bench_cycles_per_sample,2
hearnet_b,bench_swap_latency_cycles,4
hearnet_b,cell_area_um2,1.4063e+06
hearnet_b,core_area_um2,3.44923e+06
hearnet_b,die_area_um2,3.50651e+06
hearnet_b,die_aspect,1.3029
hearnet_b,excepted_endpoints,220
hearnet_b,exceptions,14
hearnet_b,hold_slack_ns,0.068925
hearnet_b,max_delays_ns,6
hearnet_b,period_ns,6.51
hearnet_b,power_mw,209.793
hearnet_b,setup_slack_ns,0.108614
hearnet_b,synth_cells,64930
hearnet_b,timed_endpoints,44074
hearnet_b,wire_length_um,5.83732e+06
hearnet_b21,bench_cycles_per_sample,2
hearnet_b21,bench_swap_latency_cycles,4
hearnet_b21,cell_area_um2,1.42976e+06
hearnet_b21,core_area_um2,3.44923e+06
hearnet_b21,die_area_um2,3.50651e+06
hearnet_b21,die_aspect,1.3029
hearnet_b21,excepted_endpoints,216
hearnet_b21,exceptions,14
hearnet_b21,hold_slack_ns,0.022847
hearnet_b21,max_delays_ns,6
hearnet_b21,period_ns,6.51
hearnet_b21,power_mw,212.188
hearnet_b21,setup_slack_ns,0.108088
hearnet_b21,synth_cells,64930
hearnet_b21,timed_endpoints,44756
hearnet_b21,wire_length_um,5.90587e+06
hearnet_eco,bench_cycles_per_sample,2
hearnet_eco,bench_swap_latency_cycles,4
hearnet_eco,cell_area_um2,1.36176e+06
hearnet_eco,core_area_um2,3.44955e+06
hearnet_eco,die_area_um2,3.50664e+06
hearnet_eco,excepted_endpoints,216
hearnet_eco,exceptions,14
hearnet_eco,hold_slack_ns,0.062879
hearnet_eco,max_delays_ns,6
hearnet_eco,period_ns,6.51
hearnet_eco,power_mw,200.208
hearnet_eco,setup_slack_ns,0.157187
hearnet_eco,synth_cells,64930
hearnet_eco,timed_endpoints,44072
hearnet_eco,wire_length_um,5.79449e+06
hearnet_r21,bench_cycles_per_sample,2
hearnet_r21,bench_swap_latency_cycles,4
hearnet_r21,cell_area_um2,1.42976e+06
hearnet_r21,core_area_um2,3.44923e+06
hearnet_r21,die_area_um2,3.50651e+06
hearnet_r21,die_aspect,1.3029
hearnet_r21,excepted_endpoints,216
hearnet_r21,exceptions,14
hearnet_r21,hold_slack_ns,0.022793
hearnet_r21,max_delays_ns,6
hearnet_r21,period_ns,6.51
hearnet_r21,power_mw,212.197
hearnet_r21,setup_slack_ns,0.107921
hearnet_r21,synth_cells,64733
hearnet_r21,timed_endpoints,44758
hearnet_r21,wire_length_um,5.91097e+06
