name,figure,value
batch_former,bench_column_interval_cycles,2
batch_former,bench_column_interval_refsb_cycles,2
batch_former,bench_empty_latency_cycles,8
batch_former,cell_area_um2,1574.04
batch_former,core_area_um2,2823.74
batch_former,die_area_um2,3197.99
batch_former,excepted_endpoints,0
batch_former,exceptions,2
batch_former,hold_slack_ns,0.005765
batch_former,period_ns,1.25
batch_former,power_mw,3.16764
batch_former,setup_slack_ns,0.020364
batch_former,synth_cells,8525
batch_former,timed_endpoints,10674
batch_former,wire_length_um,94523.1
queue_slice,bench_column_interval_cycles,2
queue_slice,bench_column_interval_refsb_cycles,2
queue_slice,bench_empty_latency_cycles,8
queue_slice,cell_area_um2,4978.11
queue_slice,core_area_um2,8915.96
queue_slice,die_area_um2,9374.5
queue_slice,excepted_endpoints,0
queue_slice,exceptions,2
queue_slice,hold_slack_ns,0.009978
queue_slice,period_ns,1.25
queue_slice,power_mw,13.8343
queue_slice,setup_slack_ns,0.01976
queue_slice,synth_cells,31404
queue_slice,timed_endpoints,27428
queue_slice,wire_length_um,251194
snipefish,bench_column_interval_cycles,2
snipefish,bench_column_interval_refsb_cycles,2
snipefish,bench_empty_latency_cycles,8
snipefish,cell_area_um2,1530.71
snipefish,core_area_um2,52238.7
snipefish,die_area_um2,53300.9
snipefish,excepted_endpoints,1598
snipefish,exceptions,15
snipefish,hold_slack_ns,0.009793
snipefish,max_delays_ns,1.25
snipefish,outline_ratio,1.90698
snipefish,period_ns,1.25
snipefish,power_mw,62.1646
snipefish,setup_slack_ns,0.024789
snipefish,synth_cells,8119
snipefish,timed_endpoints,11536
snipefish,wire_length_um,169891
