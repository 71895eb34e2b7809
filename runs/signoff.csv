name,figure,value
athabasca,bench_cycles,47461
athabasca,bench_dispatch_latency_cycles,6
athabasca,bench_steady_end_ns,33989
athabasca,bench_steady_start_ns,20657
athabasca,bench_switch_interval_cycles,267
athabasca,cell_area_um2,10723.6
athabasca,core_area_um2,26128.5
athabasca,die_area_um2,26851.5
athabasca,excepted_endpoints,202
athabasca,exceptions,14
athabasca,hold_slack_ns,0.000827
athabasca,max_delays_ns,11.111
athabasca,multicycles,17
athabasca,period_ns,1.111
athabasca,power_mw,73.6242
athabasca,setup_slack_ns,0.017167
athabasca,synth_cells,70781
athabasca,timed_endpoints,46884
athabasca,wire_length_um,576583
athabasca_final,bench_cycles,47461
athabasca_final,bench_dispatch_latency_cycles,6
athabasca_final,bench_steady_end_ns,33989
athabasca_final,bench_steady_start_ns,20657
athabasca_final,bench_switch_interval_cycles,267
athabasca_final,cell_area_um2,11908.2
athabasca_final,core_area_um2,26128.5
athabasca_final,die_area_um2,26851.5
athabasca_final,excepted_endpoints,202
athabasca_final,exceptions,14
athabasca_final,hold_slack_ns,0.004105
athabasca_final,max_delays_ns,11.111
athabasca_final,multicycles,17
athabasca_final,period_ns,1.111
athabasca_final,power_mw,75.3612
athabasca_final,setup_slack_ns,0.013657
athabasca_final,synth_cells,80305
athabasca_final,timed_endpoints,50876
athabasca_final,wire_length_um,636958
