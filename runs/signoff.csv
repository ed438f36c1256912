name,figure,value
coswig,bench_bist_cycles,5136
coswig,bench_dropped_sweeps,0
coswig,bench_fft_cycles,5205
coswig,bench_latency_cycles,6095
coswig,bench_latency_spread_cycles,1
coswig,cell_area_um2,805568
coswig,core_area_um2,2.76365e+06
coswig,die_area_um2,6.02194e+06
coswig,excepted_endpoints,6280
coswig,exceptions,17
coswig,hold_slack_ns,0.041806
coswig,max_delays_ns,8
coswig,period_ns,8.695
coswig,power_mw,58.4276
coswig,setup_slack_ns,0.102696
coswig,synth_cells,50609
coswig,timed_endpoints,58940
coswig,wire_length_um,2.84706e+06
coswig_eco,bench_bist_cycles,5136
coswig_eco,bench_dropped_sweeps,0
coswig_eco,bench_fft_cycles,5205
coswig_eco,bench_latency_cycles,6095
coswig_eco,bench_latency_spread_cycles,1
coswig_eco,cell_area_um2,805568
coswig_eco,core_area_um2,2.76365e+06
coswig_eco,die_area_um2,6.02194e+06
coswig_eco,excepted_endpoints,6280
coswig_eco,exceptions,17
coswig_eco,hold_slack_ns,0.042743
coswig_eco,max_delays_ns,8
coswig_eco,period_ns,8.695
coswig_eco,power_mw,58.4314
coswig_eco,setup_slack_ns,0.098471
coswig_eco,synth_cells,50637
coswig_eco,timed_endpoints,58940
coswig_eco,wire_length_um,2.85265e+06
coswig_eco22,bench_bist_cycles,5136
coswig_eco22,bench_dropped_sweeps,0
coswig_eco22,bench_fft_cycles,5205
coswig_eco22,bench_latency_cycles,6095
coswig_eco22,bench_latency_spread_cycles,1
coswig_eco22,cell_area_um2,805568
coswig_eco22,core_area_um2,2.76365e+06
coswig_eco22,die_area_um2,6.02194e+06
coswig_eco22,excepted_endpoints,6280
coswig_eco22,exceptions,17
coswig_eco22,hold_slack_ns,0.042772
coswig_eco22,max_delays_ns,8
coswig_eco22,period_ns,8.695
coswig_eco22,power_mw,58.4318
coswig_eco22,setup_slack_ns,0.098471
coswig_eco22,synth_cells,50534
coswig_eco22,timed_endpoints,58940
coswig_eco22,wire_length_um,2.85379e+06
