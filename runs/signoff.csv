name,figure,value
goppingen_amc,bench_latency_cycles,13
goppingen_amc,bench_symbols_per_cycle,1
goppingen_amc,cell_area_um2,13601.3
goppingen_amc,core_area_um2,28883.6
goppingen_amc,die_area_um2,29642.7
goppingen_amc,excepted_endpoints,0
goppingen_amc,exceptions,1
goppingen_amc,hold_slack_ns,0.000172
goppingen_amc,period_ns,0.709
goppingen_amc,power_mw,85.4536
goppingen_amc,setup_slack_ns,0.021946
goppingen_amc,synth_cells,78510
goppingen_amc,timed_endpoints,84362
goppingen_amc,wire_length_um,706666
goppingen_amc8,bench_latency_cycles,13
goppingen_amc8,bench_symbols_per_cycle,1
goppingen_amc8,cell_area_um2,10400.3
goppingen_amc8,core_area_um2,21242
goppingen_amc8,die_area_um2,21893.6
goppingen_amc8,excepted_endpoints,0
goppingen_amc8,exceptions,1
goppingen_amc8,hold_slack_ns,0.006343
goppingen_amc8,period_ns,0.709
goppingen_amc8,power_mw,61.909
goppingen_amc8,setup_slack_ns,0.016208
goppingen_amc8,synth_cells,61372
goppingen_amc8,timed_endpoints,64064
goppingen_amc8,wire_length_um,393102
goppingen_amc_1_5,bench_latency_cycles,13
goppingen_amc_1_5,bench_symbols_per_cycle,1
goppingen_amc_1_5,cell_area_um2,13504.1
goppingen_amc_1_5,core_area_um2,28883.6
goppingen_amc_1_5,die_area_um2,29642.7
goppingen_amc_1_5,excepted_endpoints,0
goppingen_amc_1_5,exceptions,1
goppingen_amc_1_5,hold_slack_ns,0.006109
goppingen_amc_1_5,period_ns,0.666
goppingen_amc_1_5,power_mw,92.9882
goppingen_amc_1_5,setup_slack_ns,0.018306
goppingen_amc_1_5,synth_cells,80088
goppingen_amc_1_5,timed_endpoints,84332
goppingen_amc_1_5,wire_length_um,694113
