# SYNTHESIS
set vt_flavors {RVT LVT}

# FLOORPLAN
set core_margin 1.08
set utilization 0.54
set frozen_die {105.786 97.200} ;# um, fixed at the RTL freeze
set sram_master fakeram_256x64
set sram_halo 1.0
# Mirrored about x, so that the clock, enables and address, which the macro has at
# the top of its pin edge, face the rows below the SRAMs.
set sram_orientation MX
set least_channel 4.0
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set signal_min_layer M2
set max_layer M6

# PINS
set east_pin_layer M4
set south_pin_layer M5

# SCAN
set scan_chains {rx_clk {0 1} core_clk {2 3 4 5 6 7}}
set max_chain_length 1000

# POWER GRID
set pin_layer M6
set strap_pitch 5.4
set sram_strap_pitch 2.7

# PLACEMENT
set place_density 0.62

# CLOCK TREE
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R}
set clock_root_buffer BUFx24_ASAP7_75t_R
set clock_wire_layer M5
set clock_max_slew 45
set clock_edge_slew 34 ;# ps at SS on placement estimates, between tree cells
set clock_leaf_slew 40 ;# ps at SS on placement estimates, at the registers
set clock_max_skew 40
set sram_clock_buffer BUFx12_ASAP7_75t_R
set sram_line_buffer BUFx24_ASAP7_75t_R
set sram_lines 2
set gate_buffer_loads 32 ;# registers over which a clock gate drives a buffer beside it
set gate_buffer_cell BUFx8_ASAP7_75t_R
set join_gate_pairs 4 ;# capture gates that one tree net takes, 0 leaves each where the tree put it
set setup_margin 10
set hold_margin 5
# Hold repair takes buffers alone here. With the kit's delay cells the partition's hold
# buffers fell from 485 to 320, but its setup at SS from +50.5 to +35.3 ps, one clock pin
# reached 45.3 ps, and the top built on its views had 102 ps of block skew.
set use_hold_delay_cells 0

# ROUTING
set clock_min_layer M4
# Most setup buffers here split nets of 16 to 32 loads, and taken out from 100 ps of
# slack on, they came back with more cells than went.
set setup_recovery_slack 200 ;# ps at SS on global routes
set route_adjustment 0.25
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}

# ECO
# The top's own clock check allows 109.2 ps from the latest late to the earliest early
# register arrival in the block, of which the trunk and the partition pins take about
# 18 ps. The clock tree check allows 45 ps at a clock pin.
set clock_range 86 ;# ps at SS within the partition
set clock_range_buffer BUFx4_ASAP7_75t_R
set clock_range_rounds 3
set clock_split_slew 44.5 ;# ps at SS at a clock load on extracted wires
