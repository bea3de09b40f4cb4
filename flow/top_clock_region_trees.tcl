# REGION TREES
# Each region's tree hangs on a line of delay cells that starts at its lane's trunk
# end and runs toward the region's root. The root takes the tap that brings the
# ungated registers to the lane's target. A gate's registers come the tree behind the
# gate after its clock pin, 100 to 220 ps at SS, about as long as the region's own
# tree or longer. A chain of delay cells beside the root, above the builder's tree,
# therefore lengthens the ungated registers' path, and the gates hang in local groups,
# each on a buffer of its own, on the net of the chain that brings their registers to
# the same target. Gates that even the root's net brings too late are fed in groups
# from an earlier tap of the line.
source flow/top_clock_tree_balance.tcl

proc line_point {region index} {
  global ends region_roots delay_cell_pitch
  set end_point [lindex $ends [expr {2 * [region_lane_of $region] + 1}]]
  set far [pin_point [[dict get $region_roots $region] findITerm A]]
  set path [list $end_point [list [lindex $far 0] [lindex $end_point 1]] $far]
  if {[path_length $path] < 1.0} {
    set path [list $end_point [list [lindex $end_point 0] [expr {[lindex $end_point 1] + 1.0}]]]
  }
  return [path_point $path [expr {min([path_length $path], $index * $delay_cell_pitch)}]]
}

# The pin of a net nearest to a point
proc nearest_point {net point} {
  set nearest ""
  foreach iterm [$net getITerms] {
    set pin [pin_point $iterm]
    set distance [expr {abs([lindex $pin 0] - [lindex $point 0]) + abs([lindex $pin 1] - [lindex $point 1])}]
    if {$nearest eq "" || $distance < $shortest} {
      set nearest $pin
      set shortest $distance
    }
  }
  return $nearest
}

# Tree buffers left with no loads once their gates have left are taken out.
proc remove_idle_tree_buffers {} {
  set removed 0
  dict for {region root} [region_roots_by_name] {
    set idle 1
    while {$idle} {
      set idle 0
      foreach net [lrange [tree_nets $root] 1 end] {
        if {[llength [load_pins $net]] == 0} {
          set buffer [[$net getFirstOutput] getInst]
          odb::dbNet_destroy $net
          odb::dbInst_destroy $buffer
          incr removed
          set idle 1
          break
        }
      }
    }
  }
  puts "tree buffers: $removed without loads taken out"
}

# ROOT WIRES
# A root further than trunk_spacing from its trunk end gets a repeated wire from there.
dict for {region root} $region_roots {
  set end_point [lindex $ends [expr {2 * [region_lane_of $region] + 1}]]
  set root_point [pin_point [$root findITerm A]]
  set path [list $end_point [list [lindex $root_point 0] [lindex $end_point 1]] $root_point]
  if {[path_length $path] > $trunk_spacing} {
    repeated_wire [$root findITerm A] $path root_wire_$region
  }
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# GATE LAGS
# Each gate's registers after the net that its clock pin is on, while the gates are
# still sinks of the builder's tree
set targets [lane_targets]
set region_lags {}
dict for {region root} $region_roots {
  set nets [tree_nets $root]
  set lags {}
  foreach gate [tree_gates $nets] {
    lappend lags [list $gate [expr {[mean_arrival [registers_below [output_net $gate]]] - [net_arrival [$gate getNet]]}]]
  }
  dict set region_lags $region $lags
  set ungated [mean_arrival [tree_registers $nets]]
  dict set region_ungated $region [expr {$ungated - [net_arrival [lindex $nets 0]]}]
  dict set region_slack $region [expr {[lindex $targets [region_lane_of $region]] - $ungated}]
}

# ROOT DELAYS
# A region gets chain cells enough for its latest gate and its gate buffer, at most
# root_delay_cells, and no more than fit between its target and its ungated
# registers' arrival with the root on the trunk end.
dict for {region root} $region_roots {
  set ungated [dict get $region_ungated $region]
  set lags [lmap entry [dict get $region_lags $region] {lindex $entry 1}]
  set latest [expr {[llength $lags] > 0 ? [tcl::mathfunc::max {*}$lags] : $ungated - $gate_buffer_delay}]
  set slack [dict get $region_slack $region]
  set cells [expr {max(0, min($root_delay_cells, int(floor($slack / $root_delay_cell_delay)),
    int(ceil(($latest + $gate_buffer_delay - $ungated - $balance_tolerance) / $root_delay_cell_delay))))}]
  set root_net [[$root findITerm Y] getNet]
  lassign [pin_point [$root findITerm Y]] x y
  for {set cell 0} {$cell < $cells} {incr cell} {
    set loads {}
    foreach iterm [load_pins $root_net] {
      if {![is_gate [$iterm getInst]]} {
        lappend loads [iterm_name $iterm]
      }
    }
    insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $loads] -location [list $x [expr {$y + $cell * $row_height}]] \
      -buffer_name root_delay_${region}_ -net_name root_delay_${region}_
  }
  puts [format "region %s: ungated registers %.1f ps below the root's net and %.1f ps before the target, latest gate's %.1f, %d root delay cells" \
    $region $ungated $slack $latest $cells]
}

# LINES
# Each line starts two taps longer than the guessed delays ask for, and
# balancing takes out what is not used.
estimate_parasitics -placement
dict for {region root} $region_roots {
  set lane [region_lane_of $region]
  set start [net_arrival [[[lindex $ends [expr {2 * $lane}]] findITerm Y] getNet]]
  set lag [expr {[mean_arrival [tree_registers [tree_nets $root]]] - $start}]
  set taps [expr {max(1, int(ceil(([lindex $targets $lane] - $start - $lag) / $delay_cell_delay)) + 2)}]
  set loads [list [root_head $root]]
  for {set tap $taps} {$tap >= 1} {incr tap -1} {
    set cell [trunk_buffer $delay_cell $loads [line_point $region $tap] line_${region}_${tap}_]
    set loads [list [$cell findITerm A]]
  }
}
estimate_parasitics -placement
balance_branches 0

# GATE GROUPS
# Each gate takes the latest net of its region's chain, or failing that the latest tap
# of its line, that brings its registers no later than the target, with a guessed
# buffer delay in front of it. Gates on one net are grouped by place, and each group
# gets a buffer beside it. Groups on the line get a repeated wire from the tap's pin
# nearest to them.
estimate_parasitics -placement
set buffers 0
set feeds 0
dict for {region root} $region_roots {
  set target [lindex $targets [region_lane_of $region]]
  set chain [chain_nets $root]
  set taps [line_nets $region]
  set chain_arrivals [lmap net $chain {expr {[net_arrival $net] + $gate_buffer_delay}}]
  set tap_arrivals [lmap net $taps {expr {[net_arrival $net] + $branch_buffer_delay}}]
  set on_chain {}
  set on_line {}
  foreach entry [dict get $region_lags $region] {
    lassign $entry gate lag
    set level [latest_in_time $chain_arrivals [expr {$target - $lag}]]
    if {$level >= 0} {
      dict lappend on_chain $level $gate
    } else {
      dict lappend on_line [expr {max(0, [latest_in_time $tap_arrivals [expr {$target - $lag}]])}] $gate
    }
  }
  dict for {level gates} $on_chain {
    set net [lindex $chain $level]
    foreach group [gate_clusters $gates] {
      foreach gate $group {
        move_pin $gate $net
      }
      trunk_buffer $gate_buffer_cell $group [centre_of $group] gate_buffer_${region}_
      incr buffers
    }
  }
  dict for {tap gates} $on_line {
    set net [lindex $taps $tap]
    foreach group [gate_clusters $gates] {
      foreach gate $group {
        move_pin $gate $net
      }
      set centre [centre_of $group]
      set feed [trunk_buffer $branch_buffer_cell $group $centre gate_feed_${region}_${feeds}_]
      set start [nearest_point $net $centre]
      set far [pin_point [$feed findITerm A]]
      repeated_wire [$feed findITerm A] [list $start [list [lindex $far 0] [lindex $start 1]] $far] gate_wire_${region}_$feeds
      incr feeds
    }
  }
}
puts "$buffers gate groups on the region chains, $feeds fed from the lines"
remove_idle_tree_buffers

# CHAIN CELL SIZES
# A chain net that carries gate groups, or whose worst pin slew at SS is over
# chain_slew_aim, gets the trunk's cell at its driver. Placement estimates put these
# nets, which cross their region, up to 20 ps under the global route's.
estimate_parasitics -placement
set resized 0
dict for {region root} $region_roots {
  foreach net [lrange [chain_nets $root] 1 end] {
    set slew [tcl::mathfunc::max {*}[lmap iterm [load_pins $net] {slow_slew [iterm_name $iterm]}]]
    if {$slew > $chain_slew_aim || [llength [heads_on [list $net] "^gate_buffer_"]] > 0} {
      [[$net getFirstOutput] getInst] swapMaster [[ord::get_db] findMaster $trunk_buffer_cell]
      incr resized
    }
  }
}
puts "chain cells: $resized resized"

# CHAIN SPLITS
# A chain net with more than chain_net_groups groups hands the upper half of them to
# a second cell of the same kind beside its driver, on the same input.
set splits 0
dict for {region root} $region_roots {
  foreach net [lrange [chain_nets $root] 1 end] {
    set groups [lmap entry [heads_on [list $net] "^gate_buffer_${region}_"] {lindex $entry 0}]
    if {[llength $groups] <= $chain_net_groups} {
      continue
    }
    set groups [lsort -real -index 1 [lmap head $groups {list $head [lindex [pin_point $head] 1]}]]
    set upper [lmap entry [lrange $groups [expr {[llength $groups] / 2}] end] {lindex $entry 0}]
    set driver [[$net getFirstOutput] getInst]
    lassign [pin_point [$driver findITerm Y]] x y
    set split [trunk_buffer $trunk_buffer_cell $upper [list $x [expr {$y + $row_height}]] root_delay_${region}_]
    move_pin [$split findITerm A] [[$driver findITerm A] getNet]
    incr splits
  }
}
puts "chain nets: $splits split"

# BALANCE
# A group that even the root's net brings late after the first rounds is fed from
# the line instead.
proc feed_late_groups {} {
  global balance_tolerance feeds
  set targets [lane_targets]
  set fed 0
  dict for {region root} [region_roots_by_name] {
    set target [lindex $targets [region_lane_of $region]]
    set root_net [lindex [chain_nets $root] 0]
    set taps [line_nets $region]
    set tap_arrivals [lmap net $taps {net_arrival $net}]
    foreach entry [heads_on [list $root_net] "^gate_buffer_${region}_"] {
      set head [lindex $entry 0]
      set offset [expr {[mean_arrival [registers_below [output_net $head]]] - $target}]
      if {$offset <= $balance_tolerance} {
        continue
      }
      set wanted [expr {[net_arrival $root_net] - $offset - $::branch_buffer_delay + $::gate_buffer_delay}]
      set tap [expr {max(0, [latest_in_time $tap_arrivals $wanted])}]
      set net [lindex $taps $tap]
      set buffer [$head getInst]
      $buffer rename gate_feed_${region}_${feeds}_[$buffer getId]
      move_pin $head $net
      set start [nearest_point $net [pin_point $head]]
      set far [pin_point $head]
      repeated_wire $head [list $start [list [lindex $far 0] [lindex $start 1]] $far] gate_wire_${region}_$feeds
      incr feeds
      incr fed
    }
  }
  puts "$fed late groups fed from the lines"
}

for {set round 1} {$round <= 4} {incr round} {
  estimate_parasitics -placement
  if {$round == 3} {
    feed_late_groups
    estimate_parasitics -placement
  }
  balance_branches [expr {$round == 4}]
}
estimate_parasitics -placement

dict for {region root} [region_roots_by_name] {
  set taps [line_nets $region]
  set chain [chain_nets $root]
  set groups [lmap entry [heads_on $chain "^gate_buffer_${region}_"] {lindex $entry 1}]
  set fed [llength [heads_on $taps "^gate_(feed|wire)_${region}_"]]
  puts [format "region %s: %d line cells, root on tap %d, %d chain cells, gate groups on chain nets {%s}, %d fed from the line" \
    $region [expr {[llength $taps] - 3}] [expr {[lsearch $taps [[root_head $root] getNet]] - 2}] \
    [expr {[llength $chain] - 1}] [lsort -integer $groups] $fed]
}
