name,figure,value
demod,bench_cycles_per_symbol,2
demod,cell_area_um2,696185
demod,core_area_um2,5.48427e+06
demod,die_area_um2,5.52608e+06
demod,excepted_endpoints,4590
demod,exceptions,21
demod,hold_slack_ns,0.063576
demod,max_delays_ns,53.333
demod,period_ns,13.333
demod,power_mw,97.7451
demod,setup_slack_ns,0.627548
demod,synth_cells,90323
demod,timed_endpoints,25840
demod,wire_length_um,3.87832e+06
