name,figure,value
echinacea,bench_sample_cycles,8
echinacea,cell_area_um2,1.46115e+06
echinacea,core_area_um2,3.30695e+06
echinacea,die_area_um2,3.38864e+06
echinacea,excepted_endpoints,11387
echinacea,exceptions,16
echinacea,hold_slack_ns,-0.024213
echinacea,max_delays_ns,36
echinacea,period_ns,7.142
echinacea,power_mw,153.39
echinacea,sample_rate_msps,17.5021
echinacea,setup_slack_ns,-0.333846
echinacea,synth_cells,61599
echinacea,timed_endpoints,47981
echinacea,wire_length_um,4.69389e+06
