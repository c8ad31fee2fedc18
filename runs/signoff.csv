name,figure,value
tdf,bench_cycles,57446
tdf,bench_desc_per_kcycle,1642
tdf,bench_wide_desc_per_kcycle,1240
tdf,cell_area_um2,20635.5
tdf,core_area_um2,134836
tdf,die_area_um2,136427
tdf,excepted_endpoints,1104
tdf,exceptions,10
tdf,hold_slack_ns,0.000392
tdf,max_delays_ns,1.12
tdf,period_ns,1.12
tdf,power_mw,147.468
tdf,setup_slack_ns,0.004134
tdf,synth_cells,128552
tdf,timed_endpoints,109192
tdf,wire_length_um,1.44474e+06
