name,figure,value
batch_former,bench_column_interval_cycles,2
batch_former,bench_column_interval_refsb_cycles,2
batch_former,bench_empty_latency_cycles,8
batch_former,cell_area_um2,1591.3
batch_former,core_area_um2,2808.69
batch_former,die_area_um2,3180.07
batch_former,excepted_endpoints,0
batch_former,exceptions,2
batch_former,hold_slack_ns,0.007904
batch_former,period_ns,1.25
batch_former,power_mw,3.11469
batch_former,setup_slack_ns,0.021899
batch_former,synth_cells,8702
batch_former,timed_endpoints,10659
batch_former,wire_length_um,109374
queue_slice,bench_column_interval_cycles,2
queue_slice,bench_column_interval_refsb_cycles,2
queue_slice,bench_empty_latency_cycles,8
queue_slice,cell_area_um2,4815.6
queue_slice,core_area_um2,8693.18
queue_slice,die_area_um2,9138.98
queue_slice,excepted_endpoints,0
queue_slice,exceptions,2
queue_slice,hold_slack_ns,0.005511
queue_slice,period_ns,1.25
queue_slice,power_mw,13.8374
queue_slice,setup_slack_ns,0.021573
queue_slice,synth_cells,30430
queue_slice,timed_endpoints,27313
queue_slice,wire_length_um,235227
snipefish,bench_column_interval_cycles,2
snipefish,bench_column_interval_refsb_cycles,2
snipefish,bench_empty_latency_cycles,8
snipefish,cell_area_um2,1457.61
snipefish,core_area_um2,52238.7
snipefish,die_area_um2,53300.9
snipefish,excepted_endpoints,1596
snipefish,exceptions,15
snipefish,hold_slack_ns,0.010617
snipefish,max_delays_ns,1.25
snipefish,outline_ratio,1.90698
snipefish,period_ns,1.25
snipefish,power_mw,62.0445
snipefish,setup_slack_ns,0.023479
snipefish,synth_cells,8236
snipefish,timed_endpoints,11529
snipefish,wire_length_um,165823
