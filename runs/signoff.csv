name,figure,value
marietta_dmx,bench_samples_per_cycle,2
marietta_dmx,bench_workload_end_ns,138261
marietta_dmx,bench_workload_start_ns,116523
marietta_dmx,cell_area_um2,9776.2
marietta_dmx,core_area_um2,44152
marietta_dmx,die_area_um2,46035.9
marietta_dmx,excepted_endpoints,670
marietta_dmx,exceptions,11
marietta_dmx,hold_slack_ns,0.007934
marietta_dmx,max_delays_ns,4.94118
marietta_dmx,period_ns,0.941176
marietta_dmx,power_mw,108.467
marietta_dmx,setup_slack_ns,0.044681
marietta_dmx,synth_cells,52942
marietta_dmx,timed_endpoints,53336
marietta_dmx,wire_length_um,375834
marietta_dmx_eco1,bench_mixed_samples_per_cycle,2
marietta_dmx_eco1,bench_samples_per_cycle,2
marietta_dmx_eco1,bench_workload_end_ns,138261
marietta_dmx_eco1,bench_workload_start_ns,116523
marietta_dmx_eco1,cell_area_um2,9951.32
marietta_dmx_eco1,core_area_um2,44152
marietta_dmx_eco1,die_area_um2,46035.9
marietta_dmx_eco1,excepted_endpoints,670
marietta_dmx_eco1,exceptions,11
marietta_dmx_eco1,hold_slack_ns,0.007844
marietta_dmx_eco1,max_delays_ns,4.94118
marietta_dmx_eco1,period_ns,0.941176
marietta_dmx_eco1,power_mw,108.582
marietta_dmx_eco1,setup_slack_ns,0.043162
marietta_dmx_eco1,synth_cells,53884
marietta_dmx_eco1,timed_endpoints,54136
marietta_dmx_eco1,wire_length_um,425747
