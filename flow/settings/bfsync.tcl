# SYNTHESIS
set vt_flavors {RVT LVT}
set hard_blocks {bfsync_lane}
