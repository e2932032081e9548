name,figure,value
demod,bench_cycles_per_symbol,2
demod,cell_area_um2,717626
demod,core_area_um2,5.48427e+06
demod,die_area_um2,5.52608e+06
demod,excepted_endpoints,5390
demod,exceptions,21
demod,hold_slack_ns,0.04359
demod,max_delays_ns,53.333
demod,period_ns,13.333
demod,power_mw,68.6512
demod,setup_slack_ns,0.426087
demod,synth_cells,90884
demod,timed_endpoints,26259
demod,wire_length_um,4.14569e+06
