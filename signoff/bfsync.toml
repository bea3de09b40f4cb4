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

# In shift, chains 8L and 8L+1 run on rx_clkL and the others on core_clk or ring_clk.
[[timing.port]]
name = ["scan_in[0]", "scan_in[1]", "scan_in[8]", "scan_in[9]", "scan_in[16]", "scan_in[17]", "scan_in[24]", "scan_in[25]", "scan_out[0]", "scan_out[1]", "scan_out[8]", "scan_out[9]", "scan_out[16]", "scan_out[17]", "scan_out[24]", "scan_out[25]"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_pct = [0, 60]
output_pct = [0, 60]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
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
lef = "build/bfsync_lane/views/bfsync_lane.lef"
gds = "build/bfsync_lane/final.gds"
lib = { slow = "build/bfsync_lane/views/bfsync_lane_SS.lib", typical = "build/bfsync_lane/views/bfsync_lane_TT.lib", fast = "build/bfsync_lane/views/bfsync_lane_FF.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after placement, and scan_out is tied low in the RTL"

# Each bump feeds its net at three points along every M9 strap under its 16 um pad.
# The power grid stage writes these points from the straps it has drawn.
[power]
sources.VDD = [
  ["M9", 31.080, 19.000],
  ["M9", 31.080, 25.000],
  ["M9", 31.080, 31.000],
  ["M9", 23.080, 19.000],
  ["M9", 23.080, 25.000],
  ["M9", 23.080, 31.000],
  ["M9", 31.080, 69.000],
  ["M9", 31.080, 75.000],
  ["M9", 31.080, 81.000],
  ["M9", 23.080, 69.000],
  ["M9", 23.080, 75.000],
  ["M9", 23.080, 81.000],
  ["M9", 31.080, 119.000],
  ["M9", 31.080, 125.000],
  ["M9", 31.080, 131.000],
  ["M9", 23.080, 119.000],
  ["M9", 23.080, 125.000],
  ["M9", 23.080, 131.000],
  ["M9", 31.080, 169.000],
  ["M9", 31.080, 175.000],
  ["M9", 31.080, 181.000],
  ["M9", 23.080, 169.000],
  ["M9", 23.080, 175.000],
  ["M9", 23.080, 181.000],
  ["M9", 31.080, 219.000],
  ["M9", 31.080, 225.000],
  ["M9", 31.080, 231.000],
  ["M9", 23.080, 219.000],
  ["M9", 23.080, 225.000],
  ["M9", 23.080, 231.000],
  ["M9", 31.080, 269.000],
  ["M9", 31.080, 275.000],
  ["M9", 31.080, 281.000],
  ["M9", 23.080, 269.000],
  ["M9", 23.080, 275.000],
  ["M9", 23.080, 281.000],
  ["M9", 31.080, 319.000],
  ["M9", 31.080, 325.000],
  ["M9", 31.080, 331.000],
  ["M9", 23.080, 319.000],
  ["M9", 23.080, 325.000],
  ["M9", 23.080, 331.000],
  ["M9", 31.080, 369.000],
  ["M9", 31.080, 375.000],
  ["M9", 31.080, 381.000],
  ["M9", 23.080, 369.000],
  ["M9", 23.080, 375.000],
  ["M9", 23.080, 381.000],
  ["M9", 79.080, 19.000],
  ["M9", 79.080, 25.000],
  ["M9", 79.080, 31.000],
  ["M9", 71.080, 19.000],
  ["M9", 71.080, 25.000],
  ["M9", 71.080, 31.000],
  ["M9", 79.080, 69.000],
  ["M9", 79.080, 75.000],
  ["M9", 79.080, 81.000],
  ["M9", 71.080, 69.000],
  ["M9", 71.080, 75.000],
  ["M9", 71.080, 81.000],
  ["M9", 79.080, 119.000],
  ["M9", 79.080, 125.000],
  ["M9", 79.080, 131.000],
  ["M9", 71.080, 119.000],
  ["M9", 71.080, 125.000],
  ["M9", 71.080, 131.000],
  ["M9", 79.080, 169.000],
  ["M9", 79.080, 175.000],
  ["M9", 79.080, 181.000],
  ["M9", 71.080, 169.000],
  ["M9", 71.080, 175.000],
  ["M9", 71.080, 181.000],
  ["M9", 79.080, 219.000],
  ["M9", 79.080, 225.000],
  ["M9", 79.080, 231.000],
  ["M9", 71.080, 219.000],
  ["M9", 71.080, 225.000],
  ["M9", 71.080, 231.000],
  ["M9", 79.080, 269.000],
  ["M9", 79.080, 275.000],
  ["M9", 79.080, 281.000],
  ["M9", 71.080, 269.000],
  ["M9", 71.080, 275.000],
  ["M9", 71.080, 281.000],
  ["M9", 79.080, 319.000],
  ["M9", 79.080, 325.000],
  ["M9", 79.080, 331.000],
  ["M9", 71.080, 319.000],
  ["M9", 71.080, 325.000],
  ["M9", 71.080, 331.000],
  ["M9", 79.080, 369.000],
  ["M9", 79.080, 375.000],
  ["M9", 79.080, 381.000],
  ["M9", 71.080, 369.000],
  ["M9", 71.080, 375.000],
  ["M9", 71.080, 381.000],
  ["M9", 127.080, 19.000],
  ["M9", 127.080, 25.000],
  ["M9", 127.080, 31.000],
  ["M9", 119.080, 19.000],
  ["M9", 119.080, 25.000],
  ["M9", 119.080, 31.000],
  ["M9", 127.080, 69.000],
  ["M9", 127.080, 75.000],
  ["M9", 127.080, 81.000],
  ["M9", 119.080, 69.000],
  ["M9", 119.080, 75.000],
  ["M9", 119.080, 81.000],
  ["M9", 127.080, 119.000],
  ["M9", 127.080, 125.000],
  ["M9", 127.080, 131.000],
  ["M9", 119.080, 119.000],
  ["M9", 119.080, 125.000],
  ["M9", 119.080, 131.000],
  ["M9", 127.080, 169.000],
  ["M9", 127.080, 175.000],
  ["M9", 127.080, 181.000],
  ["M9", 119.080, 169.000],
  ["M9", 119.080, 175.000],
  ["M9", 119.080, 181.000],
  ["M9", 127.080, 219.000],
  ["M9", 127.080, 225.000],
  ["M9", 127.080, 231.000],
  ["M9", 119.080, 219.000],
  ["M9", 119.080, 225.000],
  ["M9", 119.080, 231.000],
  ["M9", 127.080, 269.000],
  ["M9", 127.080, 275.000],
  ["M9", 127.080, 281.000],
  ["M9", 119.080, 269.000],
  ["M9", 119.080, 275.000],
  ["M9", 119.080, 281.000],
  ["M9", 127.080, 319.000],
  ["M9", 127.080, 325.000],
  ["M9", 127.080, 331.000],
  ["M9", 119.080, 319.000],
  ["M9", 119.080, 325.000],
  ["M9", 119.080, 331.000],
  ["M9", 127.080, 369.000],
  ["M9", 127.080, 375.000],
  ["M9", 127.080, 381.000],
  ["M9", 119.080, 369.000],
  ["M9", 119.080, 375.000],
  ["M9", 119.080, 381.000],
  ["M9", 175.080, 19.000],
  ["M9", 175.080, 25.000],
  ["M9", 175.080, 31.000],
  ["M9", 167.080, 19.000],
  ["M9", 167.080, 25.000],
  ["M9", 167.080, 31.000],
  ["M9", 175.080, 69.000],
  ["M9", 175.080, 75.000],
  ["M9", 175.080, 81.000],
  ["M9", 167.080, 69.000],
  ["M9", 167.080, 75.000],
  ["M9", 167.080, 81.000],
  ["M9", 175.080, 119.000],
  ["M9", 175.080, 125.000],
  ["M9", 175.080, 131.000],
  ["M9", 167.080, 119.000],
  ["M9", 167.080, 125.000],
  ["M9", 167.080, 131.000],
  ["M9", 175.080, 169.000],
  ["M9", 175.080, 175.000],
  ["M9", 175.080, 181.000],
  ["M9", 167.080, 169.000],
  ["M9", 167.080, 175.000],
  ["M9", 167.080, 181.000],
  ["M9", 175.080, 219.000],
  ["M9", 175.080, 225.000],
  ["M9", 175.080, 231.000],
  ["M9", 167.080, 219.000],
  ["M9", 167.080, 225.000],
  ["M9", 167.080, 231.000],
  ["M9", 175.080, 269.000],
  ["M9", 175.080, 275.000],
  ["M9", 175.080, 281.000],
  ["M9", 167.080, 269.000],
  ["M9", 167.080, 275.000],
  ["M9", 167.080, 281.000],
  ["M9", 175.080, 319.000],
  ["M9", 175.080, 325.000],
  ["M9", 175.080, 331.000],
  ["M9", 167.080, 319.000],
  ["M9", 167.080, 325.000],
  ["M9", 167.080, 331.000],
  ["M9", 175.080, 369.000],
  ["M9", 175.080, 375.000],
  ["M9", 175.080, 381.000],
  ["M9", 167.080, 369.000],
  ["M9", 167.080, 375.000],
  ["M9", 167.080, 381.000],
  ["M9", 223.080, 19.000],
  ["M9", 223.080, 25.000],
  ["M9", 223.080, 31.000],
  ["M9", 223.080, 69.000],
  ["M9", 223.080, 75.000],
  ["M9", 223.080, 81.000],
  ["M9", 223.080, 119.000],
  ["M9", 223.080, 125.000],
  ["M9", 223.080, 131.000],
  ["M9", 223.080, 169.000],
  ["M9", 223.080, 175.000],
  ["M9", 223.080, 181.000],
  ["M9", 223.080, 219.000],
  ["M9", 223.080, 225.000],
  ["M9", 223.080, 231.000],
  ["M9", 223.080, 269.000],
  ["M9", 223.080, 275.000],
  ["M9", 223.080, 281.000],
  ["M9", 223.080, 319.000],
  ["M9", 223.080, 325.000],
  ["M9", 223.080, 331.000],
  ["M9", 223.080, 369.000],
  ["M9", 223.080, 375.000],
  ["M9", 223.080, 381.000],
]
sources.VSS = [
  ["M9", 51.080, 44.000],
  ["M9", 51.080, 50.000],
  ["M9", 51.080, 56.000],
  ["M9", 43.080, 44.000],
  ["M9", 43.080, 50.000],
  ["M9", 43.080, 56.000],
  ["M9", 51.080, 94.000],
  ["M9", 51.080, 100.000],
  ["M9", 51.080, 106.000],
  ["M9", 43.080, 94.000],
  ["M9", 43.080, 100.000],
  ["M9", 43.080, 106.000],
  ["M9", 51.080, 144.000],
  ["M9", 51.080, 150.000],
  ["M9", 51.080, 156.000],
  ["M9", 43.080, 144.000],
  ["M9", 43.080, 150.000],
  ["M9", 43.080, 156.000],
  ["M9", 51.080, 194.000],
  ["M9", 51.080, 200.000],
  ["M9", 51.080, 206.000],
  ["M9", 43.080, 194.000],
  ["M9", 43.080, 200.000],
  ["M9", 43.080, 206.000],
  ["M9", 51.080, 244.000],
  ["M9", 51.080, 250.000],
  ["M9", 51.080, 256.000],
  ["M9", 43.080, 244.000],
  ["M9", 43.080, 250.000],
  ["M9", 43.080, 256.000],
  ["M9", 51.080, 294.000],
  ["M9", 51.080, 300.000],
  ["M9", 51.080, 306.000],
  ["M9", 43.080, 294.000],
  ["M9", 43.080, 300.000],
  ["M9", 43.080, 306.000],
  ["M9", 51.080, 344.000],
  ["M9", 51.080, 350.000],
  ["M9", 51.080, 356.000],
  ["M9", 43.080, 344.000],
  ["M9", 43.080, 350.000],
  ["M9", 43.080, 356.000],
  ["M9", 51.080, 394.000],
  ["M9", 51.080, 400.000],
  ["M9", 51.080, 406.000],
  ["M9", 43.080, 394.000],
  ["M9", 43.080, 400.000],
  ["M9", 43.080, 406.000],
  ["M9", 107.080, 44.000],
  ["M9", 107.080, 50.000],
  ["M9", 107.080, 56.000],
  ["M9", 99.080, 44.000],
  ["M9", 99.080, 50.000],
  ["M9", 99.080, 56.000],
  ["M9", 107.080, 94.000],
  ["M9", 107.080, 100.000],
  ["M9", 107.080, 106.000],
  ["M9", 99.080, 94.000],
  ["M9", 99.080, 100.000],
  ["M9", 99.080, 106.000],
  ["M9", 107.080, 144.000],
  ["M9", 107.080, 150.000],
  ["M9", 107.080, 156.000],
  ["M9", 99.080, 144.000],
  ["M9", 99.080, 150.000],
  ["M9", 99.080, 156.000],
  ["M9", 107.080, 194.000],
  ["M9", 107.080, 200.000],
  ["M9", 107.080, 206.000],
  ["M9", 99.080, 194.000],
  ["M9", 99.080, 200.000],
  ["M9", 99.080, 206.000],
  ["M9", 107.080, 244.000],
  ["M9", 107.080, 250.000],
  ["M9", 107.080, 256.000],
  ["M9", 99.080, 244.000],
  ["M9", 99.080, 250.000],
  ["M9", 99.080, 256.000],
  ["M9", 107.080, 294.000],
  ["M9", 107.080, 300.000],
  ["M9", 107.080, 306.000],
  ["M9", 99.080, 294.000],
  ["M9", 99.080, 300.000],
  ["M9", 99.080, 306.000],
  ["M9", 107.080, 344.000],
  ["M9", 107.080, 350.000],
  ["M9", 107.080, 356.000],
  ["M9", 99.080, 344.000],
  ["M9", 99.080, 350.000],
  ["M9", 99.080, 356.000],
  ["M9", 107.080, 394.000],
  ["M9", 107.080, 400.000],
  ["M9", 107.080, 406.000],
  ["M9", 99.080, 394.000],
  ["M9", 99.080, 400.000],
  ["M9", 99.080, 406.000],
  ["M9", 155.080, 44.000],
  ["M9", 155.080, 50.000],
  ["M9", 155.080, 56.000],
  ["M9", 147.080, 44.000],
  ["M9", 147.080, 50.000],
  ["M9", 147.080, 56.000],
  ["M9", 155.080, 94.000],
  ["M9", 155.080, 100.000],
  ["M9", 155.080, 106.000],
  ["M9", 147.080, 94.000],
  ["M9", 147.080, 100.000],
  ["M9", 147.080, 106.000],
  ["M9", 155.080, 144.000],
  ["M9", 155.080, 150.000],
  ["M9", 155.080, 156.000],
  ["M9", 147.080, 144.000],
  ["M9", 147.080, 150.000],
  ["M9", 147.080, 156.000],
  ["M9", 155.080, 194.000],
  ["M9", 155.080, 200.000],
  ["M9", 155.080, 206.000],
  ["M9", 147.080, 194.000],
  ["M9", 147.080, 200.000],
  ["M9", 147.080, 206.000],
  ["M9", 155.080, 244.000],
  ["M9", 155.080, 250.000],
  ["M9", 155.080, 256.000],
  ["M9", 147.080, 244.000],
  ["M9", 147.080, 250.000],
  ["M9", 147.080, 256.000],
  ["M9", 155.080, 294.000],
  ["M9", 155.080, 300.000],
  ["M9", 155.080, 306.000],
  ["M9", 147.080, 294.000],
  ["M9", 147.080, 300.000],
  ["M9", 147.080, 306.000],
  ["M9", 155.080, 344.000],
  ["M9", 155.080, 350.000],
  ["M9", 155.080, 356.000],
  ["M9", 147.080, 344.000],
  ["M9", 147.080, 350.000],
  ["M9", 147.080, 356.000],
  ["M9", 155.080, 394.000],
  ["M9", 155.080, 400.000],
  ["M9", 155.080, 406.000],
  ["M9", 147.080, 394.000],
  ["M9", 147.080, 400.000],
  ["M9", 147.080, 406.000],
  ["M9", 203.080, 44.000],
  ["M9", 203.080, 50.000],
  ["M9", 203.080, 56.000],
  ["M9", 195.080, 44.000],
  ["M9", 195.080, 50.000],
  ["M9", 195.080, 56.000],
  ["M9", 203.080, 94.000],
  ["M9", 203.080, 100.000],
  ["M9", 203.080, 106.000],
  ["M9", 195.080, 94.000],
  ["M9", 195.080, 100.000],
  ["M9", 195.080, 106.000],
  ["M9", 203.080, 144.000],
  ["M9", 203.080, 150.000],
  ["M9", 203.080, 156.000],
  ["M9", 195.080, 144.000],
  ["M9", 195.080, 150.000],
  ["M9", 195.080, 156.000],
  ["M9", 203.080, 194.000],
  ["M9", 203.080, 200.000],
  ["M9", 203.080, 206.000],
  ["M9", 195.080, 194.000],
  ["M9", 195.080, 200.000],
  ["M9", 195.080, 206.000],
  ["M9", 203.080, 244.000],
  ["M9", 203.080, 250.000],
  ["M9", 203.080, 256.000],
  ["M9", 195.080, 244.000],
  ["M9", 195.080, 250.000],
  ["M9", 195.080, 256.000],
  ["M9", 203.080, 294.000],
  ["M9", 203.080, 300.000],
  ["M9", 203.080, 306.000],
  ["M9", 195.080, 294.000],
  ["M9", 195.080, 300.000],
  ["M9", 195.080, 306.000],
  ["M9", 203.080, 344.000],
  ["M9", 203.080, 350.000],
  ["M9", 203.080, 356.000],
  ["M9", 195.080, 344.000],
  ["M9", 195.080, 350.000],
  ["M9", 195.080, 356.000],
  ["M9", 203.080, 394.000],
  ["M9", 203.080, 400.000],
  ["M9", 203.080, 406.000],
  ["M9", 195.080, 394.000],
  ["M9", 195.080, 400.000],
  ["M9", 195.080, 406.000],
]

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.stage"]
reason = "the core reset is asynchronous at the port and enters its own three-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset.stage"]
reason = "the ring reset is asynchronous at the port and enters its own two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_regs.core_in_reset"]
reason = "the core's reset state, a level that the ring node takes through two stages and only uses to answer frames with an error"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.ack", "u_ring_node.req"]
reason = "the four-phase request and acknowledge levels between the ring node and the register file"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.frame_write", "u_ring_node.frame_addr", "u_ring_node.frame_data"]
to = ["u_regs.access_write", "u_regs.access_addr", "u_regs.access_wdata"]
reason = "the request's direction, address and data are held while the synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_regs.ack_rdata"]
to = ["u_ring_node.frame_data"]
reason = "the read data are held while the synchronized acknowledge is high"

[[crossing]]
scheme = "other"
from = ["rx_rst_n*"]
to = ["u_lane*.rx_rst_n"]
reason = "each lane reset goes unregistered to its partition, which takes it into its own two-stage rx_clk synchronizer; the partition's own run checks that structure"

# The directed cases of tests/cases/top, run by the same bench, so that they count for the
# mutants and coverage of a whole run; a release counts the twelve runs alone. The list
# repeats the case files.
[[extra_bench]]
top = "bfsync_tb"
files = ["model/bfsync_model.sv", "tb/bfsync_tb.sv"]
plusargs = ["+test=core_reset +free_edges +count_missing +seed=1", "+test=reset_min +free_edges +count_missing +seed=129",
            "+test=reset_min +free_edges +count_missing +seed=61", "+test=reset_min +free_edges +count_missing +seed=95",
            "+test=ring_reset +free_edges +count_missing +seed=2"]

# Workload power (estimate) below release 1.0's 190.9 mW, which the crosstalk cures
# and the hold and setup buffers that answered no limit had raised.
[[goal]]
figure = "power_mw"
max = 190.8
