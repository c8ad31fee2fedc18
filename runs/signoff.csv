name,figure,value
tdf,bench_cycles,57628
tdf,bench_desc_per_kcycle,1648
tdf,bench_wide_desc_per_kcycle,1246
tdf,cell_area_um2,20632.2
tdf,core_area_um2,134836
tdf,die_area_um2,136427
tdf,excepted_endpoints,1104
tdf,exceptions,10
tdf,hold_slack_ns,0.000476
tdf,max_delays_ns,1.12
tdf,period_ns,1.12
tdf,power_mw,147.427
tdf,setup_slack_ns,0.004202
tdf,synth_cells,128552
tdf,timed_endpoints,109192
tdf,wire_length_um,1.44463e+06
