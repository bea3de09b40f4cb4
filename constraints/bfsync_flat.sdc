# CROSSINGS INSIDE THE PARTITIONS
# Read after a top mode's constraints for flat timing only. The top's own constraints
# see each partition through its timing view, which has no path between rx_clkL and
# core_clk, so these bounds are the partition's own, applied to each copy.
set crossing_bound 941.0

foreach lane {0 1 2 3} {
  set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks rx_clk$lane] -to [get_clocks core_clk]
  set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_clk$lane]
  set_false_path -hold -from [get_clocks rx_clk$lane] -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk$lane]
}
