name,figure,value
tinian_ptw,bench_cycles,6515
tinian_ptw,bench_virus_end_ns,6062.3
tinian_ptw,bench_virus_start_ns,350.3
tinian_ptw,bench_walk_interval,10.18
tinian_ptw,bench_walk_slots,50
tinian_ptw,cell_area_um2,14305.5
tinian_ptw,core_area_um2,64474.1
tinian_ptw,die_area_um2,66824.4
tinian_ptw,excepted_endpoints,222
tinian_ptw,exceptions,13
tinian_ptw,hold_slack_ns,0.006329
tinian_ptw,max_delays_ns,30.952
tinian_ptw,period_ns,0.952
tinian_ptw,power_mw,136.696
tinian_ptw,setup_slack_ns,0.027377
tinian_ptw,synth_cells,65401
tinian_ptw,timed_endpoints,110495
tinian_ptw,walk_slot_cycles,509
tinian_ptw,wire_length_um,1.15524e+06
