name,figure,value
spume_msd,bench_cycles_per_symbol,12
spume_msd,bench_short_cycles_per_symbol,8
spume_msd,bench_steady_end_ns,87727.9
spume_msd,bench_steady_start_ns,12814.2
spume_msd,cell_area_um2,921929
spume_msd,core_area_um2,2.42218e+06
spume_msd,die_area_um2,2.49155e+06
spume_msd,excepted_endpoints,4
spume_msd,exceptions,8
spume_msd,hold_slack_ns,0.060788
spume_msd,max_delays_ns,7.1428
spume_msd,period_ns,7.1428
spume_msd,power_mw,45.8307
spume_msd,setup_slack_ns,0.449937
spume_msd,synth_cells,52449
spume_msd,timed_endpoints,25902
spume_msd,wire_length_um,3.52055e+06
spume_msd_160,bench_cycles_per_symbol,12
spume_msd_160,bench_end_last_word_cycles,14640
spume_msd_160,bench_end_single_word_cycles,94
spume_msd_160,bench_short_cycles_per_symbol,8
spume_msd_160,bench_steady_end_ns,77187.5
spume_msd_160,bench_steady_start_ns,11637.5
spume_msd_160,bench_word_latency_cycles,97
spume_msd_160,cell_area_um2,987825
spume_msd_160,core_area_um2,2.42218e+06
spume_msd_160,die_area_um2,2.49155e+06
spume_msd_160,excepted_endpoints,4
spume_msd_160,exceptions,8
spume_msd_160,hold_slack_ns,0.075303
spume_msd_160,max_delays_ns,6.25
spume_msd_160,period_ns,6.25
spume_msd_160,power_mw,53.3497
spume_msd_160,setup_slack_ns,0.114212
spume_msd_160,synth_cells,51677
spume_msd_160,timed_endpoints,25978
spume_msd_160,wire_length_um,3.52721e+06
spume_msd_160_reset_fix,bench_cycles_per_symbol,12
spume_msd_160_reset_fix,bench_end_last_word_cycles,14640
spume_msd_160_reset_fix,bench_end_single_word_cycles,94
spume_msd_160_reset_fix,bench_short_cycles_per_symbol,8
spume_msd_160_reset_fix,bench_steady_end_ns,77187.5
spume_msd_160_reset_fix,bench_steady_start_ns,11637.5
spume_msd_160_reset_fix,bench_word_latency_cycles,97
spume_msd_160_reset_fix,cell_area_um2,987979
spume_msd_160_reset_fix,core_area_um2,2.42218e+06
spume_msd_160_reset_fix,die_area_um2,2.49155e+06
spume_msd_160_reset_fix,excepted_endpoints,4
spume_msd_160_reset_fix,exceptions,8
spume_msd_160_reset_fix,hold_slack_ns,0.075207
spume_msd_160_reset_fix,max_delays_ns,6.25
spume_msd_160_reset_fix,period_ns,6.25
spume_msd_160_reset_fix,power_mw,53.3527
spume_msd_160_reset_fix,setup_slack_ns,0.114212
spume_msd_160_reset_fix,synth_cells,52512
spume_msd_160_reset_fix,timed_endpoints,25978
spume_msd_160_reset_fix,wire_length_um,3.53282e+06
spume_msd_flush,bench_cycles_per_symbol,12
spume_msd_flush,bench_end_last_word_cycles,14640
spume_msd_flush,bench_end_single_word_cycles,94
spume_msd_flush,bench_short_cycles_per_symbol,8
spume_msd_flush,bench_steady_end_ns,87727.9
spume_msd_flush,bench_steady_start_ns,12814.2
spume_msd_flush,bench_word_latency_cycles,97
spume_msd_flush,cell_area_um2,923996
spume_msd_flush,core_area_um2,2.42218e+06
spume_msd_flush,die_area_um2,2.49155e+06
spume_msd_flush,excepted_endpoints,4
spume_msd_flush,exceptions,8
spume_msd_flush,hold_slack_ns,0.061368
spume_msd_flush,max_delays_ns,7.1428
spume_msd_flush,period_ns,7.1428
spume_msd_flush,power_mw,45.9751
spume_msd_flush,setup_slack_ns,0.448294
spume_msd_flush,synth_cells,52305
spume_msd_flush,timed_endpoints,25962
spume_msd_flush,wire_length_um,3.56087e+06
spume_msd_low_power,bench_cycles_per_symbol,12
spume_msd_low_power,bench_end_last_word_cycles,14640
spume_msd_low_power,bench_end_single_word_cycles,94
spume_msd_low_power,bench_short_cycles_per_symbol,8
spume_msd_low_power,bench_steady_end_ns,88213.6
spume_msd_low_power,bench_steady_start_ns,13299.9
spume_msd_low_power,bench_word_latency_cycles,97
spume_msd_low_power,cell_area_um2,937221
spume_msd_low_power,core_area_um2,2.42218e+06
spume_msd_low_power,die_area_um2,2.49155e+06
spume_msd_low_power,excepted_endpoints,4
spume_msd_low_power,exceptions,8
spume_msd_low_power,hold_slack_ns,0.055089
spume_msd_low_power,max_delays_ns,7.1428
spume_msd_low_power,period_ns,7.1428
spume_msd_low_power,power_mw,42.3302
spume_msd_low_power,setup_slack_ns,0.15863
spume_msd_low_power,synth_cells,52022
spume_msd_low_power,timed_endpoints,25990
spume_msd_low_power,wire_length_um,3.28054e+06
spume_msd_reset_fix,bench_cycles_per_symbol,12
spume_msd_reset_fix,bench_end_last_word_cycles,14640
spume_msd_reset_fix,bench_end_single_word_cycles,94
spume_msd_reset_fix,bench_short_cycles_per_symbol,8
spume_msd_reset_fix,bench_steady_end_ns,88213.6
spume_msd_reset_fix,bench_steady_start_ns,13299.9
spume_msd_reset_fix,bench_word_latency_cycles,97
spume_msd_reset_fix,cell_area_um2,937297
spume_msd_reset_fix,core_area_um2,2.42218e+06
spume_msd_reset_fix,die_area_um2,2.49155e+06
spume_msd_reset_fix,excepted_endpoints,4
spume_msd_reset_fix,exceptions,8
spume_msd_reset_fix,hold_slack_ns,0.054468
spume_msd_reset_fix,max_delays_ns,7.1428
spume_msd_reset_fix,period_ns,7.1428
spume_msd_reset_fix,power_mw,42.3316
spume_msd_reset_fix,setup_slack_ns,0.15864
spume_msd_reset_fix,synth_cells,52267
spume_msd_reset_fix,timed_endpoints,25990
spume_msd_reset_fix,wire_length_um,3.28455e+06
spume_msd_revision,bench_cycles_per_symbol,12
spume_msd_revision,bench_end_last_word_cycles,14640
spume_msd_revision,bench_end_single_word_cycles,94
spume_msd_revision,bench_short_cycles_per_symbol,8
spume_msd_revision,bench_steady_end_ns,88213.6
spume_msd_revision,bench_steady_start_ns,13299.9
spume_msd_revision,bench_word_latency_cycles,97
spume_msd_revision,cell_area_um2,942272
spume_msd_revision,core_area_um2,2.42218e+06
spume_msd_revision,die_area_um2,2.49155e+06
spume_msd_revision,excepted_endpoints,4
spume_msd_revision,exceptions,8
spume_msd_revision,hold_slack_ns,0.061656
spume_msd_revision,max_delays_ns,7.1428
spume_msd_revision,period_ns,7.1428
spume_msd_revision,power_mw,45.7395
spume_msd_revision,setup_slack_ns,0.447434
spume_msd_revision,synth_cells,52195
spume_msd_revision,timed_endpoints,25978
spume_msd_revision,wire_length_um,3.58588e+06
spume_msd_spares,bench_cycles_per_symbol,12
spume_msd_spares,bench_end_last_word_cycles,14640
spume_msd_spares,bench_end_single_word_cycles,94
spume_msd_spares,bench_short_cycles_per_symbol,8
spume_msd_spares,bench_steady_end_ns,87727.9
spume_msd_spares,bench_steady_start_ns,12814.2
spume_msd_spares,bench_word_latency_cycles,97
spume_msd_spares,cell_area_um2,942272
spume_msd_spares,core_area_um2,2.42218e+06
spume_msd_spares,die_area_um2,2.49155e+06
spume_msd_spares,excepted_endpoints,4
spume_msd_spares,exceptions,8
spume_msd_spares,hold_slack_ns,0.061702
spume_msd_spares,max_delays_ns,7.1428
spume_msd_spares,period_ns,7.1428
spume_msd_spares,power_mw,46.0169
spume_msd_spares,setup_slack_ns,0.447434
spume_msd_spares,synth_cells,52715
spume_msd_spares,timed_endpoints,25978
spume_msd_spares,wire_length_um,3.58567e+06
