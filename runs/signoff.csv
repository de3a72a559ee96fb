name,figure,value
marietta_dmx,bench_mixed_samples_per_cycle,2
marietta_dmx,bench_samples_per_cycle,2
marietta_dmx,bench_workload_end_ns,138261
marietta_dmx,bench_workload_start_ns,116523
marietta_dmx,cell_area_um2,10100.2
marietta_dmx,core_area_um2,44152
marietta_dmx,die_area_um2,46035.9
marietta_dmx,excepted_endpoints,670
marietta_dmx,exceptions,12
marietta_dmx,hold_slack_ns,0.007824
marietta_dmx,max_delays_ns,4.94118
marietta_dmx,period_ns,0.941176
marietta_dmx,power_mw,108.722
marietta_dmx,setup_slack_ns,0.057294
marietta_dmx,synth_cells,54149
marietta_dmx,timed_endpoints,54142
marietta_dmx,wire_length_um,383339
marietta_dmx_eco2,bench_mixed_samples_per_cycle,2
marietta_dmx_eco2,bench_samples_per_cycle,2
marietta_dmx_eco2,bench_workload_end_ns,138261
marietta_dmx_eco2,bench_workload_start_ns,116523
marietta_dmx_eco2,cell_area_um2,10100.2
marietta_dmx_eco2,core_area_um2,44152
marietta_dmx_eco2,die_area_um2,46035.9
marietta_dmx_eco2,excepted_endpoints,672
marietta_dmx_eco2,exceptions,12
marietta_dmx_eco2,hold_slack_ns,0.007606
marietta_dmx_eco2,max_delays_ns,4.94118
marietta_dmx_eco2,period_ns,0.941176
marietta_dmx_eco2,power_mw,108.722
marietta_dmx_eco2,setup_slack_ns,0.057294
marietta_dmx_eco2,synth_cells,54003
marietta_dmx_eco2,timed_endpoints,54144
marietta_dmx_eco2,wire_length_um,383604
