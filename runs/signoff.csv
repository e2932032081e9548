name,figure,value
demod,bench_cycles_per_symbol,2
demod,cell_area_um2,697634
demod,core_area_um2,5.48427e+06
demod,die_area_um2,5.52608e+06
demod,excepted_endpoints,4328
demod,exceptions,20
demod,hold_slack_ns,-0.024308
demod,max_delays_ns,53.333
demod,period_ns,13.333
demod,power_mw,104.531
demod,setup_slack_ns,0.031266
demod,synth_cells,90501
demod,timed_endpoints,24558
demod,wire_length_um,4.06083e+06
