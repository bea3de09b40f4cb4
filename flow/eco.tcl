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

# Hold under eco_hold_floor counts as a violation where the level sets one.
proc violations {} {
  global timing_corners
  set floor [expr {[info exists ::eco_hold_floor] ? $::eco_hold_floor : 0.0}]
  set found {}
  foreach corner $timing_corners {
    set scene [sta::find_scene $corner]
    set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
    set hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
    if {$setup < 0} {
      lappend found "$corner setup [format %.1f $setup] ps"
    }
    if {$hold < $floor} {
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

# CLOCK NETWORK
# Early and late arrival at SS of every register's clock pin, as the own clock check
# reads them.
proc register_arrivals {clock corner} {
  set arrivals {}
  set edge_time [[sta::find_clock $clock] time rise]
  foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
    if {[string match fakeram* [get_property [$pin instance] ref_name]]} {
      continue
    }
    set vertex [lindex [$pin vertices] 0]
    set times {}
    foreach side {min max} {
      set paths [$vertex path_iterator rise $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> scene name]
            && $scene eq $corner && $name eq $clock} {
          set time [sta::time_sta_ui [expr {[$path arrival] - $edge_time}]]
          if {$side eq "min"} {
            dict set times min [expr {[dict exists $times min] ? min([dict get $times min], $time) : $time}]
          } else {
            dict set times max [expr {[dict exists $times max] ? max([dict get $times max], $time) : $time}]
          }
        }
      }
      $paths finish
    }
    if {[dict exists $times max]} {
      dict set arrivals [get_full_name $pin] [list [dict get $times min] [dict get $times max]]
    }
  }
  return $arrivals
}

# The clock gate above a register, through buffers and inverters, or "" if none.
proc register_gate {pin_name} {
  set pin [get_pins $pin_name]
  while {1} {
    set driver ""
    foreach other [get_pins -of_objects [get_nets -of_objects $pin]] {
      if {[get_property $other direction] eq "output"} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set cell [get_property [$driver instance] ref_name]
    if {[string match ICG* $cell]} {
      return [get_full_name [$driver instance]]
    }
    if {![string match BUF* $cell] && ![string match INV* $cell] && ![string match HB* $cell]} {
      return ""
    }
    set pin [get_pins [get_full_name [$driver instance]]/A]
  }
}

# Loads of the clock nets that a buffer drives whose slew at SS exceeds the limit, by
# driver.
proc slow_clock_loads {limit} {
  global block
  set slow {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master]} {
      continue
    }
    set input [get_pins [$inst getName]/A]
    if {![sta::is_clock $input]} {
      continue
    }
    foreach load [get_pins -of_objects [get_nets -of_objects [get_pins [$inst getName]/Y]]] {
      if {[get_property $load direction] eq "input" && [get_property $load slew_max] > $limit} {
        dict lappend slow [$inst getName] [get_full_name $load]
      }
    }
  }
  return $slow
}

# ECO ROUND
# Edits and then the resizer's repairs that are listed (design, setup, hold) on the
# routed block. Every cell that
# they leave as it was is locked through legalization, so only new and resized cells
# move, and only the nets on those cells, and those that the edits name, lose their
# wires. The round ends extracted, as stage name.
proc eco_round {name edits repairs} {
  global block route_options stage_dir setup_margin hold_margin
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }

  global_route -start_incremental
  set rerouted [uplevel #0 $edits]
  if {"design" in $repairs} {
    repair_design
  }
  if {"setup" in $repairs} {
    repair_timing -setup -setup_margin $setup_margin
  }
  if {"hold" in $repairs} {
    repair_hold [expr {[info exists ::eco_hold_floor] ? max($hold_margin, $::eco_hold_floor) : $hold_margin}]
  }

  set changed {}
  set locked {}
  foreach inst [$block getInsts] {
    set inst_name [$inst getName]
    if {![dict exists $before $inst_name] || [dict get $before $inst_name] ne [[$inst getMaster] getName]} {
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
  foreach net $rerouted {
    dict set touched [$net getName] $net
  }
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
  puts "eco: $name, [llength $changed] cells new or resized, [dict size $touched] nets to route again"
  global_route -end_incremental

  # The router can stop on a pin that it finds no access to on a net that the round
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

  set antennas [check_antennas -report_file $stage_dir/reports/$name.antenna.rpt]
  if {$antennas > 0} {
    error "$antennas antenna violations after the ECO route"
  }
  check_wiring

  extract_corners $name
  report_figures $name
}

# EXTRACTED TIMING
extract_corners 12_eco.routed
report_figures 12_eco.routed

# SLOW CLOCK LOADS
# A clock net whose far loads see more than clock_split_slew at SS, through the wire's
# resistance, gives those loads to a copy of its driver on the same input net, placed
# at their centre. No level is added, so their arrival moves by a few ps at most.
proc split_clock_nets {split_drivers} {
  global block
  set rerouted {}
  set copies 0
  dict for {driver loads} $split_drivers {
    set inst [$block findInst $driver]
    set input_net [[$inst findITerm A] getNet]
    set output_net [[$inst findITerm Y] getNet]
    set sum_x 0
    set sum_y 0
    foreach load $loads {
      lassign [[$block findInst [file dirname $load]] getLocation] load_x load_y
      incr sum_x $load_x
      incr sum_y $load_y
    }
    set copy [odb::dbInst_create $block [$inst getMaster] clkbuf_split_$copies]
    set new_net [odb::dbNet_create $block clknet_split_$copies]
    $new_net setSigType CLOCK
    if {[$output_net getNonDefaultRule] ne "NULL"} {
      $new_net setNonDefaultRule [$output_net getNonDefaultRule]
    }
    $copy setLocation [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]
    $copy setPlacementStatus PLACED
    [$copy findITerm A] connect $input_net
    [$copy findITerm Y] connect $new_net
    foreach load $loads {
      set iterm [[$block findInst [file dirname $load]] findITerm [file tail $load]]
      $iterm disconnect
      $iterm connect $new_net
    }
    lappend rerouted $output_net
    incr copies
  }
  global_connect
  return $rerouted
}

# A buffer behind a clock gate is sized up one step instead: the kit's only usable gate,
# ICGx1, already drives two such buffers, and a copy on its net made the gate's own
# edge slower than the limit.
proc gate_driven {driver} {
  global block
  set input_net [[[$block findInst $driver] findITerm A] getNet]
  foreach iterm [$input_net getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc upsize_clock_drivers {drivers} {
  global block clock_buffers
  set db [$block getDataBase]
  set rerouted {}
  foreach driver $drivers {
    set inst [$block findInst $driver]
    set master [[$inst getMaster] getName]
    regexp {^(BUFx[0-9a-z]+)_(.*)$} $master -> size flavor
    set sizes [lmap cell $clock_buffers {lindex [split $cell _] 0}]
    set step [lsearch -exact $sizes $size]
    if {$step < 0 || $step == [llength $sizes] - 1} {
      error "eco: clock driver $driver ($master) cannot be sized up"
    }
    set bigger [lindex $sizes [expr {$step + 1}]]_$flavor
    $inst swapMaster [$db findMaster $bigger]
    puts "eco: clock driver $driver behind a clock gate, $master to $bigger"
    lappend rerouted [[$inst findITerm Y] getNet]
  }
  return $rerouted
}

if {[info exists clock_split_slew]} {
  set split_drivers [slow_clock_loads $clock_split_slew]
  set gate_drivers {}
  dict for {driver loads} $split_drivers {
    puts "eco: clock driver $driver, [llength $loads] loads over $clock_split_slew ps: [join $loads]"
    if {[gate_driven $driver]} {
      lappend gate_drivers $driver
      dict unset split_drivers $driver
    }
  }
  if {[llength $gate_drivers] > 0} {
    eco_round 12_eco.upsize [list upsize_clock_drivers $gate_drivers] {}
  }
  if {[dict size $split_drivers] > 0} {
    eco_round 12_eco.split [list split_clock_nets $split_drivers] {}
  }
}

# EARLY BANKS
# The tree builder balances a bank behind a clock gate against the free leaves only
# coarsely, and a bank clocked far ahead of the latest register widens the late-to-early
# spread at the top, where the four partitions' registers meet. A gate whose
# registers' earliest early arrival lies more than clock_range before the latest late
# arrival drives them through a buffer beside it. A free leaf buffer that is that early
# gets a buffer ahead of its input instead, since its own drive serves its registers.
# Hold into the delayed registers is repaired, and the rounds repeat until no bank is
# early or clock_range_rounds have run.
proc register_leaf {pin_name} {
  foreach other [get_pins -of_objects [get_nets -of_objects [get_pins $pin_name]]] {
    if {[get_property $other direction] eq "output"} {
      if {[string match BUF* [get_property [$other instance] ref_name]]} {
        return [get_full_name [$other instance]]
      }
    }
  }
  return ""
}

proc delay_clock_banks {gates leaves} {
  global block clock_range_buffer
  set dbu [$block getDefUnits]
  foreach gate $gates {
    set inst [$block findInst $gate]
    set net [[$inst findITerm GCLK] getNet]
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell $clock_range_buffer -net [$net getName] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name clkbuf_range_ -net_name clknet_range_
  }
  foreach leaf $leaves {
    set inst [$block findInst $leaf]
    set net [[$inst findITerm A] getNet]
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell $clock_range_buffer -net [$net getName] -load_pins [get_pins $leaf/A] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name clkbuf_range_ -net_name clknet_range_
  }
  return {}
}

if {[info exists clock_range]} {
  for {set round 1} {$round <= $clock_range_rounds} {incr round} {
    set arrivals [register_arrivals core_clk SS]
    set latest [tcl::mathfunc::max {*}[lmap times [dict values $arrivals] {lindex $times 1}]]
    set gate_early {}
    set leaf_early {}
    dict for {pin times} $arrivals {
      set early [lindex $times 0]
      set gate [register_gate $pin]
      if {$gate ne ""} {
        if {![dict exists $gate_early $gate] || $early < [dict get $gate_early $gate]} {
          dict set gate_early $gate $early
        }
        continue
      }
      set leaf [register_leaf $pin]
      if {$leaf ne "" && (![dict exists $leaf_early $leaf] || $early < [dict get $leaf_early $leaf])} {
        dict set leaf_early $leaf $early
      }
    }
    set early_gates {}
    dict for {gate early} $gate_early {
      if {$early < $latest - $clock_range} {
        lappend early_gates $gate
        puts [format "eco: round %d, clock gate %s, earliest register %.1f ps, latest in the block %.1f ps" \
          $round $gate $early $latest]
      }
    }
    set early_leaves {}
    dict for {leaf early} $leaf_early {
      if {$early < $latest - $clock_range} {
        lappend early_leaves $leaf
        puts [format "eco: round %d, leaf buffer %s, earliest register %.1f ps, latest in the block %.1f ps" \
          $round $leaf $early $latest]
      }
    }
    if {[llength $early_gates] + [llength $early_leaves] == 0} {
      break
    }
    eco_round 12_eco.range$round [list delay_clock_banks $early_gates $early_leaves] {hold}
  }
}

# REPAIR
set found [violations]
if {[llength $found] == 0} {
  puts "eco: nothing to repair"
} else {
  puts "eco: repairing [join $found {, }]"
  eco_round 12_eco {} {design setup hold}
  set found [violations]
  if {[llength $found] > 0} {
    puts "eco: left after repair: [join $found {, }]"
  }
}

write_stage 12_eco
