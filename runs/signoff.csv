name,figure,value
echinacea,bench_sample_cycles,8
echinacea,cell_area_um2,1.44426e+06
echinacea,core_area_um2,3.30695e+06
echinacea,die_area_um2,3.38864e+06
echinacea,excepted_endpoints,8573
echinacea,exceptions,13
echinacea,hold_slack_ns,0.025656
echinacea,max_delays_ns,19
echinacea,period_ns,7.142
echinacea,power_mw,155.346
echinacea,sample_rate_msps,17.5021
echinacea,setup_slack_ns,-0.973287
echinacea,synth_cells,61452
echinacea,timed_endpoints,48053
echinacea,wire_length_um,4.84265e+06
