name,figure,value
marietta_dmx,bench_mixed_samples_per_cycle,2
marietta_dmx,bench_samples_per_cycle,2
marietta_dmx,bench_workload_end_ns,138261
marietta_dmx,bench_workload_start_ns,116523
marietta_dmx,cell_area_um2,9883.58
marietta_dmx,core_area_um2,44152
marietta_dmx,die_area_um2,46035.9
marietta_dmx,excepted_endpoints,672
marietta_dmx,exceptions,12
marietta_dmx,hold_slack_ns,0.014792
marietta_dmx,max_delays_ns,4.94118
marietta_dmx,period_ns,0.941176
marietta_dmx,power_mw,86.0182
marietta_dmx,setup_slack_ns,0.054774
marietta_dmx,synth_cells,54784
marietta_dmx,timed_endpoints,54186
marietta_dmx,wire_length_um,388278
