name,figure,value
echinacea,bench_sample_cycles,8
echinacea,cell_area_um2,1.43653e+06
echinacea,core_area_um2,3.30695e+06
echinacea,die_area_um2,3.38864e+06
echinacea,excepted_endpoints,8573
echinacea,exceptions,13
echinacea,hold_slack_ns,0.084028
echinacea,max_delays_ns,19
echinacea,period_ns,7.142
echinacea,power_mw,146.703
echinacea,sample_rate_msps,17.5021
echinacea,setup_slack_ns,0.114896
echinacea,synth_cells,61987
echinacea,timed_endpoints,48821
echinacea,wire_length_um,4.75943e+06
echinacea_slip,bench_sample_cycles,8
echinacea_slip,cell_area_um2,1.56051e+06
echinacea_slip,core_area_um2,3.30695e+06
echinacea_slip,die_area_um2,3.38864e+06
echinacea_slip,excepted_endpoints,9531
echinacea_slip,exceptions,13
echinacea_slip,hold_slack_ns,0.103197
echinacea_slip,max_delays_ns,19
echinacea_slip,period_ns,7.142
echinacea_slip,power_mw,154.643
echinacea_slip,sample_rate_msps,17.5021
echinacea_slip,setup_slack_ns,0.057182
echinacea_slip,synth_cells,69502
echinacea_slip,timed_endpoints,52729
echinacea_slip,wire_length_um,5.08502e+06
