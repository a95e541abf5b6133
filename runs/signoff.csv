name,figure,value
dabola_lu,bench_refactor_cycles,6925
dabola_lu,bench_solve_cycles,1799
dabola_lu,cell_area_um2,7676.84
dabola_lu,core_area_um2,206167
dabola_lu,die_area_um2,207333
dabola_lu,excepted_endpoints,299
dabola_lu,exceptions,12
dabola_lu,hold_slack_ns,0.007023
dabola_lu,max_delays_ns,11.111
dabola_lu,period_ns,1.111
dabola_lu,power_mw,359.415
dabola_lu,setup_slack_ns,0.007178
dabola_lu,synth_cells,33237
dabola_lu,timed_endpoints,58071
dabola_lu,wire_length_um,755836
lu_column,bench_refactor_cycles,6354
lu_column,bench_solve_cycles,1734
lu_column,cell_area_um2,8137.33
lu_column,core_area_um2,18790.7
lu_column,die_area_um2,19106.2
lu_column,excepted_endpoints,326
lu_column,exceptions,10
lu_column,hold_slack_ns,0.010529
lu_column,max_delays_ns,11.111
lu_column,period_ns,1.111
lu_column,power_mw,44.1353
lu_column,setup_slack_ns,0.005046
lu_column,synth_cells,52614
lu_column,timed_endpoints,44811
lu_column,wire_length_um,352508
