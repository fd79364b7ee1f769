name,figure,value
lac_pipe,bench_cycles_per_frame,4
lac_pipe,bench_latency_cycles,18
lac_pipe,bench_latency_cycles_pipe0,18
lac_pipe,bench_latency_cycles_pipe1,18
lac_pipe,bench_latency_cycles_pipe2,18
lac_pipe,bench_latency_cycles_pipe3,18
lac_pipe,cell_area_um2,3785.48
lac_pipe,core_area_um2,22404.2
lac_pipe,die_area_um2,23556.6
lac_pipe,excepted_endpoints,0
lac_pipe,exceptions,1
lac_pipe,hold_slack_ns,0.00051
lac_pipe,period_ns,0.8889
lac_pipe,power_mw,76.9636
lac_pipe,setup_slack_ns,0.005826
lac_pipe,synth_cells,19809
lac_pipe,timed_endpoints,28571
lac_pipe,wire_length_um,315708
orache_lac,bench_cycles_per_frame,4
orache_lac,bench_latency_cycles,18
orache_lac,bench_latency_cycles_pipe0,18
orache_lac,bench_latency_cycles_pipe1,18
orache_lac,bench_latency_cycles_pipe2,18
orache_lac,bench_latency_cycles_pipe3,18
orache_lac,cell_area_um2,5372.23
orache_lac,core_area_um2,126867
orache_lac,die_area_um2,128584
orache_lac,excepted_endpoints,0
orache_lac,exceptions,1
orache_lac,hold_slack_ns,0.000415
orache_lac,period_ns,0.8889
orache_lac,power_mw,352.972
orache_lac,setup_slack_ns,0.010037
orache_lac,synth_cells,22832
orache_lac,timed_endpoints,46380
orache_lac,wire_length_um,552000
