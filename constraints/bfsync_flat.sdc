# CROSSINGS INSIDE THE PARTITIONS
# Read after a top mode's constraints when the block is timed flat, by the own flat
# check and, from the hand-off, by chip integration. These are the partition's own
# bounds, applied to each copy. They stay out of the mode's file, because the top's
# timing sees each partition through its view, which has no path between rx_clkL and
# core_clk, and there they would match nothing.
set crossing_bound 941.0

foreach lane {0 1 2 3} {
  set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks rx_clk$lane] -to [get_clocks core_clk]
  set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_clk$lane]
  set_false_path -hold -from [get_clocks rx_clk$lane] -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk$lane]
}
