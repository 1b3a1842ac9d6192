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
