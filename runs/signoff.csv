name,figure,value
svr_partition,bench_bist_cycles,2627
svr_partition,bench_cycles_per_512_samples,993
svr_partition,bench_full_load_end_ns,17371
svr_partition,bench_full_load_start_ns,16045
svr_partition,bench_idle_end_ns,3744
svr_partition,bench_idle_start_ns,1524
svr_partition,bench_partial_cycles_per_512_samples,1937
svr_partition,bench_partial_load_end_ns,9826
svr_partition,bench_partial_load_start_ns,4238
svr_partition,bench_training_latency_cycles,4287
svr_partition,cell_area_um2,14808
svr_partition,core_area_um2,34881.1
svr_partition,die_area_um2,35693.2
svr_partition,excepted_endpoints,0
svr_partition,exceptions,2
svr_partition,hold_slack_ns,-0.00127
svr_partition,period_ns,0.888
svr_partition,power_mw,55.8209
svr_partition,setup_slack_ns,0.010554
svr_partition,synth_cells,93954
svr_partition,timed_endpoints,45170
svr_partition,wire_length_um,635791
