name,figure,value
goppingen_amc,bench_latency_cycles,13
goppingen_amc,bench_symbols_per_cycle,1
goppingen_amc,cell_area_um2,13429.4
goppingen_amc,core_area_um2,28883.6
goppingen_amc,die_area_um2,29642.7
goppingen_amc,excepted_endpoints,0
goppingen_amc,exceptions,1
goppingen_amc,hold_slack_ns,0.007129
goppingen_amc,period_ns,0.709
goppingen_amc,power_mw,87.5099
goppingen_amc,setup_slack_ns,0.022851
goppingen_amc,synth_cells,78059
goppingen_amc,timed_endpoints,84227
goppingen_amc,wire_length_um,732291
goppingen_amc_eco,bench_latency_cycles,13
goppingen_amc_eco,bench_symbols_per_cycle,1
goppingen_amc_eco,cell_area_um2,13447.8
goppingen_amc_eco,core_area_um2,28883.6
goppingen_amc_eco,die_area_um2,29642.7
goppingen_amc_eco,excepted_endpoints,0
goppingen_amc_eco,exceptions,1
goppingen_amc_eco,hold_slack_ns,0.007129
goppingen_amc_eco,period_ns,0.709
goppingen_amc_eco,power_mw,87.5787
goppingen_amc_eco,setup_slack_ns,0.022784
goppingen_amc_eco,synth_cells,78287
goppingen_amc_eco,timed_endpoints,84332
goppingen_amc_eco,wire_length_um,734702
