# CLOCKS
set core_period 10000.0
set rx_period 10000.0

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name rx_clk -period $rx_period [get_ports rx_clk]

set_clock_uncertainty -setup 300.0 [get_clocks core_clk]
set_clock_uncertainty -hold 8.0 [get_clocks core_clk]
set_clock_uncertainty -setup 300.0 [get_clocks rx_clk]
set_clock_uncertainty -hold 8.0 [get_clocks rx_clk]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The delay-line SRAM has a typical view only, so its arcs get 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# MODE
# Shift mode holds the scan enable high.
set_case_analysis 1 [get_ports scan_en]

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
set rx_outside [at_mean_arrival rx_clk]

# RX INTERFACE
set rx_inputs [get_ports {rx_data[*] rx_ctrl[*]}]
set_input_delay {*}$rx_outside -max [expr {0.40 * $rx_period}] $rx_inputs
set_input_delay {*}$rx_outside -min 0.0 $rx_inputs

# CORE INTERFACE
set core_inputs [get_ports {core_rst_n eb_rd_en eb_realign cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$core_outside -max [expr {0.60 * $core_period}] $core_inputs
set_input_delay {*}$core_outside -min 0.0 $core_inputs

set core_outputs [get_ports {eb_ready eb_level_ok eb_cgs eb_event[*] eb_fill[*] smp_* sym_* cfg_ack cfg_rdata[*]}]
set_output_delay {*}$core_outside -max [expr {0.60 * $core_period}] $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs

# SCAN
set rx_scan_in [get_ports {scan_in[0] scan_in[1]}]
set core_scan_in [get_ports {scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set rx_scan_out [get_ports {scan_out[0] scan_out[1]}]
set core_scan_out [get_ports {scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]

# The scan inputs come from the top's scan ports through port buffers alone. Those
# ports count from a register of the top that flat timing finds up to 41 ps ahead of
# this partition's registers at FF, so the scan inputs carry a hold budget of their
# own, which the partition's flow repairs.
set scan_hold_budget 30.0
set_input_delay {*}$rx_outside -max [expr {0.40 * $rx_period}] $rx_scan_in
set_input_delay {*}$rx_outside -min [expr {-$scan_hold_budget}] $rx_scan_in
set_input_delay {*}$core_outside -max [expr {0.60 * $core_period}] $core_scan_in
set_input_delay {*}$core_outside -min [expr {-$scan_hold_budget}] $core_scan_in
set_output_delay {*}$rx_outside -max [expr {0.40 * $rx_period}] $rx_scan_out
set_output_delay {*}$rx_outside -min 0.0 $rx_scan_out
set_output_delay {*}$core_outside -max [expr {0.60 * $core_period}] $core_scan_out
set_output_delay {*}$core_outside -min 0.0 $core_scan_out

# scan_en is held by case analysis in each mode. Its delay times the buffer tree in
# the flow, which leaves it free, and that tree reaches both domains within one core
# period.
set_input_delay {*}$core_outside -max [expr {0.40 * $core_period}] [get_ports scan_en]
set_input_delay {*}$core_outside -min 0.0 [get_ports scan_en]

# RESET
# rx_rst_n is asynchronous and enters its own two-stage synchronizer, so only its
# arrival is bounded, to one functional core period, and it has no hold check. The
# zero input delay only gives the path a launch clock, so that the bound applies.
set crossing_bound 941.0
set_input_delay -clock rx_clk 0.0 [get_ports rx_rst_n]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports rx_rst_n]
set_false_path -hold -from [get_ports rx_rst_n]

# CLOCK CROSSINGS
# rx_clk and core_clk are asynchronous. Every crossing goes through a synchronizer or
# is held stable behind one, and its delay is bounded to one functional core period so
# that the Gray pointers and the buffer words arrive within a destination cycle. Hold
# has no meaning between the two clocks.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks core_clk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_clk]
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk]
