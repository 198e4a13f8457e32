name,figure,value
agave_rce,bench_completion_interval,4
agave_rce,bench_completion_latency,6
agave_rce,bench_query_interval,4
agave_rce,bench_query_latency,7
agave_rce,bench_refresh_interval,4
agave_rce,cell_area_um2,8526.18
agave_rce,core_area_um2,29609.4
agave_rce,die_area_um2,31128.3
agave_rce,excepted_endpoints,0
agave_rce,exceptions,4
agave_rce,hold_slack_ns,0.004873
agave_rce,period_ns,1.25
agave_rce,power_mw,62.9259
agave_rce,setup_slack_ns,0.015449
agave_rce,synth_cells,64442
agave_rce,timed_endpoints,32798
agave_rce,wire_length_um,374058
