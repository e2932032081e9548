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
demod_replay_lost,bench_cycles_per_symbol,2
demod_replay_lost,cell_area_um2,714440
demod_replay_lost,core_area_um2,5.48427e+06
demod_replay_lost,die_area_um2,5.52608e+06
demod_replay_lost,excepted_endpoints,4574
demod_replay_lost,exceptions,20
demod_replay_lost,hold_slack_ns,0.053748
demod_replay_lost,max_delays_ns,53.333
demod_replay_lost,period_ns,13.333
demod_replay_lost,power_mw,98.4833
demod_replay_lost,setup_slack_ns,0.048089
demod_replay_lost,synth_cells,91454
demod_replay_lost,timed_endpoints,25246
demod_replay_lost,wire_length_um,4.29417e+06
