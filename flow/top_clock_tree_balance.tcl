# REGION TREE BALANCE
# Measures and moves for the top's core clock when each region has one tree from a
# tap of its delay line: the root, a chain of delay cells beside it, and the builder's
# tree of the ungated registers below the chain. The region's clock gates hang in
# groups on the nets of the chain. The clock tree stage uses it on estimated wires,
# and detailed routing again on extracted ones. Objects are found by their names:
# region_root_<region>_ for a region's root, root_delay_<region>_ for its chain,
# gate_buffer_<region>_ for the buffer of a group of gates on the chain,
# line_<region>_<tap>_ for its delay line, trunk_end<lane>_ for the H's ends, and
# gate_feed_<region>_ and gate_wire_<region>_ for a group of gates fed from the line.
source flow/top_clock_balance.tcl

proc is_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

proc is_tree_buffer {inst} {
  return [expr {[string match BUF* [[$inst getMaster] getName]] && ![regexp {^(sram_clock|gate_buffer_)} [$inst getName]]}]
}

proc load_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc region_roots_by_name {} {
  set roots {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^region_root_(lane\d+_[a-z]+)_\d+$} [$inst getName] -> region]} {
      dict set roots $region $inst
    }
  }
  return $roots
}

# Nets of a region's tree, from the root's output down through its buffers
proc tree_nets {root} {
  set nets {}
  set level [list [[$root findITerm Y] getNet]]
  while {[llength $level] > 0} {
    set next {}
    foreach net $level {
      lappend nets $net
      foreach iterm [load_pins $net] {
        if {[is_tree_buffer [$iterm getInst]]} {
          lappend next [[[$iterm getInst] findITerm Y] getNet]
        }
      }
    }
    set level $next
  }
  return $nets
}

proc tree_registers {nets} {
  set pins {}
  foreach net $nets {
    foreach iterm [load_pins $net] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "CLK" && ![is_gate $inst]} {
        lappend pins [iterm_name $iterm]
      }
    }
  }
  return $pins
}

proc tree_gates {nets} {
  set pins {}
  foreach net $nets {
    foreach iterm [load_pins $net] {
      if {[is_gate [$iterm getInst]]} {
        lappend pins $iterm
      }
    }
  }
  return $pins
}

# The nets that a region's root and gate feeds may hang on: the two trunk nets into
# the lane's end, the end's own net and the line's taps in order
proc line_nets {region} {
  set block [ord::get_db_block]
  set lane [region_lane_of $region]
  set line {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^trunk_end(\d+)_\d+$} $name -> end_lane] && $end_lane == $lane} {
      set end_net [[$inst findITerm Y] getNet]
    } elseif {[regexp "^line_${region}_(\\d+)_\\d+\$" $name -> tap]} {
      dict set line $tap [[$inst findITerm Y] getNet]
    }
  }
  set end_input [[[$end_net getFirstOutput] getInst] findITerm A]
  set upper_input [[[[$end_input getNet] getFirstOutput] getInst] findITerm A]
  set nets [list [$upper_input getNet] [$end_input getNet] $end_net]
  for {set tap 1} {[dict exists $line $tap]} {incr tap} {
    lappend nets [dict get $line $tap]
  }
  return $nets
}

proc region_lane_of {region} {
  regexp {^lane(\d+)_} $region -> lane
  return $lane
}

proc pin_point {iterm} {
  set dbu [[ord::get_db_block] getDefUnits]
  lassign [$iterm getAvgXY] found x y
  return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# Moves a load pin to another net, letting go of the holds for the move alone
proc move_pin {pin net} {
  set held [list [$pin getInst] [$pin getNet] $net]
  set flags [lmap object $held {$object isDoNotTouch}]
  foreach object $held {
    $object setDoNotTouch 0
  }
  $pin disconnect
  $pin connect $net
  foreach object $held flag $flags {
    $object setDoNotTouch $flag
  }
}

# The pin that hangs a root on its line: its own input, or that of the first cell of
# the repeated wire in front of a root far from the trunk end
proc root_head {root} {
  set pin [$root findITerm A]
  while {1} {
    set inst [[[$pin getNet] getFirstOutput] getInst]
    if {![string match root_wire_* [$inst getName]]} {
      return $pin
    }
    set pin [$inst findITerm A]
  }
}

# The root's net and the nets of the delay chain below it, split ones included
proc chain_nets {root} {
  set nets [list [[$root findITerm Y] getNet]]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [load_pins [lindex $nets $index]] {
      if {[string match root_delay_* [[$iterm getInst] getName]]} {
        lappend nets [[[$iterm getInst] findITerm Y] getNet]
      }
    }
  }
  return $nets
}

# Load pins of the given nets whose instance names match a pattern
proc heads_on {nets pattern} {
  set heads {}
  set index 0
  foreach net $nets {
    foreach iterm [load_pins $net] {
      if {[regexp $pattern [[$iterm getInst] getName]]} {
        lappend heads [list $iterm $index]
      }
    }
    incr index
  }
  return $heads
}

# The latest of the given arrivals that is no later than wanted, give or take
# balance_tolerance, or -1 when even the earliest is later
proc latest_in_time {arrivals wanted} {
  set best -1
  set index 0
  foreach arrival $arrivals {
    if {$arrival <= $wanted + $::balance_tolerance && ($best < 0 || $arrival > [lindex $arrivals $best])} {
      set best $index
    }
    incr index
  }
  return $best
}

# A move must bring registers back from past balance_tolerance, or nearer to the
# target by balance_gain and never past it, because every move changes the loads and
# so the arrivals of its neighbours.
proc worth_moving {offset new_offset} {
  global balance_tolerance balance_gain
  if {$new_offset > $balance_tolerance} {
    return 0
  }
  return [expr {$offset > $balance_tolerance || $new_offset - $offset > $balance_gain}]
}

# Moves the head at index here of the given nets to the net that brings its registers
# nearest to their target. Returns the index that it ends on.
proc balance_head {head here nets arrivals target} {
  global balance_changed
  set offset [expr {[mean_arrival [registers_below [output_net $head]]] - $target}]
  set best [expr {max(0, [latest_in_time $arrivals [expr {[lindex $arrivals $here] - $offset}]])}]
  set new_offset [expr {$offset + [lindex $arrivals $best] - [lindex $arrivals $here]}]
  if {$best == $here || ![worth_moving $offset $new_offset]} {
    lappend ::balance_offsets $offset
    return $here
  }
  move_pin $head [lindex $nets $best]
  dict set balance_changed [[lindex $nets $here] getName] [lindex $nets $here]
  dict set balance_changed [[lindex $nets $best] getName] [lindex $nets $best]
  lappend ::balance_offsets $new_offset
  incr ::balance_moved
  return $best
}

# BALANCE
# Each root moves to the tap of its line that brings its ungated registers nearest to
# its lane's target without passing it by more than balance_tolerance, each group of
# gates to the net of its region's chain that does the same for its registers, and
# each group fed from the line to such a tap. Returns the nets whose loads changed.
proc balance_branches {{trim 1}} {
  global balance_changed balance_offsets balance_moved
  set targets [lane_targets]
  set balance_changed {}
  set balance_offsets {}
  set balance_moved 0
  set count 0
  dict for {region root} [region_roots_by_name] {
    set target [lindex $targets [region_lane_of $region]]
    set taps [line_nets $region]
    set tap_arrivals [lmap net $taps {net_arrival $net}]

    set input [root_head $root]
    set here [lsearch $taps [$input getNet]]
    if {$here < 0} {
      error "root of $region is on no tap of its line"
    }
    set chain [chain_nets $root]
    set offset [expr {[mean_arrival [tree_registers [tree_nets $root]]] - $target}]
    set best [expr {max(0, [latest_in_time $tap_arrivals [expr {[lindex $tap_arrivals $here] - $offset}]])}]
    set new_offset [expr {$offset + [lindex $tap_arrivals $best] - [lindex $tap_arrivals $here]}]
    if {$best != $here && [worth_moving $offset $new_offset]} {
      move_pin $input [lindex $taps $best]
      dict set balance_changed [[lindex $taps $here] getName] [lindex $taps $here]
      dict set balance_changed [[lindex $taps $best] getName] [lindex $taps $best]
      incr balance_moved
      set shift [expr {[lindex $tap_arrivals $best] - [lindex $tap_arrivals $here]}]
      lappend balance_offsets $new_offset
    } else {
      set shift 0.0
      lappend balance_offsets $offset
    }
    incr count

    # The root's move shifts its chain, and the groups on it are measured as if it had
    # been made.
    set arrivals [lmap net $chain {expr {[net_arrival $net] + $shift}}]
    foreach entry [heads_on $chain "^gate_buffer_${region}_"] {
      lassign $entry head index
      balance_head $head $index $chain $arrivals [expr {$target - $shift}]
      incr count
    }
    foreach entry [heads_on $taps "^gate_(feed|wire)_${region}_"] {
      lassign $entry head index
      balance_head $head $index $taps $tap_arrivals $target
      incr count
    }
  }

  # Line cells past the last tap in use are taken out.
  set trimmed 0
  dict for {region root} [expr {$trim ? [region_roots_by_name] : {}}] {
    set nets [line_nets $region]
    while {[llength $nets] > 3 && [[lindex $nets end] getITermCount] == 1} {
      set cell [[[lindex $nets end] getFirstOutput] getInst]
      set input [[$cell findITerm A] getNet]
      set held [$input isDoNotTouch]
      $input setDoNotTouch 0
      $cell setDoNotTouch 0
      [lindex $nets end] setDoNotTouch 0
      dict unset balance_changed [[lindex $nets end] getName]
      odb::dbNet_destroy [lindex $nets end]
      odb::dbInst_destroy $cell
      $input setDoNotTouch $held
      dict set balance_changed [$input getName] $input
      set nets [lrange $nets 0 end-1]
      incr trimmed
    }
  }
  puts [format "clock balance: %d of %d roots and gate groups moved, %d line cells taken out, registers %.1f to %.1f ps from their targets by the net arrivals" \
    $balance_moved $count $trimmed [tcl::mathfunc::min {*}$balance_offsets] [tcl::mathfunc::max {*}$balance_offsets]]
  return [dict values $balance_changed]
}
