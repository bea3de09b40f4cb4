# CLOCKS
set core_period 941.0
set rx_period 4069.0
set ring_period 10000.0
set lanes {0 1 2 3}

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
foreach lane $lanes {
  create_clock -name rx_clk$lane -period $rx_period [get_ports rx_clk$lane]
}

set_clock_uncertainty -setup 28.3 [get_clocks core_clk]
set_clock_uncertainty -hold 8.0 [get_clocks core_clk]
set_clock_uncertainty -setup 300.0 [get_clocks ring_clk]
set_clock_uncertainty -hold 8.0 [get_clocks ring_clk]
foreach lane $lanes {
  set_clock_uncertainty -setup 122.1 [get_clocks rx_clk$lane]
  set_clock_uncertainty -hold 8.0 [get_clocks rx_clk$lane]
}

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The window-buffer SRAM has a typical view only, so its arcs get 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x256]

# MODE
# Functional mode holds the scan enable low.
set_case_analysis 0 [get_ports scan_en]

# CLOCK EDGES
# Every clock tree is built for 45 ps edges at SS, as the specification's clocking
# section states. The limit applies once the trees stand, since an ideal clock has no
# edge, and the tree builder would take it as a tighter aim of its own (a level more).
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_max_transition 45 -clock_path [all_clocks]
}

# PORT ELECTRICAL
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_outputs]

# PORT BUDGETS
# Port delays count from the mean clock arrival at the registers of each clock.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# LANES
# The rx budgets count from rx_clkL at the block's pin, as the chip supplies the data.
# The rx clocks reach no register of the top, and read flat their mean arrival would
# fall on the partitions' port flops, about 250 ps after the pin.
foreach lane $lanes {
  set lane_inputs [get_ports "lane${lane}_data[*] lane${lane}_ctrl[*]"]
  set_input_delay -clock rx_clk$lane -max [expr {0.40 * $rx_period}] $lane_inputs
  set_input_delay -clock rx_clk$lane -min 0.0 $lane_inputs
}

set_output_delay {*}$core_outside -max [expr {0.50 * $core_period}] [get_ports lane_sync_n]
set_output_delay {*}$core_outside -min 0.0 [get_ports lane_sync_n]

# FFT INTERFACE
# The FFT engine sits across the die, so both directions take 612 ps of the period.
set fft_outputs [get_ports {fft_data[*] fft_carrier[*] fft_sow fft_eow fft_abort fft_valid}]
set_input_delay {*}$core_outside -max 612.0 [get_ports fft_credit]
set_input_delay {*}$core_outside -min 0.0 [get_ports fft_credit]
set_output_delay {*}$core_outside -max 612.0 $fft_outputs
set_output_delay {*}$core_outside -min 0.0 $fft_outputs

# REGISTER RING
set ring_inputs [get_ports {ring_in_data[*] ring_in_frame}]
set ring_outputs [get_ports {ring_out_data[*] ring_out_frame}]
set_input_delay {*}$ring_outside -max [expr {0.50 * $ring_period}] $ring_inputs
set_input_delay {*}$ring_outside -min 0.0 $ring_inputs
set_output_delay {*}$ring_outside -max [expr {0.50 * $ring_period}] $ring_outputs
set_output_delay {*}$ring_outside -min 0.0 $ring_outputs

# SCAN
# Chains 8L to 8L+7 run through lane L, the first two on its rx clock. Chains 32 to 37
# are the top's own on core_clk, and chain 38 is on ring_clk. The specification's scan
# budgets are for shift. In functional mode the scan ports carry nothing, and the path
# outside the block keeps a fifth of the chain's period.
set rx_scan_share 0.20
set scan_share 0.20

proc scan_bits {port first last} {
  set names {}
  for {set index $first} {$index <= $last} {incr index} {
    lappend names "$port\[$index\]"
  }
  return [get_ports $names]
}

proc constrain_scan {outside budget first last} {
  set_input_delay {*}$outside -max $budget [scan_bits scan_in $first $last]
  set_input_delay {*}$outside -min 0.0 [scan_bits scan_in $first $last]
  set_output_delay {*}$outside -max $budget [scan_bits scan_out $first $last]
  set_output_delay {*}$outside -min 0.0 [scan_bits scan_out $first $last]
}

foreach lane $lanes {
  set first [expr {8 * $lane}]
  constrain_scan [list -clock rx_clk$lane] [expr {$rx_scan_share * $rx_period}] $first [expr {$first + 1}]
  constrain_scan $core_outside [expr {$scan_share * $core_period}] [expr {$first + 2}] [expr {$first + 7}]
}
constrain_scan $core_outside [expr {$scan_share * $core_period}] 32 37
constrain_scan $ring_outside [expr {$scan_share * $ring_period}] 38 38

# scan_en is held by case analysis in each mode, and the layout stages false-path it
# at this level, so its delay only states the port's budget.
set_input_delay {*}$core_outside -max [expr {0.40 * $core_period}] [get_ports scan_en]
set_input_delay {*}$core_outside -min 0.0 [get_ports scan_en]

# RESETS
# The core, ring and rx resets are asynchronous and enter their own synchronizers, in
# the top or in the lanes, so only their arrival is bounded, to one functional core
# period, and they have no hold check. The zero input delays only give the paths a
# launch clock, so that the bound applies.
set crossing_bound 941.0
set_input_delay -clock core_clk 0.0 [get_ports core_rst_n]
set_input_delay -clock ring_clk 0.0 [get_ports ring_rst_n]
foreach lane $lanes {
  set_input_delay -clock rx_clk$lane 0.0 [get_ports rx_rst_n$lane]
}
set resets [get_ports {core_rst_n ring_rst_n rx_rst_n0 rx_rst_n1 rx_rst_n2 rx_rst_n3}]
set_max_delay $crossing_bound -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# CLOCK CROSSINGS
# ring_clk and core_clk are asynchronous. The ring handshake goes through synchronizers
# with its address and data held stable, and its delay is bounded to one functional
# core period. Hold has no meaning between the two clocks.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
