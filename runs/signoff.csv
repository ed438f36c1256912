name,figure,value
coswig,bench_bist_cycles,5136
coswig,bench_dropped_sweeps,0
coswig,bench_fft_cycles,5205
coswig,bench_latency_cycles,6095
coswig,bench_latency_spread_cycles,1
coswig,cell_area_um2,801883
coswig,core_area_um2,2.76365e+06
coswig,die_area_um2,6.02194e+06
coswig,excepted_endpoints,6280
coswig,exceptions,17
coswig,hold_slack_ns,0.063502
coswig,max_delays_ns,8
coswig,period_ns,8.695
coswig,power_mw,57.9536
coswig,setup_slack_ns,0.115643
coswig,synth_cells,50593
coswig,timed_endpoints,58932
coswig,wire_length_um,2.98682e+06
