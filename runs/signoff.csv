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
