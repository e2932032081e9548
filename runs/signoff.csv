name,figure,value
demod,bench_cycles_per_symbol,2
demod,cell_area_um2,709180
demod,core_area_um2,5.48427e+06
demod,die_area_um2,5.52608e+06
demod,excepted_endpoints,4388
demod,exceptions,20
demod,hold_slack_ns,0.02624
demod,max_delays_ns,53.333
demod,period_ns,13.333
demod,power_mw,104.892
demod,setup_slack_ns,0.006546
demod,synth_cells,90501
demod,timed_endpoints,24588
demod,wire_length_um,4.06363e+06
