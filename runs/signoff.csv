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
