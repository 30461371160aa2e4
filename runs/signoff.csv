name,figure,value
azc_engine,bench_last_tile_cycles,960
azc_engine,bench_line_cycles,1680
azc_engine,cell_area_um2,292597
azc_engine,core_area_um2,1.65105e+06
azc_engine,die_area_um2,1.69055e+06
azc_engine,excepted_endpoints,0
azc_engine,exceptions,3
azc_engine,hold_slack_ns,0.055846
azc_engine,period_ns,10
azc_engine,power_mw,9.06561
azc_engine,setup_slack_ns,0.242885
azc_engine,synth_cells,20006
azc_engine,timed_endpoints,6574
azc_engine,wire_length_um,991388
vardar_azc,bench_last_tile_cycles,960
vardar_azc,bench_line_cycles,1680
vardar_azc,cell_area_um2,186078
vardar_azc,core_area_um2,1.10658e+07
vardar_azc,die_area_um2,1.12277e+07
vardar_azc,excepted_endpoints,996
vardar_azc,exceptions,17
vardar_azc,hold_slack_ns,0.104452
vardar_azc,max_delays_ns,10
vardar_azc,period_ns,10
vardar_azc,power_mw,42.8974
vardar_azc,setup_slack_ns,0.698551
vardar_azc,swath_line_cycles,16080
vardar_azc,synth_cells,5504
vardar_azc,timed_endpoints,9150
vardar_azc,wire_length_um,1.09144e+06
