# SYNTHESIS
set vt_flavors {RVT LVT}
set hard_blocks {bfsync_lane}

# FLOORPLAN
set core_margin 1.08
set partition_master bfsync_lane
set sram_master fakeram7_256x256
set port_strip 4.0
set partition_channel 10.0
set partition_gap 2.0
set logic_channel 16.0
set east_gap 2.0
set east_strip 30.0
set ring_height 24.0
set sram_halo 1.0
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set signal_min_layer M2
set max_layer M7

# PINS
set hor_pin_layer M4
set ver_pin_layer M5

# SCAN
set scan_chains {core_clk {32 33 34 35 36 37} ring_clk {38}}
set max_chain_length 1000

# POWER GRID
set partition_pin_layer M6
set strap_pitch 10.8
set sram_strap_pitch 2.7
set mesh_pitch 8.0
set bump_pitch 50.0
set bump_offset 25.0
set bump_pad 16.0

# PLACEMENT
set place_density 0.55

# TIMING IN THE FLOW
# scan_en changes only between shift cycles and each mode holds it, so the stages,
# which leave it free, do not time its paths into the partitions at the core period.
set untimed_inputs {scan_en}

# Registers that capture partition outputs carry a larger hold uncertainty, because
# the views' clock-to-output arcs are late paths. Those beyond the rows of their
# partition share with it only the trunk above the H's ends, and flat hold at FF came
# out 9.6 ps short of its 5 ps floor at 33 ps on the outer partitions' paths there.
set partition_output_hold_uncertainty 33.0 ;# ps, the constraints' 8 ps and 25 ps for the views
set far_output_hold_uncertainty 48.0 ;# ps, 8 ps and 40 ps

# Inputs on an rx clock count from the clock at the block's pin, and the partitions'
# views read their hold at FF up to 18 ps later than flat timing does (scan_in[24] of
# release 1.3: 21.2 ps through the views, 3.3 ps flat). The stages repair these inputs
# with a minimum input delay this far below the constraints' 0.
set rx_input_hold_margin 20.0 ;# ps

# CLOCK TREE
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set clock_root_buffer BUFx12_ASAP7_75t_R
set rx_clock_buffer BUFx12_ASAP7_75t_R
set sram_clock_buffer BUFx12_ASAP7_75t_R
set sram_clock_lead 20.0 ;# ps ahead of the write registers at FF
set sram_lead_spare 8.0 ;# ps over sram_clock_lead that calls for a delay cell
set sram_delay_cell BUFx4_ASAP7_75t_R
set sram_tap_skip {^(spine_delay_|root_delay_|line_)} ;# delay cells that drive an SRAM gate only through a feed
set sram_feed_buffer BUFx12_ASAP7_75t_R
set sram_feed_place 0.5 ;# of the way from the tap's driver to the gate
set sram_feed_first 0.2 ;# of the way, for a second feed in front of a feed moved towards its gate
# A BUFx2 of the spine's chains that drove two feeds half way and its next chain cell
# gave them 63 ps at SS once routed (49.5 ps with the feeds a quarter of the way),
# and a feed beside it left 40.5 ps at a far gate even as a BUFx16f.
set sram_tap_driver_cell BUFx4_ASAP7_75t_R ;# a delay cell that drives a feed
set sram_tap_driver_stronger {BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R} ;# for such a cell while its loads' edges are slow
set sram_tap_slew 40 ;# ps at SS on placement estimates, at an SRAM gate's clock pin
set ring_balance_script flow/top_ring_balance.tcl
set ring_delay_cell BUFx2_ASAP7_75t_R
set ring_delay_cells 10 ;# at most, in front of the ring node's ungated leaves
set ring_trim_cells {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx5_ASAP7_75t_R}
set scan_ends_near_mean 1
set trunk_buffer_cell BUFx16f_ASAP7_75t_L
set trunk_spacing 60.0 ;# um of wire at most between two trunk cells
set partition_pin_buffer BUFx16f_ASAP7_75t_L
set delay_cell BUFx12_ASAP7_75t_R
set gate_output_buffer BUFx12_ASAP7_75t_R
set delay_cell_delay 25.0 ;# ps at SS, a short first guess, so that lines are long enough
set delay_cell_pitch 3.0 ;# um between the cells of a delay line
set branch_buffer_cell BUFx12f_ASAP7_75t_L
set branch_reach 15.0 ;# um, a branch nearer to its tap needs no branch buffer
set branch_delay 30.0 ;# ps at SS, first guess
set gate_driver_cell BUFx12f_ASAP7_75t_L
set gate_cluster_span 30.0 ;# um, widest group of clock gates on one driver
set gate_cluster_size 6 ;# clock gates at most on one driver
set gate_copy_reach 60.0 ;# um from a clock gate to a register that gets a copy of the gate
set gate_copy_span 40.0 ;# um, tallest group of registers on one copy
# The top's registers are centred this far ahead of a partition's latest register, so
# that the top's earliest registers come no sooner than the partitions' earliest. With
# the partition's early banks delayed by its ECO, a lead of 25 ps made the top's own
# registers the earliest, at 112.4 ps of late-to-early spread, and 17 ps gave 102.2 ps.
set top_register_lead 17.0 ;# ps at SS
# Region clocks: lines (a delay line per region at its trunk end and a private wire to
# every branch), spine (one repeated wire per region with delay chains at its taps) or
# region_trees (one tree per region, its gates in local groups on a delay chain above
# the builder's tree)
set clock_distribution spine
set spine_buffer_cell BUFx12f_ASAP7_75t_L ;# until the taps stand
set spine_buffer_cells {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set spine_spacing 50.0 ;# um, under trunk_spacing to leave slew for the taps' stubs
set spine_reach 15.0 ;# um, branches within this of the trunk end need no arm or piece across
set spine_delay_cell BUFx2_ASAP7_75t_R
set spine_delay_delay 24.0 ;# ps at SS, first guess
set spine_delay_pitch 1.0 ;# um between the cells of a chain
set spine_driver_cell BUFx8_ASAP7_75t_R ;# until the SRAM clock buffers stand
set spine_driver_cells {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R}
set spine_driver_slew 34.0 ;# ps at SS on estimated wires, which came out up to 8 ps lower than the routed ones
set root_delay_cells 4 ;# delay cells at most between a root and its builder's tree
set root_delay_cell_delay 38.0 ;# ps at SS, first guess for a chain cell with its gate groups
set gate_buffer_cell BUFx12f_ASAP7_75t_L
set gate_buffer_delay 30.0 ;# ps at SS, first guess for a group's buffer on the chain
set chain_slew_aim 30.0 ;# ps at SS on placement estimates
set chain_net_groups 4 ;# gate groups at most on one net of a chain
set branch_buffer_delay 45.0 ;# ps at SS, first guess for a fed group's buffer and wire
set balance_gain 10.0 ;# ps nearer to its target that a move of a region tree's gate must bring
set clock_balance_script [dict get {lines flow/top_clock_balance.tcl spine flow/top_clock_spine_balance.tcl \
  region_trees flow/top_clock_tree_balance.tcl} $clock_distribution]
# A branch may come this far after its target. On the lines, 15 ps keeps its
# registers ahead of the partitions' latest, which they lead by top_register_lead, and
# leaves fewer branches a whole line step (25 to 40 ps) early, where 5 ps gave 114 ps
# of spread. A spine's chains step by one BUFx2, and 15 ps there made the top's own
# registers the latest (112.5 ps of spread, against 108.9 with 5); the region trees
# were balanced with 5.
set balance_tolerance [expr {$clock_distribution eq "lines" ? 15.0 : 5.0}] ;# ps
set clock_wire_layer M5
set clock_max_slew 45
set clock_max_skew 60
set setup_margin 10
set hold_margin 5
# The own flat check asks for 5 ps of hold at FF, and the sign-off's parasitics read
# the top's closest hold paths about 4 ps below the flow's extraction (2.3 against
# 6.4 ps in the first layout of release 1.5), so the ECO repairs hold under 10 ps.
set eco_hold_floor 10.0 ;# ps on the flow's extraction
# Hold repair may take the kit's delay cells: with buffers alone the pending-write words
# of the window buffer needed about 2,400 of them, or delay cells on their gather
# gates' trees that made those banks the block's latest registers.
set use_hold_delay_cells 1

# ROUTING
set clock_min_layer M4
set setup_recovery_slack 150 ;# ps at SS on global routes
set route_adjustment 0.25
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
