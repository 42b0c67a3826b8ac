name,figure,value
fft_engine,bench_batch60_cycles,3250
fft_engine,bench_batch64_cycles,5200
fft_engine,bench_halfrate_from_ns,179
fft_engine,bench_halfrate_to_ns,8003
fft_engine,bench_idle_from_ns,275
fft_engine,bench_idle_to_ns,3239
fft_engine,bench_quiet64_from_ns,4499
fft_engine,bench_quiet64_to_ns,8835
fft_engine,bench_workload_from_ns,2164
fft_engine,bench_workload_to_ns,7977
fft_engine,cell_area_um2,13265.8
fft_engine,core_area_um2,20444.1
fft_engine,die_area_um2,44836.4
fft_engine,excepted_endpoints,165
fft_engine,exceptions,13
fft_engine,hold_slack_ns,0.001319
fft_engine,max_delays_ns,0.7407
fft_engine,period_ns,0.7407
fft_engine,power_mw,99.9135
fft_engine,setup_slack_ns,0.018506
fft_engine,synth_cells,72638
fft_engine,timed_endpoints,67481
fft_engine,wire_length_um,709259
fft_engine_eco1,bench_batch60_cycles,3250
fft_engine_eco1,bench_batch64_cycles,5200
fft_engine_eco1,bench_halfrate_from_ns,223
fft_engine_eco1,bench_halfrate_to_ns,8047
fft_engine_eco1,bench_idle_from_ns,331
fft_engine_eco1,bench_idle_to_ns,3295
fft_engine_eco1,bench_quiet64_from_ns,4591
fft_engine_eco1,bench_quiet64_to_ns,8911
fft_engine_eco1,bench_workload_from_ns,2208
fft_engine_eco1,bench_workload_to_ns,8021
fft_engine_eco1,cell_area_um2,13296
fft_engine_eco1,core_area_um2,20444.1
fft_engine_eco1,die_area_um2,44836.4
fft_engine_eco1,excepted_endpoints,183
fft_engine_eco1,exceptions,13
fft_engine_eco1,hold_slack_ns,0.007229
fft_engine_eco1,max_delays_ns,0.7407
fft_engine_eco1,period_ns,0.7407
fft_engine_eco1,power_mw,99.4228
fft_engine_eco1,setup_slack_ns,0.019384
fft_engine_eco1,synth_cells,72056
fft_engine_eco1,timed_endpoints,67617
fft_engine_eco1,wire_length_um,713020
fft_engine_eco2,bench_batch60_cycles,3250
fft_engine_eco2,bench_batch64_cycles,5200
fft_engine_eco2,bench_halfrate_from_ns,223
fft_engine_eco2,bench_halfrate_to_ns,8047
fft_engine_eco2,bench_idle_from_ns,331
fft_engine_eco2,bench_idle_to_ns,3295
fft_engine_eco2,bench_quiet64_from_ns,4591
fft_engine_eco2,bench_quiet64_to_ns,8911
fft_engine_eco2,bench_workload_from_ns,2208
fft_engine_eco2,bench_workload_to_ns,8021
fft_engine_eco2,cell_area_um2,13365.5
fft_engine_eco2,core_area_um2,20444.1
fft_engine_eco2,die_area_um2,44836.4
fft_engine_eco2,excepted_endpoints,183
fft_engine_eco2,exceptions,13
fft_engine_eco2,hold_slack_ns,0.007251
fft_engine_eco2,max_delays_ns,0.7407
fft_engine_eco2,period_ns,0.7407
fft_engine_eco2,power_mw,99.4512
fft_engine_eco2,setup_slack_ns,0.019384
fft_engine_eco2,synth_cells,72056
fft_engine_eco2,timed_endpoints,67617
fft_engine_eco2,wire_length_um,713549
fft_engine_eco3,bench_batch60_cycles,3250
fft_engine_eco3,bench_batch64_cycles,5200
fft_engine_eco3,bench_halfrate_from_ns,235
fft_engine_eco3,bench_halfrate_to_ns,8059
fft_engine_eco3,bench_idle_from_ns,355
fft_engine_eco3,bench_idle_to_ns,3319
fft_engine_eco3,bench_quiet64_from_ns,4651
fft_engine_eco3,bench_quiet64_to_ns,8995
fft_engine_eco3,bench_workload_from_ns,2220
fft_engine_eco3,bench_workload_to_ns,8033
fft_engine_eco3,cell_area_um2,13365.5
fft_engine_eco3,core_area_um2,20444.1
fft_engine_eco3,die_area_um2,44836.4
fft_engine_eco3,excepted_endpoints,180
fft_engine_eco3,exceptions,13
fft_engine_eco3,hold_slack_ns,0.007241
fft_engine_eco3,max_delays_ns,0.7407
fft_engine_eco3,period_ns,0.7407
fft_engine_eco3,power_mw,99.2355
fft_engine_eco3,setup_slack_ns,0.019378
fft_engine_eco3,synth_cells,72265
fft_engine_eco3,timed_endpoints,67641
fft_engine_eco3,wire_length_um,714182
fft_engine_g15,bench_batch60_cycles,3250
fft_engine_g15,bench_batch64_cycles,5200
fft_engine_g15,bench_halfrate_from_ns,235
fft_engine_g15,bench_halfrate_to_ns,7275
fft_engine_g15,bench_idle_from_ns,355
fft_engine_g15,bench_idle_to_ns,3023
fft_engine_g15,bench_quiet64_from_ns,4203
fft_engine_g15,bench_quiet64_to_ns,8163
fft_engine_g15,bench_workload_from_ns,2026
fft_engine_g15,bench_workload_to_ns,7259
fft_engine_g15,cell_area_um2,13538.1
fft_engine_g15,core_area_um2,20688
fft_engine_g15,die_area_um2,45271.4
fft_engine_g15,excepted_endpoints,180
fft_engine_g15,exceptions,11
fft_engine_g15,hold_slack_ns,0.007749
fft_engine_g15,max_delays_ns,0.6666
fft_engine_g15,period_ns,0.6666
fft_engine_g15,power_mw,106.766
fft_engine_g15,setup_slack_ns,0.009456
fft_engine_g15,synth_cells,72438
fft_engine_g15,timed_endpoints,67631
fft_engine_g15,wire_length_um,703727
fft_engine_g15b,bench_batch60_cycles,3250
fft_engine_g15b,bench_batch64_cycles,5200
fft_engine_g15b,bench_halfrate_from_ns,235
fft_engine_g15b,bench_halfrate_to_ns,7275
fft_engine_g15b,bench_idle_from_ns,355
fft_engine_g15b,bench_idle_to_ns,3023
fft_engine_g15b,bench_quiet64_from_ns,4203
fft_engine_g15b,bench_quiet64_to_ns,8163
fft_engine_g15b,bench_workload_from_ns,2026
fft_engine_g15b,bench_workload_to_ns,7259
fft_engine_g15b,cell_area_um2,13294.4
fft_engine_g15b,core_area_um2,20444.1
fft_engine_g15b,die_area_um2,44836.4
fft_engine_g15b,excepted_endpoints,180
fft_engine_g15b,exceptions,11
fft_engine_g15b,hold_slack_ns,0.002712
fft_engine_g15b,max_delays_ns,0.6666
fft_engine_g15b,period_ns,0.6666
fft_engine_g15b,power_mw,106.505
fft_engine_g15b,setup_slack_ns,0.012403
fft_engine_g15b,synth_cells,72438
fft_engine_g15b,timed_endpoints,67631
fft_engine_g15b,wire_length_um,693131
