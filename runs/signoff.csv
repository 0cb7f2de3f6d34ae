name,figure,value
abingdon_corr,bench_cycles,21388
abingdon_corr,bench_lag_products_per_cycle,360
abingdon_corr,bench_lags,3
abingdon_corr,bench_window_end_ns,204885
abingdon_corr,bench_window_start_ns,20565
abingdon_corr,cell_area_um2,326892
abingdon_corr,core_area_um2,5.9418e+06
abingdon_corr,die_area_um2,5.96927e+06
abingdon_corr,excepted_endpoints,0
abingdon_corr,exceptions,2
abingdon_corr,hold_slack_ns,0.070359
abingdon_corr,period_ns,10
abingdon_corr,power_mw,199.864
abingdon_corr,setup_slack_ns,1.33546
abingdon_corr,synth_cells,16317
abingdon_corr,throughput_per_lag,120
abingdon_corr,timed_endpoints,50708
abingdon_corr,wire_length_um,2.32614e+06
abingdon_corr_eco,bench_cycles,21388
abingdon_corr_eco,bench_lag_products_per_cycle,360
abingdon_corr_eco,bench_lags,3
abingdon_corr_eco,bench_window_end_ns,204885
abingdon_corr_eco,bench_window_start_ns,20565
abingdon_corr_eco,cell_area_um2,327458
abingdon_corr_eco,core_area_um2,5.88446e+06
abingdon_corr_eco,die_area_um2,5.91177e+06
abingdon_corr_eco,excepted_endpoints,0
abingdon_corr_eco,exceptions,2
abingdon_corr_eco,hold_slack_ns,0.10073
abingdon_corr_eco,period_ns,10
abingdon_corr_eco,power_mw,270.642
abingdon_corr_eco,setup_slack_ns,0.815449
abingdon_corr_eco,synth_cells,18573
abingdon_corr_eco,throughput_per_lag,120
abingdon_corr_eco,timed_endpoints,41576
abingdon_corr_eco,wire_length_um,2.36129e+06
corr_engine,bench_cycles,21388
corr_engine,bench_lag_products_per_cycle,360
corr_engine,bench_lags,3
corr_engine,bench_window_end_ns,204885
corr_engine,bench_window_start_ns,20565
corr_engine,cell_area_um2,220464
corr_engine,core_area_um2,389759
corr_engine,die_area_um2,394095
corr_engine,excepted_endpoints,0
corr_engine,exceptions,1
corr_engine,hold_slack_ns,0.056602
corr_engine,period_ns,10
corr_engine,power_mw,26.3796
corr_engine,setup_slack_ns,1.01374
corr_engine,synth_cells,19633
corr_engine,timed_endpoints,16667
corr_engine,wire_length_um,545409
