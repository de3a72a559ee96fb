name,figure,value
marietta_dmx,bench_mixed_samples_per_cycle,2
marietta_dmx,bench_samples_per_cycle,2
marietta_dmx,bench_workload_end_ns,138238
marietta_dmx,bench_workload_start_ns,116501
marietta_dmx,cell_area_um2,9902.95
marietta_dmx,core_area_um2,36210.9
marietta_dmx,die_area_um2,37917.3
marietta_dmx,excepted_endpoints,679
marietta_dmx,exceptions,13
marietta_dmx,hold_slack_ns,0.009602
marietta_dmx,max_delays_ns,4.94118
marietta_dmx,period_ns,0.941176
marietta_dmx,power_mw,85.8508
marietta_dmx,setup_slack_ns,0.151933
marietta_dmx,synth_cells,55380
marietta_dmx,timed_endpoints,54269
marietta_dmx,wire_length_um,381652
marietta_dmx_1250,bench_mixed_samples_per_cycle,2
marietta_dmx_1250,bench_samples_per_cycle,2
marietta_dmx_1250,bench_workload_end_ns,121616
marietta_dmx_1250,bench_workload_start_ns,103139
marietta_dmx_1250,cell_area_um2,9902.95
marietta_dmx_1250,core_area_um2,36210.9
marietta_dmx_1250,die_area_um2,37917.3
marietta_dmx_1250,excepted_endpoints,679
marietta_dmx_1250,exceptions,13
marietta_dmx_1250,hold_slack_ns,0.009602
marietta_dmx_1250,max_delays_ns,4.8
marietta_dmx_1250,period_ns,0.8
marietta_dmx_1250,power_mw,100.661
marietta_dmx_1250,setup_slack_ns,0.010758
marietta_dmx_1250,synth_cells,55380
marietta_dmx_1250,timed_endpoints,54269
marietta_dmx_1250,wire_length_um,381652
