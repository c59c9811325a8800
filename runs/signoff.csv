name,figure,value
koror_tsm,bench_cycles,11752
koror_tsm,bench_merge_words_per_cycle,1
koror_tsm,bench_restore_latency_cycles,4
koror_tsm,cell_area_um2,579302
koror_tsm,core_area_um2,3.37304e+06
koror_tsm,die_area_um2,3.53121e+06
koror_tsm,excepted_endpoints,19552
koror_tsm,exceptions,9
koror_tsm,hold_slack_ns,-1.29058
koror_tsm,max_delays_ns,26
koror_tsm,period_ns,12
koror_tsm,setup_slack_ns,-14.7289
koror_tsm,synth_cells,51226
koror_tsm,timed_endpoints,40373
koror_tsm,wire_length_um,4.04694e+06
