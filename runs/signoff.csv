name,figure,value
spume_msd,bench_cycles_per_symbol,8
spume_msd,bench_steady_end_ns,59842.4
spume_msd,bench_steady_start_ns,9899.9
spume_msd,cell_area_um2,1.14558e+06
spume_msd,core_area_um2,2.79236e+06
spume_msd,die_area_um2,2.86679e+06
spume_msd,excepted_endpoints,4
spume_msd,exceptions,8
spume_msd,hold_slack_ns,0.036191
spume_msd,max_delays_ns,7.1428
spume_msd,period_ns,7.1428
spume_msd,power_mw,59.6175
spume_msd,setup_slack_ns,0.123132
spume_msd,synth_cells,70349
spume_msd,timed_endpoints,28242
spume_msd,wire_length_um,4.70779e+06
