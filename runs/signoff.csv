name,figure,value
bfsync,bench_eb_events_after_link,0
bfsync,bench_eb_fill_highest,20
bfsync,bench_lane_rate_pct,100
bfsync,bench_windows_aborted,0
bfsync,bench_windows_delivered_least,1
bfsync,bench_windows_misplaced,0
bfsync,cell_area_um2,3641.62
bfsync,core_area_um2,95079
bfsync,die_area_um2,96480
bfsync,excepted_endpoints,360
bfsync,exceptions,14
bfsync,hold_slack_ns,0.008298
bfsync,max_delays_ns,0.941
bfsync,period_ns,0.941
bfsync,power_mw,114.273
bfsync,setup_slack_ns,0.046475
bfsync,synth_cells,16751
bfsync,timed_endpoints,27710
bfsync,wire_length_um,303528
bfsync_lane,bench_lane_rate_pct,100
bfsync_lane,cell_area_um2,3252.65
bfsync_lane,core_area_um2,5371.97
bfsync_lane,die_area_um2,10282.4
bfsync_lane,excepted_endpoints,276
bfsync_lane,exceptions,14
bfsync_lane,hold_slack_ns,0.01274
bfsync_lane,max_delays_ns,0.941
bfsync_lane,period_ns,0.941
bfsync_lane,power_mw,14.8831
bfsync_lane,setup_slack_ns,0.055505
bfsync_lane,synth_cells,17184
bfsync_lane,timed_endpoints,21556
bfsync_lane,wire_length_um,128058
