name,figure,value
demod,bench_cycles_per_symbol,2
demod,cell_area_um2,716846
demod,core_area_um2,5.48427e+06
demod,die_area_um2,5.52608e+06
demod,excepted_endpoints,5194
demod,exceptions,21
demod,hold_slack_ns,0.045713
demod,max_delays_ns,53.333
demod,period_ns,13.333
demod,power_mw,68.4085
demod,setup_slack_ns,0.498567
demod,synth_cells,90976
demod,timed_endpoints,26173
demod,wire_length_um,4.05271e+06
