name,figure,value
bfsync,bench_eb_events_after_link,0
bfsync,bench_eb_fill_highest,20
bfsync,bench_lane_rate_pct,100
bfsync,bench_windows_aborted,0
bfsync,bench_windows_delivered_least,1
bfsync,bench_windows_misplaced,0
bfsync,cell_area_um2,3639.3
bfsync,core_area_um2,95079
bfsync,die_area_um2,96480
bfsync,excepted_endpoints,360
bfsync,exceptions,14
bfsync,hold_slack_ns,0.01377
bfsync,max_delays_ns,0.941
bfsync,period_ns,0.941
bfsync,power_mw,114.383
bfsync,setup_slack_ns,0.044267
bfsync,synth_cells,16751
bfsync,timed_endpoints,27716
bfsync,wire_length_um,306454
bfsync_lane,bench_lane_rate_pct,100
bfsync_lane,cell_area_um2,3257.71
bfsync_lane,core_area_um2,5371.97
bfsync_lane,die_area_um2,10282.4
bfsync_lane,excepted_endpoints,276
bfsync_lane,exceptions,14
bfsync_lane,hold_slack_ns,0.010968
bfsync_lane,max_delays_ns,0.941
bfsync_lane,period_ns,0.941
bfsync_lane,power_mw,14.8971
bfsync_lane,setup_slack_ns,0.038296
bfsync_lane,synth_cells,17271
bfsync_lane,timed_endpoints,21556
bfsync_lane,wire_length_um,130707
