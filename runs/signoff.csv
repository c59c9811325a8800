name,figure,value
koror_tsm,bench_cycles,11752
koror_tsm,bench_merge_words_per_cycle,1
koror_tsm,bench_restore_latency_cycles,4
koror_tsm,cell_area_um2,523411
koror_tsm,core_area_um2,3.37304e+06
koror_tsm,die_area_um2,3.53121e+06
koror_tsm,excepted_endpoints,19601
koror_tsm,exceptions,10
koror_tsm,hold_slack_ns,0.041113
koror_tsm,max_delays_ns,26
koror_tsm,period_ns,12
koror_tsm,power_mw,127.378
koror_tsm,setup_slack_ns,-0.737092
koror_tsm,synth_cells,42604
koror_tsm,timed_endpoints,40467
koror_tsm,wire_length_um,2.68173e+06
koror_tsm_revb,bench_cycles,11752
koror_tsm_revb,bench_legacy_merge_words_per_cycle,1
koror_tsm_revb,bench_legacy_restore_latency_cycles,4
koror_tsm_revb,bench_merge_words_per_cycle,1
koror_tsm_revb,bench_restore_latency_cycles,4
koror_tsm_revb,cell_area_um2,541123
koror_tsm_revb,core_area_um2,3.37304e+06
koror_tsm_revb,die_area_um2,3.53121e+06
koror_tsm_revb,excepted_endpoints,3453
koror_tsm_revb,exceptions,10
koror_tsm_revb,hold_slack_ns,-0.113832
koror_tsm_revb,max_delays_ns,26
koror_tsm_revb,period_ns,12
koror_tsm_revb,power_mw,128.807
koror_tsm_revb,setup_slack_ns,-6.18349
koror_tsm_revb,synth_cells,43753
koror_tsm_revb,timed_endpoints,41275
koror_tsm_revb,wire_length_um,2.98251e+06
