name,figure,value
ocotillo,bench_bist_cycles,2584
ocotillo,bench_link_load_pct,23.3
ocotillo,bench_sample_cycles,112
ocotillo,cell_area_um2,916983
ocotillo,core_area_um2,2.59861e+06
ocotillo,die_area_um2,5.44756e+06
ocotillo,excepted_endpoints,160
ocotillo,exceptions,15
ocotillo,hold_slack_ns,0.034346
ocotillo,max_delays_ns,7.44048
ocotillo,period_ns,7.44048
ocotillo,power_mw,39.1582
ocotillo,setup_slack_ns,0
ocotillo,synth_cells,40853
ocotillo,timed_endpoints,54322
ocotillo,wire_length_um,2.54199e+06
ocotillo_1v3,bench_bist_cycles,2584
ocotillo_1v3,bench_link_load_pct,23.3
ocotillo_1v3,bench_lost_events,0
ocotillo_1v3,bench_run_boundary_misses,0
ocotillo_1v3,bench_sample_cycles,112
ocotillo_1v3,bench_tilt_db,20
ocotillo_1v3,cell_area_um2,922142
ocotillo_1v3,core_area_um2,2.59861e+06
ocotillo_1v3,die_area_um2,5.44756e+06
ocotillo_1v3,excepted_endpoints,176
ocotillo_1v3,exceptions,15
ocotillo_1v3,hold_slack_ns,0.051832
ocotillo_1v3,max_delays_ns,7.44048
ocotillo_1v3,period_ns,7.44048
ocotillo_1v3,power_mw,39.5573
ocotillo_1v3,setup_slack_ns,0
ocotillo_1v3,synth_cells,41186
ocotillo_1v3,timed_endpoints,54329
ocotillo_1v3,wire_length_um,2.56831e+06
ocotillo_eco,bench_bist_cycles,2584
ocotillo_eco,bench_link_load_pct,23.3
ocotillo_eco,bench_sample_cycles,112
ocotillo_eco,bench_tilt_db,20
ocotillo_eco,cell_area_um2,927850
ocotillo_eco,core_area_um2,2.59861e+06
ocotillo_eco,die_area_um2,5.44756e+06
ocotillo_eco,excepted_endpoints,160
ocotillo_eco,exceptions,15
ocotillo_eco,hold_slack_ns,0.034818
ocotillo_eco,max_delays_ns,7.44048
ocotillo_eco,period_ns,7.44048
ocotillo_eco,power_mw,39.489
ocotillo_eco,setup_slack_ns,0
ocotillo_eco,synth_cells,41265
ocotillo_eco,timed_endpoints,54448
ocotillo_eco,wire_length_um,2.60498e+06
