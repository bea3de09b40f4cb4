kind = "block"
kit = "asap7"
cells = 12000

[limits]
ir_drop_pct = 2.0

[timing]
max_delay_ns = 0.941

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.0283]

[[timing.clock]]
name = ["rx_clk*"]
modes = ["func"]
period_ns = 4.069
uncertainty_ns = [0.008, 0.1221]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.port]]
name = ["lane*"]
modes = ["func"]
input_pct = [0, 40]

[[timing.port]]
name = ["fft_*"]
modes = ["func"]
input_ns = [0.0, 0.612]
output_ns = [0.0, 0.612]
against = "mean"

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

[power]
macro_mw.fakeram7_256x256 = 6.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[goal]]
figure = "bench_lane_rate_pct"
min = 100

# Outline fixed at RTL freeze: 228.474 x 422.280 um, four partitions in a column
# with 10.26 um channels, the window-buffer columns and the scheduler strip.
[[goal]]
figure = "die_area_um2"
max = 96481
