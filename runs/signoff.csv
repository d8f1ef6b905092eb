name,figure,value
houstonia_svr,bench_bist_cycles,2627
houstonia_svr,bench_cycles_per_512_samples,1024
houstonia_svr,bench_full_load_end_ns,17371
houstonia_svr,bench_full_load_start_ns,16045
houstonia_svr,bench_idle_end_ns,3744
houstonia_svr,bench_idle_start_ns,1524
houstonia_svr,bench_partial_cycles_per_512_samples,1936
houstonia_svr,bench_partial_load_end_ns,9826
houstonia_svr,bench_partial_load_start_ns,4238
houstonia_svr,bench_training_latency_cycles,4287
houstonia_svr,cell_area_um2,21823
houstonia_svr,core_area_um2,183580
houstonia_svr,die_area_um2,185450
houstonia_svr,excepted_endpoints,324
houstonia_svr,exceptions,8
houstonia_svr,hold_slack_ns,-0.003139
houstonia_svr,max_delays_ns,0.888
houstonia_svr,period_ns,0.888
houstonia_svr,power_mw,291.13
houstonia_svr,setup_slack_ns,-0.02618
houstonia_svr,synth_cells,134320
houstonia_svr,timed_endpoints,71172
houstonia_svr,wire_length_um,1.1294e+06
svr_partition,bench_bist_cycles,2627
svr_partition,bench_cycles_per_512_samples,1024
svr_partition,bench_full_load_end_ns,17371
svr_partition,bench_full_load_start_ns,16045
svr_partition,bench_idle_end_ns,3744
svr_partition,bench_idle_start_ns,1524
svr_partition,bench_partial_cycles_per_512_samples,1936
svr_partition,bench_partial_load_end_ns,9826
svr_partition,bench_partial_load_start_ns,4238
svr_partition,bench_training_latency_cycles,4287
svr_partition,cell_area_um2,14539
svr_partition,core_area_um2,34881.1
svr_partition,die_area_um2,35693.2
svr_partition,excepted_endpoints,0
svr_partition,exceptions,2
svr_partition,hold_slack_ns,0.007349
svr_partition,period_ns,0.888
svr_partition,power_mw,56.2085
svr_partition,setup_slack_ns,0.003256
svr_partition,synth_cells,89954
svr_partition,timed_endpoints,45170
svr_partition,wire_length_um,613237
