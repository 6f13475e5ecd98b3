name,figure,value
latdec,bench_lanes,3
latdec,bench_tile_cycles,5472
latdec,cell_area_um2,8402.07
latdec,core_area_um2,40059.3
latdec,die_area_um2,41841.3
latdec,excepted_endpoints,14540
latdec,exceptions,25
latdec,hold_slack_ns,0.012107
latdec,max_delays_ns,36.176
latdec,period_ns,1.176
latdec,power_mw,71.6343
latdec,setup_slack_ns,-0.003988
latdec,synth_cells,52436
latdec,tile_cycles_at_4_lanes,4104
latdec,timed_endpoints,81040
latdec,wire_length_um,474072
