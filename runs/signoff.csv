name,figure,value
tdf,bench_cycles,57628
tdf,bench_desc_per_kcycle,1648
tdf,cell_area_um2,20466.6
tdf,core_area_um2,134836
tdf,die_area_um2,136427
tdf,power_mw,147.456
tdf,synth_cells,128879
tdf,wire_length_um,1.45122e+06
