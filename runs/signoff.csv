name,figure,value
dem_tile,bench_latency_cycles,8
dem_tile,bench_latency_spread_cycles,0
dem_tile,bench_samples_per_cycle,4
dem_tile,cell_area_um2,4710.94
dem_tile,core_area_um2,7849.23
dem_tile,die_area_um2,8190.4
dem_tile,excepted_endpoints,56
dem_tile,exceptions,11
dem_tile,hold_slack_ns,0.007928
dem_tile,max_delays_ns,11.111
dem_tile,period_ns,1.111
dem_tile,power_mw,14.8722
dem_tile,setup_slack_ns,0.084655
dem_tile,synth_cells,30333
dem_tile,timed_endpoints,17900
dem_tile,wire_length_um,162566
dem_top,bench_latency_cycles,8
dem_top,bench_latency_spread_cycles,0
dem_top,bench_samples_per_cycle,4
dem_top,cell_area_um2,3449.86
dem_top,core_area_um2,93399.8
dem_top,die_area_um2,93709.1
dem_top,excepted_endpoints,46
dem_top,exceptions,9
dem_top,hold_slack_ns,0.003707
dem_top,max_delays_ns,11.111
dem_top,period_ns,1.111
dem_top,power_mw,146.846
dem_top,setup_slack_ns,0.042414
dem_top,synth_cells,15512
dem_top,timed_endpoints,23457
dem_top,wire_length_um,264362
