name,figure,value
latdec,bench_lanes,3
latdec,bench_tile_cycles,5472
latdec,cell_area_um2,8605.7
latdec,core_area_um2,38547.7
latdec,die_area_um2,40298.7
latdec,excepted_endpoints,15680
latdec,exceptions,25
latdec,hold_slack_ns,0.014102
latdec,max_delays_ns,36.176
latdec,period_ns,1.176
latdec,power_mw,72.8908
latdec,setup_slack_ns,0.0153
latdec,synth_cells,52355
latdec,tile_cycles_at_4_lanes,4104
latdec,timed_endpoints,83900
latdec,wire_length_um,485512
