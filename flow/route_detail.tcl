set timing_corners {SS FF}
set ::clock_tree_built 1
source flow/setup.tcl
source flow/figures.tcl
read_stage 10_route_global
set_dont_use $dont_use_cells
set_propagated_clock [all_clocks]

# DETAILED ROUTE
set route_options [list -bottom_routing_layer $signal_min_layer -top_routing_layer $max_layer \
  -output_drc $stage_dir/reports/11_route_detail.drc.rpt]
detailed_route {*}$route_options

# REPAIR ON EXTRACTED WIRES
# Hold is repaired here for the first time since the clock tree stage, on the routed
# wires, because the global-route estimate misjudges the clock nets. The changed nets
# are then routed again.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $stage_dir/11_route_detail.spef
read_spef $stage_dir/11_route_detail.spef
report_figures 11_route_detail.routed

global_route -start_incremental

# CLOCK BALANCE
# A level whose settings name clock_balance_script moves its clock branches again on
# the extracted wires, before hold is repaired; the nets whose loads changed lose
# their wires.
if {[info exists clock_balance_script]} {
  source $clock_balance_script
  foreach net [balance_branches] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
if {[info exists ring_balance_script]} {
  source $ring_balance_script
  foreach net [trim_ring_balance] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
repair_hold $hold_margin
detailed_placement
global_route -end_incremental
detailed_route {*}$route_options

# ANTENNAS
set antennas [check_antennas -report_file $stage_dir/reports/11_route_detail.antenna.rpt]
if {$antennas > 0} {
  error "$antennas antenna violations after detailed route"
}
check_wiring

write_stage 11_route_detail
