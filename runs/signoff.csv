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
medll6,bench_dump_update_cycles,24431
medll6,bench_fit_cycles,4099
medll6,bench_fits_missed,0
medll6,cell_area_um2,1.3398e+06
medll6,core_area_um2,3.74841e+06
medll6,die_area_um2,7.29e+06
medll6,excepted_endpoints,63147
medll6,exceptions,31
medll6,hold_slack_ns,0.021408
medll6,max_delays_ns,10
medll6,multicycles,4
medll6,period_ns,10
medll6,power_mw,62.6353
medll6,setup_slack_ns,0.028005
medll6,synth_cells,67475
medll6,timed_endpoints,108672
medll6,wire_length_um,4.88358e+06
medll6_eco1,bench_dump_update_cycles,24431
medll6_eco1,bench_fit_cycles,4099
medll6_eco1,bench_fits_missed,0
medll6_eco1,cell_area_um2,1.33994e+06
medll6_eco1,core_area_um2,3.74841e+06
medll6_eco1,die_area_um2,7.29e+06
medll6_eco1,excepted_endpoints,63147
medll6_eco1,exceptions,31
medll6_eco1,hold_slack_ns,0.02141
medll6_eco1,max_delays_ns,10
medll6_eco1,multicycles,4
medll6_eco1,period_ns,10
medll6_eco1,power_mw,62.636
medll6_eco1,setup_slack_ns,0.028018
medll6_eco1,synth_cells,67468
medll6_eco1,timed_endpoints,108672
medll6_eco1,wire_length_um,4.88511e+06
medll6b,bench_dump_update_cycles,24431
medll6b,bench_fit_cycles,4099
medll6b,bench_fits_missed,0
medll6b,cell_area_um2,1.35761e+06
medll6b,core_area_um2,3.74841e+06
medll6b,die_area_um2,7.29e+06
medll6b,excepted_endpoints,63147
medll6b,exceptions,31
medll6b,hold_slack_ns,0.049716
medll6b,max_delays_ns,10
medll6b,multicycles,4
medll6b,period_ns,10
medll6b,power_mw,61.956
medll6b,setup_slack_ns,0.402325
medll6b,synth_cells,67377
medll6b,timed_endpoints,108672
medll6b,wire_length_um,5.25605e+06
medll6b1,bench_dump_update_cycles,24431
medll6b1,bench_fit_cycles,4099
medll6b1,bench_fits_missed,0
medll6b1,cell_area_um2,1.35761e+06
medll6b1,core_area_um2,3.74841e+06
medll6b1,die_area_um2,7.29e+06
medll6b1,excepted_endpoints,63153
medll6b1,exceptions,31
medll6b1,hold_slack_ns,0.050282
medll6b1,max_delays_ns,10
medll6b1,multicycles,4
medll6b1,period_ns,10
medll6b1,power_mw,62.0107
medll6b1,setup_slack_ns,0.405278
medll6b1,synth_cells,67460
medll6b1,timed_endpoints,108682
medll6b1,wire_length_um,5.31881e+06
medll6c,bench_dump_update_cycles,24431
medll6c,bench_fit_cycles,4099
medll6c,bench_fits_missed,0
medll6c,cell_area_um2,1.35461e+06
medll6c,core_area_um2,3.74841e+06
medll6c,die_area_um2,7.29e+06
medll6c,excepted_endpoints,62917
medll6c,exceptions,31
medll6c,hold_slack_ns,0.107846
medll6c,max_delays_ns,10
medll6c,multicycles,4
medll6c,period_ns,10
medll6c,power_mw,62.62
medll6c,setup_slack_ns,0.317856
medll6c,synth_cells,67338
medll6c,timed_endpoints,108363
medll6c,wire_length_um,5.13611e+06
medllb,bench_dump_update_cycles,16286
medllb,bench_fit_cycles,4081
medllb,bench_fits_missed,0
medllb,cell_area_um2,1.11444e+06
medllb,core_area_um2,2.73672e+06
medllb,die_area_um2,6.78602e+06
medllb,excepted_endpoints,48951
medllb,exceptions,31
medllb,hold_slack_ns,0.043065
medllb,max_delays_ns,10
medllb,multicycles,4
medllb,period_ns,10
medllb,power_mw,51.57
medllb,setup_slack_ns,0.361867
medllb,synth_cells,58207
medllb,timed_endpoints,85081
medllb,wire_length_um,4.07939e+06
