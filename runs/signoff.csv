name,figure,value
azc_engine,bench_last_tile_cycles,960
azc_engine,bench_line_cycles,1680
azc_engine,cell_area_um2,297206
azc_engine,core_area_um2,1.65105e+06
azc_engine,die_area_um2,1.69055e+06
azc_engine,excepted_endpoints,0
azc_engine,exceptions,3
azc_engine,hold_slack_ns,0.05914
azc_engine,period_ns,10
azc_engine,power_mw,9.174
azc_engine,setup_slack_ns,0.055312
azc_engine,synth_cells,20006
azc_engine,timed_endpoints,6574
azc_engine,wire_length_um,1.02501e+06
vardar_azc,bench_last_tile_cycles,960
vardar_azc,bench_line_cycles,1680
vardar_azc,cell_area_um2,190345
vardar_azc,core_area_um2,1.10658e+07
vardar_azc,die_area_um2,1.12277e+07
vardar_azc,excepted_endpoints,988
vardar_azc,exceptions,17
vardar_azc,hold_slack_ns,0.08651
vardar_azc,max_delays_ns,10
vardar_azc,period_ns,10
vardar_azc,power_mw,43.3898
vardar_azc,setup_slack_ns,0.525679
vardar_azc,swath_line_cycles,16080
vardar_azc,synth_cells,5504
vardar_azc,timed_endpoints,9146
vardar_azc,wire_length_um,1.09329e+06
