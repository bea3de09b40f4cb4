include = "signoff/bfsync.limits.toml"
design = "design.json"

[files]
synth = "build/bfsync/synth.v"
def = "build/bfsync/final.def"
gds = "build/bfsync/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/bfsync_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bfsync_shift.sdc"]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["lane*"]
modes = ["shift"]
input_pct = [0, 40]

[[timing.port]]
name = ["fft_*"]
modes = ["shift"]
input_ns = [0.0, 0.612]
output_ns = [0.0, 0.612]

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["lane_sync_n"]
output_pct = [0, 50]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_pct = [0, 20]
output_pct = [0, 20]

[[timing.port]]
name = ["scan_en"]
input_pct = [0, 40]

[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "bfsync_lane"
lef = "build/bfsync_lane/bfsync_lane.lef"
gds = "build/bfsync_lane/final.gds"
lib = { slow = "build/bfsync_lane/bfsync_lane_slow.lib", typical = "build/bfsync_lane/bfsync_lane_typical.lib", fast = "build/bfsync_lane/bfsync_lane_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after placement, and scan_out is tied low in the RTL"
