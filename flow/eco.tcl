set timing_corners {SS FF}
set ::clock_tree_built 1
source flow/setup.tcl
source flow/figures.tcl
read_stage 11_route_detail
set_dont_use $dont_use_cells
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_min_layer-$max_layer -clock $clock_min_layer-$max_layer

set block [ord::get_db_block]
set route_options [list -bottom_routing_layer $signal_min_layer -top_routing_layer $max_layer \
  -output_drc $stage_dir/reports/12_eco.drc.rpt]

# The kit has one set of extraction rules, so one extraction serves both corners. It
# is read for each corner by name, since one unnamed read left the fast corner's hold
# a few ps off the sign-off figure.
proc extract_corners {name} {
  global platform_dir stage_dir timing_corners
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $stage_dir/$name.spef
  foreach corner $timing_corners {
    read_spef -corner $corner $stage_dir/$name.spef
  }
}

proc violations {} {
  global timing_corners
  set found {}
  foreach corner $timing_corners {
    set scene [sta::find_scene $corner]
    set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
    set hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
    if {$setup < 0} {
      lappend found "$corner setup [format %.1f $setup] ps"
    }
    if {$hold < 0} {
      lappend found "$corner hold [format %.1f $hold] ps"
    }
  }
  foreach {kind count} [list slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count] \
      fanout [sta::max_fanout_violation_count]] {
    if {$count > 0} {
      lappend found "$count $kind"
    }
  }
  return $found
}

# EXTRACTED TIMING
extract_corners 12_eco.routed
report_figures 12_eco.routed
set found [violations]

if {[llength $found] == 0} {
  puts "eco: nothing to repair"
} else {
  puts "eco: repairing [join $found {, }]"

  # REPAIR
  # Every cell that the repair leaves as it was is locked through legalization, so only
  # new and resized cells move, and only the nets on those cells lose their wires.
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }

  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $setup_margin
  repair_hold $hold_margin

  set changed {}
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  set touched {}
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: [llength $changed] cells new or resized, [dict size $touched] nets to route again"
  global_route -end_incremental

  # DETAILED ROUTE
  # The router can stop on a pin that it finds no access to on a net that the repair
  # did not touch (DRT-1231). The route is then run once more with every signal wire
  # taken up, keeping the global routes.
  if {[catch {detailed_route {*}$route_options} message]} {
    if {![string match *DRT-1231* $message]} {
      error $message
    }
    puts "eco: $message"
    foreach net [$block getNets] {
      if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    detailed_route {*}$route_options
  }

  set antennas [check_antennas -report_file $stage_dir/reports/12_eco.antenna.rpt]
  if {$antennas > 0} {
    error "$antennas antenna violations after the ECO route"
  }
  check_wiring

  extract_corners 12_eco
  report_figures 12_eco
  set found [violations]
  if {[llength $found] > 0} {
    puts "eco: left after repair: [join $found {, }]"
  }
}

write_stage 12_eco
