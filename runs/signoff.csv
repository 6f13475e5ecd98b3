name,figure,value
latdec,bench_lanes,3
latdec,bench_sustained_from_ns,40317.1
latdec,bench_sustained_to_ns,78927.6
latdec,bench_tile_cycles,5472
latdec,cell_area_um2,8572.06
latdec,core_area_um2,38547.7
latdec,die_area_um2,40298.7
latdec,excepted_endpoints,15701
latdec,exceptions,26
latdec,hold_slack_ns,0.014187
latdec,max_delays_ns,16.176
latdec,period_ns,1.176
latdec,power_mw,77.0803
latdec,setup_slack_ns,0.00072
latdec,synth_cells,52188
latdec,tile_cycles_at_4_lanes,4104
latdec,timed_endpoints,83800
latdec,wire_length_um,482692
