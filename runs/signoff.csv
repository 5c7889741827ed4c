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
monza_ddp,hold_slack_ns,0.029949
monza_ddp,max_delays_ns,49.71
monza_ddp,period_ns,9.71
monza_ddp,power_mw,40.1468
monza_ddp,setup_slack_ns,1.24302
monza_ddp,synth_cells,80528
monza_ddp,timed_endpoints,18258
monza_ddp,wire_length_um,2.33961e+06
monza_ddp_1_2,bench_burst_cycles,8296
monza_ddp_1_2,bench_busy_from_ns,21197
monza_ddp_1_2,bench_busy_to_ns,181276
monza_ddp_1_2,bench_idle_from_ns,181573
monza_ddp_1_2,bench_idle_to_ns,200987
monza_ddp_1_2,bench_latency_cycles,102
monza_ddp_1_2,cell_area_um2,843413
monza_ddp_1_2,core_area_um2,3.48429e+06
monza_ddp_1_2,die_area_um2,3.56739e+06
monza_ddp_1_2,excepted_endpoints,7535
monza_ddp_1_2,exceptions,29
monza_ddp_1_2,hold_slack_ns,0.030054
monza_ddp_1_2,max_delays_ns,49.71
monza_ddp_1_2,period_ns,9.71
monza_ddp_1_2,power_mw,40.3042
monza_ddp_1_2,setup_slack_ns,1.24302
monza_ddp_1_2,synth_cells,80817
monza_ddp_1_2,timed_endpoints,18470
monza_ddp_1_2,wire_length_um,2.385e+06
monza_ddp_1_3,bench_burst_cycles,8296
monza_ddp_1_3,bench_busy_from_ns,21197
monza_ddp_1_3,bench_busy_to_ns,181276
monza_ddp_1_3,bench_idle_from_ns,181573
monza_ddp_1_3,bench_idle_to_ns,200987
monza_ddp_1_3,bench_latency_cycles,102
monza_ddp_1_3,cell_area_um2,843320
monza_ddp_1_3,core_area_um2,3.48429e+06
monza_ddp_1_3,die_area_um2,3.56739e+06
monza_ddp_1_3,excepted_endpoints,7497
monza_ddp_1_3,exceptions,29
monza_ddp_1_3,hold_slack_ns,0.033113
monza_ddp_1_3,max_delays_ns,49.71
monza_ddp_1_3,period_ns,9.71
monza_ddp_1_3,power_mw,40.3129
monza_ddp_1_3,setup_slack_ns,1.2649
monza_ddp_1_3,synth_cells,81069
monza_ddp_1_3,timed_endpoints,18470
monza_ddp_1_3,wire_length_um,2.38553e+06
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
monza_ddp_eco,hold_slack_ns,0.030065
monza_ddp_eco,max_delays_ns,49.71
monza_ddp_eco,period_ns,9.71
monza_ddp_eco,power_mw,40.1471
monza_ddp_eco,setup_slack_ns,1.24302
monza_ddp_eco,synth_cells,80528
monza_ddp_eco,timed_endpoints,18258
monza_ddp_eco,wire_length_um,2.33962e+06
