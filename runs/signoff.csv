name,figure,value
echinacea,bench_sample_cycles,8
echinacea,cell_area_um2,1.46337e+06
echinacea,core_area_um2,3.30695e+06
echinacea,die_area_um2,3.38864e+06
echinacea,excepted_endpoints,8573
echinacea,exceptions,13
echinacea,hold_slack_ns,0.105723
echinacea,max_delays_ns,19
echinacea,period_ns,7.142
echinacea,power_mw,156.267
echinacea,sample_rate_msps,17.5021
echinacea,setup_slack_ns,-0.066167
echinacea,synth_cells,62033
echinacea,timed_endpoints,48677
echinacea,wire_length_um,4.77464e+06
