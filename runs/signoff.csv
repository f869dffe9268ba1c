name,figure,value
dpac,bench_latency_cycles,2278
dpac,bench_max_latency_cycles,2278
dpac,bench_min_latency_cycles,2278
dpac,bench_tile_interval_cycles,1024
dpac,cell_area_um2,9436.13
dpac,core_area_um2,25112.1
dpac,die_area_um2,26537.9
dpac,excepted_endpoints,0
dpac,exceptions,2
dpac,hold_slack_ns,0.009621
dpac,latency_spread_cycles,0
dpac,period_ns,0.909
dpac,power_mw,121.776
dpac,setup_slack_ns,0.038237
dpac,synth_cells,69129
dpac,timed_endpoints,34406
dpac,wire_length_um,257583
dpac-eco1,bench_latency_cycles,2278
dpac-eco1,bench_max_latency_cycles,2278
dpac-eco1,bench_min_latency_cycles,2278
dpac-eco1,bench_tile_interval_cycles,1024
dpac-eco1,cell_area_um2,9443.98
dpac-eco1,core_area_um2,25112.1
dpac-eco1,die_area_um2,26537.9
dpac-eco1,excepted_endpoints,0
dpac-eco1,exceptions,2
dpac-eco1,hold_slack_ns,0.007591
dpac-eco1,latency_spread_cycles,0
dpac-eco1,period_ns,0.909
dpac-eco1,power_mw,121.803
dpac-eco1,setup_slack_ns,0.035786
dpac-eco1,synth_cells,69541
dpac-eco1,timed_endpoints,34454
dpac-eco1,wire_length_um,258180
dpac-fast,bench_latency_cycles,2278
dpac-fast,bench_max_latency_cycles,2278
dpac-fast,bench_min_latency_cycles,2278
dpac-fast,bench_tile_interval_cycles,1024
dpac-fast,cell_area_um2,9991.12
dpac-fast,core_area_um2,25112.1
dpac-fast,die_area_um2,26537.9
dpac-fast,excepted_endpoints,0
dpac-fast,exceptions,2
dpac-fast,hold_slack_ns,0.013114
dpac-fast,latency_spread_cycles,0
dpac-fast,period_ns,0.8
dpac-fast,power_mw,140.022
dpac-fast,setup_slack_ns,0.016419
dpac-fast,synth_cells,69541
dpac-fast,timed_endpoints,34454
dpac-fast,wire_length_um,265753
dpac-short,bench_latency_cycles,2278
dpac-short,bench_max_latency_cycles,2278
dpac-short,bench_min_latency_cycles,2278
dpac-short,bench_tile_interval_cycles,1024
dpac-short,cell_area_um2,9454.14
dpac-short,core_area_um2,22730.8
dpac-short,die_area_um2,24105.3
dpac-short,excepted_endpoints,0
dpac-short,exceptions,2
dpac-short,hold_slack_ns,0.009977
dpac-short,latency_spread_cycles,0
dpac-short,period_ns,0.909
dpac-short,power_mw,122.103
dpac-short,setup_slack_ns,0.02977
dpac-short,synth_cells,69129
dpac-short,timed_endpoints,34406
dpac-short,wire_length_um,267196
dpac-short-eco1,bench_latency_cycles,2278
dpac-short-eco1,bench_max_latency_cycles,2278
dpac-short-eco1,bench_min_latency_cycles,2278
dpac-short-eco1,bench_tile_interval_cycles,1024
dpac-short-eco1,cell_area_um2,9462.13
dpac-short-eco1,core_area_um2,22730.8
dpac-short-eco1,die_area_um2,24105.3
dpac-short-eco1,excepted_endpoints,0
dpac-short-eco1,exceptions,2
dpac-short-eco1,hold_slack_ns,0.008073
dpac-short-eco1,latency_spread_cycles,0
dpac-short-eco1,period_ns,0.909
dpac-short-eco1,power_mw,122.125
dpac-short-eco1,setup_slack_ns,0.031902
dpac-short-eco1,synth_cells,69541
dpac-short-eco1,timed_endpoints,34454
dpac-short-eco1,wire_length_um,267855
