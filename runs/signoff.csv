name,figure,value
dalby_spc,bench_latency_cycles,464
dalby_spc,cell_area_um2,1.36394e+06
dalby_spc,core_area_um2,3.40576e+06
dalby_spc,die_area_um2,3.49015e+06
dalby_spc,excepted_endpoints,4866
dalby_spc,exceptions,14
dalby_spc,hold_slack_ns,0.044675
dalby_spc,max_delays_ns,8.62
dalby_spc,period_ns,8.62
dalby_spc,power_mw,52.4906
dalby_spc,setup_slack_ns,0.156397
dalby_spc,synth_cells,114625
dalby_spc,timed_endpoints,52236
dalby_spc,wire_length_um,5.49365e+06
