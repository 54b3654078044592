name,figure,value
dedup_port,bench_cycles,8431
dedup_port,bench_idle_end_ns,7066.8
dedup_port,bench_idle_start_ns,5777.3
dedup_port,bench_load_end_ns,5170.1
dedup_port,bench_load_start_ns,970.1
dedup_port,bench_lookup_mpps,595.24
dedup_port,cell_area_um2,2885.66
dedup_port,core_area_um2,4466.61
dedup_port,die_area_um2,4771.51
dedup_port,excepted_endpoints,504
dedup_port,exceptions,23
dedup_port,hold_slack_ns,0.018886
dedup_port,max_delays_ns,20.698
dedup_port,period_ns,0.84
dedup_port,power_mw,1.53463
dedup_port,setup_slack_ns,0.113139
dedup_port,synth_cells,15780
dedup_port,timed_endpoints,10130
dedup_port,wire_length_um,132795
dedup_port_eco,bench_cycles,8431
dedup_port_eco,bench_idle_end_ns,7066.8
dedup_port_eco,bench_idle_start_ns,5777.3
dedup_port_eco,bench_load_end_ns,5170.1
dedup_port_eco,bench_load_start_ns,970.1
dedup_port_eco,bench_lookup_mpps,595.24
dedup_port_eco,cell_area_um2,2886.94
dedup_port_eco,core_area_um2,4466.61
dedup_port_eco,die_area_um2,4771.51
dedup_port_eco,excepted_endpoints,504
dedup_port_eco,exceptions,23
dedup_port_eco,hold_slack_ns,0.018886
dedup_port_eco,max_delays_ns,20.698
dedup_port_eco,period_ns,0.84
dedup_port_eco,power_mw,1.53929
dedup_port_eco,setup_slack_ns,0.113139
dedup_port_eco,synth_cells,15795
dedup_port_eco,timed_endpoints,10130
dedup_port_eco,wire_length_um,134379
dedup_port_fix,bench_cycles,8431
dedup_port_fix,bench_idle_end_ns,7066.8
dedup_port_fix,bench_idle_start_ns,5777.3
dedup_port_fix,bench_load_end_ns,5170.1
dedup_port_fix,bench_load_start_ns,970.1
dedup_port_fix,bench_lookup_mpps,595.24
dedup_port_fix,cell_area_um2,2926.83
dedup_port_fix,core_area_um2,4466.61
dedup_port_fix,die_area_um2,4771.51
dedup_port_fix,excepted_endpoints,506
dedup_port_fix,exceptions,23
dedup_port_fix,hold_slack_ns,0.018886
dedup_port_fix,max_delays_ns,20.698
dedup_port_fix,period_ns,0.84
dedup_port_fix,power_mw,1.53961
dedup_port_fix,setup_slack_ns,0.113135
dedup_port_fix,synth_cells,15796
dedup_port_fix,timed_endpoints,10130
dedup_port_fix,wire_length_um,134941
dedup_port_spare,bench_cycles,8431
dedup_port_spare,bench_idle_end_ns,7066.8
dedup_port_spare,bench_idle_start_ns,5777.3
dedup_port_spare,bench_load_end_ns,5170.1
dedup_port_spare,bench_load_start_ns,970.1
dedup_port_spare,bench_lookup_mpps,595.24
dedup_port_spare,cell_area_um2,2926.83
dedup_port_spare,core_area_um2,4466.61
dedup_port_spare,die_area_um2,4771.51
dedup_port_spare,excepted_endpoints,504
dedup_port_spare,exceptions,23
dedup_port_spare,hold_slack_ns,0.018886
dedup_port_spare,max_delays_ns,20.698
dedup_port_spare,period_ns,0.84
dedup_port_spare,power_mw,1.53956
dedup_port_spare,setup_slack_ns,0.113138
dedup_port_spare,synth_cells,15795
dedup_port_spare,timed_endpoints,10130
dedup_port_spare,wire_length_um,134926
dedup_top,bench_cycles,8431
dedup_top,bench_idle_end_ns,7066.8
dedup_top,bench_idle_start_ns,5777.3
dedup_top,bench_load_end_ns,5170.1
dedup_top,bench_load_start_ns,970.1
dedup_top,bench_lookup_mpps,595.24
dedup_top,cell_area_um2,4710.42
dedup_top,core_area_um2,109552
dedup_top,die_area_um2,112412
dedup_top,excepted_endpoints,2412
dedup_top,exceptions,25
dedup_top,hold_slack_ns,0.013272
dedup_top,max_delays_ns,15.979
dedup_top,period_ns,0.84
dedup_top,power_mw,181.13
dedup_top,setup_slack_ns,0.046983
dedup_top,synth_cells,22976
dedup_top,timed_endpoints,31779
dedup_top,wire_length_um,411165
dedup_top_eco,bench_cycles,8431
dedup_top_eco,bench_idle_end_ns,7066.8
dedup_top_eco,bench_idle_start_ns,5777.3
dedup_top_eco,bench_load_end_ns,5170.1
dedup_top_eco,bench_load_start_ns,970.1
dedup_top_eco,bench_lookup_mpps,595.24
dedup_top_eco,cell_area_um2,4710.42
dedup_top_eco,core_area_um2,109552
dedup_top_eco,die_area_um2,112412
dedup_top_eco,excepted_endpoints,2412
dedup_top_eco,exceptions,25
dedup_top_eco,hold_slack_ns,0.013272
dedup_top_eco,max_delays_ns,15.979
dedup_top_eco,period_ns,0.84
dedup_top_eco,power_mw,181.164
dedup_top_eco,setup_slack_ns,0.046983
dedup_top_eco,synth_cells,22976
dedup_top_eco,timed_endpoints,31779
dedup_top_eco,wire_length_um,411165
dedup_top_fix,bench_cycles,8431
dedup_top_fix,bench_idle_end_ns,7066.8
dedup_top_fix,bench_idle_start_ns,5777.3
dedup_top_fix,bench_load_end_ns,5170.1
dedup_top_fix,bench_load_start_ns,970.1
dedup_top_fix,bench_lookup_mpps,595.24
dedup_top_fix,cell_area_um2,4771.36
dedup_top_fix,core_area_um2,109552
dedup_top_fix,die_area_um2,112412
dedup_top_fix,excepted_endpoints,2452
dedup_top_fix,exceptions,26
dedup_top_fix,hold_slack_ns,0.013272
dedup_top_fix,max_delays_ns,18.179
dedup_top_fix,period_ns,0.84
dedup_top_fix,power_mw,181.167
dedup_top_fix,setup_slack_ns,0.045721
dedup_top_fix,synth_cells,22976
dedup_top_fix,timed_endpoints,31779
dedup_top_fix,wire_length_um,411601
dedup_top_spare,bench_cycles,8431
dedup_top_spare,bench_idle_end_ns,7066.8
dedup_top_spare,bench_idle_start_ns,5777.3
dedup_top_spare,bench_load_end_ns,5170.1
dedup_top_spare,bench_load_start_ns,970.1
dedup_top_spare,bench_lookup_mpps,595.24
dedup_top_spare,cell_area_um2,4771.36
dedup_top_spare,core_area_um2,109552
dedup_top_spare,die_area_um2,112412
dedup_top_spare,excepted_endpoints,2412
dedup_top_spare,exceptions,25
dedup_top_spare,hold_slack_ns,0.013272
dedup_top_spare,max_delays_ns,15.979
dedup_top_spare,period_ns,0.84
dedup_top_spare,power_mw,181.167
dedup_top_spare,setup_slack_ns,0.045721
dedup_top_spare,synth_cells,22976
dedup_top_spare,timed_endpoints,31779
dedup_top_spare,wire_length_um,411601
dedup_top_trunk,bench_cycles,8431
dedup_top_trunk,bench_idle_end_ns,7066.8
dedup_top_trunk,bench_idle_start_ns,5777.3
dedup_top_trunk,bench_load_end_ns,5170.1
dedup_top_trunk,bench_load_start_ns,970.1
dedup_top_trunk,bench_lookup_mpps,595.24
dedup_top_trunk,cell_area_um2,4710.42
dedup_top_trunk,core_area_um2,109552
dedup_top_trunk,die_area_um2,112412
dedup_top_trunk,excepted_endpoints,2412
dedup_top_trunk,exceptions,25
dedup_top_trunk,hold_slack_ns,0.013272
dedup_top_trunk,max_delays_ns,15.979
dedup_top_trunk,period_ns,0.84
dedup_top_trunk,power_mw,181.164
dedup_top_trunk,setup_slack_ns,0.04699
dedup_top_trunk,synth_cells,22976
dedup_top_trunk,timed_endpoints,31779
dedup_top_trunk,wire_length_um,411164
