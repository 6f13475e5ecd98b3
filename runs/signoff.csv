name,figure,value
latdec,bench_lanes,3
latdec,bench_tile_cycles,5472
latdec,cell_area_um2,9348.01
latdec,core_area_um2,40059.3
latdec,die_area_um2,41841.3
latdec,excepted_endpoints,14532
latdec,exceptions,25
latdec,hold_slack_ns,0.015607
latdec,max_delays_ns,36.176
latdec,period_ns,1.176
latdec,power_mw,77.4206
latdec,setup_slack_ns,0.012917
latdec,synth_cells,58757
latdec,tile_cycles_at_4_lanes,4104
latdec,timed_endpoints,80844
latdec,wire_length_um,527735
