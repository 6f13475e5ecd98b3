name,figure,value
latdec,bench_lanes,3
latdec,bench_tile_cycles,5472
latdec,cell_area_um2,8869.77
latdec,core_area_um2,40059.3
latdec,die_area_um2,41841.3
latdec,excepted_endpoints,15792
latdec,exceptions,22
latdec,hold_slack_ns,0.007464
latdec,max_delays_ns,36.176
latdec,period_ns,1.176
latdec,power_mw,77.3166
latdec,setup_slack_ns,0.005299
latdec,synth_cells,58665
latdec,tile_cycles_at_4_lanes,4104
latdec,timed_endpoints,80836
latdec,wire_length_um,497538
