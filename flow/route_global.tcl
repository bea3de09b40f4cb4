set timing_corners {SS FF}
set ::clock_tree_built 1
source flow/setup.tcl
source flow/figures.tcl
read_stage 9_cts
set_dont_use $dont_use_cells
set_propagated_clock [all_clocks]

# GLOBAL ROUTE
set_routing_layers -signal $signal_min_layer-$max_layer -clock $clock_min_layer-$max_layer
set_global_routing_layer_adjustment $signal_min_layer-$max_layer $route_adjustment
global_route -congestion_report_file $stage_dir/reports/10_route_global.congestion.rpt
estimate_parasitics -global_routing
report_figures 10_route_global.routed

# REPAIR
# Hold is left to the routed wires. The global-route estimate of the clock nets is
# slow and uneven (the SRAM clock pins read 106 ps of slew here and 31 ps extracted),
# and hold buffers placed by it were found 30 to 150 ps beyond their margin after
# extraction.
global_route -start_incremental

# SETUP BUFFERS WITHOUT A NEED
# Placement repair buffers long paths on estimated wires and ideal clocks. Buffers on
# paths that keep more than setup_recovery_slack on global routes at the slow corner
# are taken out, and the repairs below put back only what the limits then ask for.
if {[info exists setup_recovery_slack]} {
  set spare {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^rebuffer\d+$} [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set slack [get_property [get_pins [$inst getName]/Y] slack_max]
    if {[string is double -strict $slack] && $slack > $setup_recovery_slack} {
      lappend spare [$inst getName]
    }
  }
  puts "[llength $spare] setup buffers on paths with more than $setup_recovery_slack ps taken out"
  if {[llength $spare] > 0} {
    remove_buffers {*}[get_cells $spare]
  }
  estimate_parasitics -global_routing
}
repair_design
repair_timing -setup -setup_margin $setup_margin
detailed_placement
global_route -end_incremental -congestion_report_file $stage_dir/reports/10_route_global.congestion.rpt
check_placement -verbose

# ANTENNAS
# The kit's technology LEF states no antenna rules, so the check must come out empty
# and there is nothing for a repair to do.
set antennas [check_antennas -report_file $stage_dir/reports/10_route_global.antenna.rpt]
if {$antennas > 0} {
  error "$antennas antenna violations after global route"
}

estimate_parasitics -global_routing
report_figures 10_route_global

write_stage 10_route_global
