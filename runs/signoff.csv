name,figure,value
tdf,bench_cycles,27999
tdf,bench_desc_per_kcycle,1521
tdf,cell_area_um2,19772.9
tdf,core_area_um2,134836
tdf,die_area_um2,136427
tdf,power_mw,149.241
tdf,synth_cells,126884
tdf,wire_length_um,1.36995e+06
