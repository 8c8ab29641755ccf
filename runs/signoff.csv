name,figure,value
pimc,bench_cycles_per_sample,8
pimc,bench_latency_cycles,16
pimc,cell_area_um2,17636
pimc,core_area_um2,36590.7
pimc,die_area_um2,39272.8
pimc,excepted_endpoints,290
pimc,exceptions,10
pimc,hold_slack_ns,0.004431
pimc,max_delays_ns,0.941
pimc,period_ns,0.941
pimc,power_mw,62.2593
pimc,setup_slack_ns,0.007578
pimc,synth_cells,107251
pimc,timed_endpoints,78370
pimc,wire_length_um,717251
