name,figure,value
medll,bench_dump_update_cycles,16286
medll,bench_fit_cycles,4081
medll,bench_fits_missed,0
medll,cell_area_um2,1.10658e+06
medll,core_area_um2,2.73672e+06
medll,die_area_um2,6.78602e+06
medll,excepted_endpoints,49199
medll,exceptions,31
medll,hold_slack_ns,0.053348
medll,max_delays_ns,10
medll,multicycles,4
medll,period_ns,10
medll,power_mw,49.0297
medll,setup_slack_ns,0.380697
medll,synth_cells,58287
medll,timed_endpoints,85420
medll,wire_length_um,3.94249e+06
