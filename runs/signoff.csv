name,figure,value
monza_ddp,bench_burst_cycles,8296
monza_ddp,bench_busy_from_ns,21197
monza_ddp,bench_busy_to_ns,181276
monza_ddp,bench_idle_from_ns,181573
monza_ddp,bench_idle_to_ns,200987
monza_ddp,bench_latency_cycles,102
monza_ddp,cell_area_um2,839062
monza_ddp,core_area_um2,3.48429e+06
monza_ddp,die_area_um2,3.56739e+06
monza_ddp,excepted_endpoints,7373
monza_ddp,exceptions,29
monza_ddp,hold_slack_ns,0.029951
monza_ddp,max_delays_ns,49.71
monza_ddp,period_ns,9.71
monza_ddp,power_mw,40.1472
monza_ddp,setup_slack_ns,1.24303
monza_ddp,synth_cells,80528
monza_ddp,timed_endpoints,18258
monza_ddp,wire_length_um,2.33961e+06
monza_ddp_eco,bench_burst_cycles,8296
monza_ddp_eco,bench_busy_from_ns,21197
monza_ddp_eco,bench_busy_to_ns,181276
monza_ddp_eco,bench_idle_from_ns,181573
monza_ddp_eco,bench_idle_to_ns,200987
monza_ddp_eco,bench_latency_cycles,102
monza_ddp_eco,cell_area_um2,839124
monza_ddp_eco,core_area_um2,3.48429e+06
monza_ddp_eco,die_area_um2,3.56739e+06
monza_ddp_eco,excepted_endpoints,7373
monza_ddp_eco,exceptions,29
monza_ddp_eco,hold_slack_ns,0.030067
monza_ddp_eco,max_delays_ns,49.71
monza_ddp_eco,period_ns,9.71
monza_ddp_eco,power_mw,40.1475
monza_ddp_eco,setup_slack_ns,1.24303
monza_ddp_eco,synth_cells,80528
monza_ddp_eco,timed_endpoints,18258
monza_ddp_eco,wire_length_um,2.33962e+06
