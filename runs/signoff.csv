name,figure,value
echinacea,bench_sample_cycles,8
echinacea,cell_area_um2,1.43945e+06
echinacea,core_area_um2,3.30695e+06
echinacea,die_area_um2,3.38864e+06
echinacea,excepted_endpoints,8573
echinacea,exceptions,13
echinacea,hold_slack_ns,0.032532
echinacea,max_delays_ns,19
echinacea,period_ns,7.142
echinacea,power_mw,146.977
echinacea,sample_rate_msps,17.5021
echinacea,setup_slack_ns,0.035927
echinacea,synth_cells,62033
echinacea,timed_endpoints,48677
echinacea,wire_length_um,4.75705e+06
echinacea_slip,bench_sample_cycles,8
echinacea_slip,cell_area_um2,1.55816e+06
echinacea_slip,core_area_um2,3.30695e+06
echinacea_slip,die_area_um2,3.38864e+06
echinacea_slip,excepted_endpoints,9531
echinacea_slip,exceptions,13
echinacea_slip,hold_slack_ns,0.078029
echinacea_slip,max_delays_ns,19
echinacea_slip,period_ns,7.142
echinacea_slip,power_mw,152.452
echinacea_slip,sample_rate_msps,17.5021
echinacea_slip,setup_slack_ns,-0.347823
echinacea_slip,synth_cells,70027
echinacea_slip,timed_endpoints,52585
echinacea_slip,wire_length_um,5.07327e+06
