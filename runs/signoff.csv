name,figure,value
cbfp_array,bench_drain_latency_cycles,7
cbfp_array,bench_ops_per_cycle,1
cbfp_array,cell_area_um2,2210.94
cbfp_array,core_area_um2,108835
cbfp_array,die_area_um2,110266
cbfp_array,excepted_endpoints,944
cbfp_array,exceptions,8
cbfp_array,hold_slack_ns,0.013017
cbfp_array,max_delays_ns,1.517
cbfp_array,period_ns,1.017
cbfp_array,power_mw,99.1087
cbfp_array,setup_slack_ns,0.018747
cbfp_array,synth_cells,7251
cbfp_array,timed_endpoints,13386
cbfp_array,wire_length_um,199002
cbfp_tile,bench_drain_latency_cycles,7
cbfp_tile,bench_ops_per_cycle,1
cbfp_tile,cell_area_um2,2594.64
cbfp_tile,core_area_um2,4564.3
cbfp_tile,die_area_um2,4860.91
cbfp_tile,excepted_endpoints,0
cbfp_tile,exceptions,2
cbfp_tile,hold_slack_ns,0.014231
cbfp_tile,period_ns,1.017
cbfp_tile,power_mw,5.60822
cbfp_tile,setup_slack_ns,0.01804
cbfp_tile,synth_cells,16830
cbfp_tile,timed_endpoints,9852
cbfp_tile,wire_length_um,98705.8
