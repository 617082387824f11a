name,figure,value
medll,bench_dump_update_cycles,16286
medll,bench_fit_cycles,4081
medll,bench_fits_missed,0
medll,cell_area_um2,1.11179e+06
medll,core_area_um2,2.73672e+06
medll,die_area_um2,6.78602e+06
medll,excepted_endpoints,31615
medll,exceptions,30
medll,hold_slack_ns,0.065658
medll,max_delays_ns,10
medll,period_ns,10
medll,power_mw,48.681
medll,setup_slack_ns,0.179746
medll,synth_cells,58287
medll,timed_endpoints,76630
medll,wire_length_um,3.97177e+06
