name,figure,value
azc_engine,bench_last_tile_cycles,960
azc_engine,bench_line_cycles,1680
azc_engine,cell_area_um2,292830
azc_engine,core_area_um2,1.65105e+06
azc_engine,die_area_um2,1.69055e+06
azc_engine,excepted_endpoints,0
azc_engine,exceptions,3
azc_engine,hold_slack_ns,0.05535
azc_engine,period_ns,10
azc_engine,power_mw,9.00061
azc_engine,setup_slack_ns,0.108849
azc_engine,synth_cells,20109
azc_engine,timed_endpoints,6576
azc_engine,wire_length_um,993044
