name,figure,value
mvs_engine,bench_pixel_cycles,273.42
mvs_engine,bench_pixel_cycles_nominal,273
mvs_engine,cell_area_um2,12494.5
mvs_engine,core_area_um2,43677
mvs_engine,die_area_um2,44789.8
mvs_engine,excepted_endpoints,3301
mvs_engine,exceptions,18
mvs_engine,hold_slack_ns,0.011302
mvs_engine,max_delays_ns,0.889
mvs_engine,period_ns,0.889
mvs_engine,pixel_cycles_ratio,1.00154
mvs_engine,power_mw,44.0738
mvs_engine,setup_slack_ns,0.03414
mvs_engine,synth_cells,74971
mvs_engine,timed_endpoints,62284
mvs_engine,wire_length_um,506024
