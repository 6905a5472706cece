name,figure,value
dalby_spc,bench_latency_cycles,464
dalby_spc,cell_area_um2,1.36029e+06
dalby_spc,core_area_um2,3.40576e+06
dalby_spc,die_area_um2,3.49015e+06
dalby_spc,excepted_endpoints,4834
dalby_spc,exceptions,14
dalby_spc,hold_slack_ns,0.037337
dalby_spc,max_delays_ns,8.62
dalby_spc,period_ns,8.62
dalby_spc,power_mw,52.321
dalby_spc,setup_slack_ns,0.136843
dalby_spc,synth_cells,114419
dalby_spc,timed_endpoints,52217
dalby_spc,wire_length_um,5.40092e+06
