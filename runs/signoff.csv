name,figure,value
tinian_ptw,bench_cycles,10353
tinian_ptw,bench_virus_end_ns,9715.2
tinian_ptw,bench_virus_start_ns,4003.2
tinian_ptw,bench_walk_interval,10.625
tinian_ptw,bench_walk_slots,48
tinian_ptw,cell_area_um2,13131.8
tinian_ptw,core_area_um2,64474.1
tinian_ptw,die_area_um2,66824.4
tinian_ptw,excepted_endpoints,162
tinian_ptw,exceptions,13
tinian_ptw,hold_slack_ns,0.004098
tinian_ptw,max_delays_ns,30.952
tinian_ptw,period_ns,0.952
tinian_ptw,power_mw,136.487
tinian_ptw,setup_slack_ns,0.049088
tinian_ptw,synth_cells,68777
tinian_ptw,timed_endpoints,110369
tinian_ptw,walk_slot_cycles,510
tinian_ptw,wire_length_um,1.27807e+06
tinian_ptw_1150,bench_cycles,10353
tinian_ptw_1150,bench_virus_end_ns,8878.4
tinian_ptw_1150,bench_virus_start_ns,3658.3
tinian_ptw_1150,bench_walk_interval,10.625
tinian_ptw_1150,bench_walk_slots,48
tinian_ptw_1150,cell_area_um2,13131.8
tinian_ptw_1150,core_area_um2,64474.1
tinian_ptw_1150,die_area_um2,66824.4
tinian_ptw_1150,excepted_endpoints,162
tinian_ptw_1150,exceptions,13
tinian_ptw_1150,hold_slack_ns,0.004098
tinian_ptw_1150,max_delays_ns,30.869
tinian_ptw_1150,period_ns,0.869
tinian_ptw_1150,power_mw,149.224
tinian_ptw_1150,setup_slack_ns,0.006588
tinian_ptw_1150,synth_cells,68777
tinian_ptw_1150,timed_endpoints,110369
tinian_ptw_1150,walk_slot_cycles,510
tinian_ptw_1150,wire_length_um,1.27807e+06
tinian_ptw_id_change,bench_cycles,6529
tinian_ptw_id_change,bench_virus_end_ns,6074.7
tinian_ptw_id_change,bench_virus_start_ns,362.7
tinian_ptw_id_change,bench_walk_interval,10.625
tinian_ptw_id_change,bench_walk_slots,48
tinian_ptw_id_change,cell_area_um2,13110.7
tinian_ptw_id_change,core_area_um2,64474.1
tinian_ptw_id_change,die_area_um2,66824.4
tinian_ptw_id_change,excepted_endpoints,162
tinian_ptw_id_change,exceptions,13
tinian_ptw_id_change,hold_slack_ns,0.004073
tinian_ptw_id_change,max_delays_ns,30.952
tinian_ptw_id_change,period_ns,0.952
tinian_ptw_id_change,power_mw,134.939
tinian_ptw_id_change,setup_slack_ns,0.047444
tinian_ptw_id_change,synth_cells,68915
tinian_ptw_id_change,timed_endpoints,110261
tinian_ptw_id_change,walk_slot_cycles,510
tinian_ptw_id_change,wire_length_um,1.18632e+06
tinian_ptw_id_change_1150,bench_cycles,6529
tinian_ptw_id_change_1150,bench_virus_end_ns,5548.9
tinian_ptw_id_change_1150,bench_virus_start_ns,328.9
tinian_ptw_id_change_1150,bench_walk_interval,10.625
tinian_ptw_id_change_1150,bench_walk_slots,48
tinian_ptw_id_change_1150,cell_area_um2,13110.7
tinian_ptw_id_change_1150,core_area_um2,64474.1
tinian_ptw_id_change_1150,die_area_um2,66824.4
tinian_ptw_id_change_1150,excepted_endpoints,162
tinian_ptw_id_change_1150,exceptions,13
tinian_ptw_id_change_1150,hold_slack_ns,0.004073
tinian_ptw_id_change_1150,max_delays_ns,30.869
tinian_ptw_id_change_1150,period_ns,0.869
tinian_ptw_id_change_1150,power_mw,147.656
tinian_ptw_id_change_1150,setup_slack_ns,0.004944
tinian_ptw_id_change_1150,synth_cells,68915
tinian_ptw_id_change_1150,timed_endpoints,110261
tinian_ptw_id_change_1150,walk_slot_cycles,510
tinian_ptw_id_change_1150,wire_length_um,1.18632e+06
