kind = "block"
kit = "asap7"
cells = 24000

[limits]
ir_drop_pct = 0.5

[timing]
max_delay_ns = 0.941

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.0283]

[[timing.clock]]
name = ["rx_clk"]
modes = ["func"]
period_ns = 4.069
uncertainty_ns = [0.008, 0.1221]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[power]
macro_mw.fakeram_256x64 = 2.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Outline at 54% starting utilization, fixed at RTL freeze: 105.786 x 97.200 um.
[[goal]]
figure = "die_area_um2"
max = 10283
