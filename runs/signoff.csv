name,figure,value
tdf,bench_cycles,57089
tdf,bench_desc_per_kcycle,1697
tdf,bench_wide_desc_per_kcycle,1259
tdf,cell_area_um2,20531.3
tdf,core_area_um2,134836
tdf,die_area_um2,136427
tdf,excepted_endpoints,1104
tdf,exceptions,10
tdf,hold_slack_ns,0.008287
tdf,max_delays_ns,1.12
tdf,period_ns,1.12
tdf,power_mw,138.061
tdf,setup_slack_ns,0.012667
tdf,synth_cells,129460
tdf,timed_endpoints,107388
tdf,wire_length_um,1.465e+06
