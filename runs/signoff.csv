name,figure,value
lac_pipe,bench_cycles_per_frame,4
lac_pipe,bench_latency_cycles,18
lac_pipe,bench_latency_cycles_pipe0,18
lac_pipe,bench_latency_cycles_pipe1,18
lac_pipe,bench_latency_cycles_pipe2,18
lac_pipe,bench_latency_cycles_pipe3,18
lac_pipe,cell_area_um2,3800.36
lac_pipe,core_area_um2,22404.2
lac_pipe,die_area_um2,23556.6
lac_pipe,excepted_endpoints,0
lac_pipe,exceptions,2
lac_pipe,hold_slack_ns,-0.002995
lac_pipe,period_ns,0.8889
lac_pipe,power_mw,78.2545
lac_pipe,setup_slack_ns,-0.018739
lac_pipe,synth_cells,19856
lac_pipe,timed_endpoints,23438
lac_pipe,wire_length_um,314811
