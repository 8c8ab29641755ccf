name,figure,value
pimc,bench_cycles_per_sample,8
pimc,bench_latency_cycles,16
pimc,cell_area_um2,17555.1
pimc,core_area_um2,36590.7
pimc,die_area_um2,39272.8
pimc,synth_cells,106178
pimc,wire_length_um,0
