name,figure,value
batch_former,bench_column_interval_cycles,2
batch_former,bench_empty_latency_cycles,8
batch_former,cell_area_um2,2767.31
batch_former,core_area_um2,4637.61
batch_former,die_area_um2,5035.12
batch_former,excepted_endpoints,0
batch_former,exceptions,2
batch_former,hold_slack_ns,-0.006097
batch_former,period_ns,1.25
batch_former,power_mw,4.52528
batch_former,setup_slack_ns,-0.070399
batch_former,synth_cells,15373
batch_former,timed_endpoints,17789
batch_former,wire_length_um,202161
queue_slice,bench_column_interval_cycles,2
queue_slice,bench_empty_latency_cycles,8
queue_slice,cell_area_um2,4995.87
queue_slice,core_area_um2,8663.2
queue_slice,die_area_um2,9108
queue_slice,excepted_endpoints,0
queue_slice,exceptions,2
queue_slice,hold_slack_ns,-0.017059
queue_slice,period_ns,1.25
queue_slice,power_mw,13.9833
queue_slice,setup_slack_ns,-0.006852
queue_slice,synth_cells,30313
queue_slice,timed_endpoints,27187
queue_slice,wire_length_um,238580
snipefish,bench_column_interval_cycles,2
snipefish,bench_empty_latency_cycles,8
snipefish,cell_area_um2,1643.5
snipefish,core_area_um2,52238.7
snipefish,die_area_um2,53300.9
snipefish,excepted_endpoints,1452
snipefish,exceptions,15
snipefish,hold_slack_ns,-0.072265
snipefish,max_delays_ns,1.25
snipefish,outline_ratio,1.90698
snipefish,period_ns,1.25
snipefish,power_mw,8.75585
snipefish,setup_slack_ns,-0.100005
snipefish,synth_cells,8461
snipefish,timed_endpoints,12684
snipefish,wire_length_um,183100
