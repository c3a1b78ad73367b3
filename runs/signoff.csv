name,figure,value
mvs_engine,bench_pixel_cycles,273.42
mvs_engine,bench_pixel_cycles_nominal,273
mvs_engine,cell_area_um2,11359
mvs_engine,core_area_um2,41493.5
mvs_engine,die_area_um2,42578.3
mvs_engine,excepted_endpoints,3381
mvs_engine,exceptions,18
mvs_engine,hold_slack_ns,0.011267
mvs_engine,max_delays_ns,0.889
mvs_engine,period_ns,0.889
mvs_engine,pixel_cycles_ratio,1.00154
mvs_engine,power_mw,30.1635
mvs_engine,setup_slack_ns,0.030485
mvs_engine,synth_cells,62284
mvs_engine,timed_endpoints,62570
mvs_engine,wire_length_um,479792
mvs_engine_eco,bench_pixel_cycles,273.42
mvs_engine_eco,bench_pixel_cycles_nominal,273
mvs_engine_eco,cell_area_um2,11385.4
mvs_engine_eco,core_area_um2,41493.5
mvs_engine_eco,die_area_um2,42578.3
mvs_engine_eco,excepted_endpoints,3461
mvs_engine_eco,exceptions,18
mvs_engine_eco,hold_slack_ns,0.007943
mvs_engine_eco,max_delays_ns,0.889
mvs_engine_eco,period_ns,0.889
mvs_engine_eco,pixel_cycles_ratio,1.00154
mvs_engine_eco,power_mw,29.9256
mvs_engine_eco,setup_slack_ns,0.006953
mvs_engine_eco,synth_cells,62503
mvs_engine_eco,timed_endpoints,62711
mvs_engine_eco,wire_length_um,483381
mvs_engine_fast,bench_pixel_cycles,273.42
mvs_engine_fast,bench_pixel_cycles_nominal,273
mvs_engine_fast,cell_area_um2,11563.8
mvs_engine_fast,core_area_um2,41493.5
mvs_engine_fast,die_area_um2,42578.3
mvs_engine_fast,excepted_endpoints,3381
mvs_engine_fast,exceptions,18
mvs_engine_fast,hold_slack_ns,0.013917
mvs_engine_fast,max_delays_ns,0.8
mvs_engine_fast,period_ns,0.8
mvs_engine_fast,pixel_cycles_ratio,1.00154
mvs_engine_fast,pixel_time_ns,218.736
mvs_engine_fast,power_mw,34.416
mvs_engine_fast,setup_slack_ns,0.025766
mvs_engine_fast,synth_cells,62983
mvs_engine_fast,timed_endpoints,62570
mvs_engine_fast,wire_length_um,486561
mvs_engine_fast_eco,bench_pixel_cycles,273.42
mvs_engine_fast_eco,bench_pixel_cycles_nominal,273
mvs_engine_fast_eco,cell_area_um2,11591.7
mvs_engine_fast_eco,core_area_um2,41493.5
mvs_engine_fast_eco,die_area_um2,42578.3
mvs_engine_fast_eco,excepted_endpoints,3461
mvs_engine_fast_eco,exceptions,18
mvs_engine_fast_eco,hold_slack_ns,0.006741
mvs_engine_fast_eco,max_delays_ns,0.8
mvs_engine_fast_eco,period_ns,0.8
mvs_engine_fast_eco,pixel_cycles_ratio,1.00154
mvs_engine_fast_eco,pixel_time_ns,218.736
mvs_engine_fast_eco,power_mw,33.9109
mvs_engine_fast_eco,setup_slack_ns,0.006857
mvs_engine_fast_eco,synth_cells,63204
mvs_engine_fast_eco,timed_endpoints,62711
mvs_engine_fast_eco,wire_length_um,490643
mvs_engine_fast_vt,bench_pixel_cycles,273.42
mvs_engine_fast_vt,bench_pixel_cycles_nominal,273
mvs_engine_fast_vt,cell_area_um2,11563.8
mvs_engine_fast_vt,core_area_um2,41493.5
mvs_engine_fast_vt,die_area_um2,42578.3
mvs_engine_fast_vt,eco_cells_changed,16151
mvs_engine_fast_vt,excepted_endpoints,3381
mvs_engine_fast_vt,exceptions,18
mvs_engine_fast_vt,hold_slack_ns,0.013224
mvs_engine_fast_vt,max_delays_ns,0.8
mvs_engine_fast_vt,period_ns,0.8
mvs_engine_fast_vt,pixel_cycles_ratio,1.00154
mvs_engine_fast_vt,pixel_time_ns,218.736
mvs_engine_fast_vt,power_mw,33.8267
mvs_engine_fast_vt,setup_slack_ns,0.010715
mvs_engine_fast_vt,synth_cells,62983
mvs_engine_fast_vt,timed_endpoints,62570
mvs_engine_fast_vt,wire_length_um,486561
mvs_engine_vt,bench_pixel_cycles,273.42
mvs_engine_vt,bench_pixel_cycles_nominal,273
mvs_engine_vt,cell_area_um2,11359
mvs_engine_vt,core_area_um2,41493.5
mvs_engine_vt,die_area_um2,42578.3
mvs_engine_vt,eco_cells_changed,11471
mvs_engine_vt,excepted_endpoints,3381
mvs_engine_vt,exceptions,18
mvs_engine_vt,hold_slack_ns,0.011364
mvs_engine_vt,max_delays_ns,0.889
mvs_engine_vt,period_ns,0.889
mvs_engine_vt,pixel_cycles_ratio,1.00154
mvs_engine_vt,power_mw,29.8523
mvs_engine_vt,setup_slack_ns,0.012059
mvs_engine_vt,synth_cells,62284
mvs_engine_vt,timed_endpoints,62570
mvs_engine_vt,wire_length_um,479792
