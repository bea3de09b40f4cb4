# RING CLOCK BALANCE
# The builder does not balance the ring node's gated trees against its ungated one,
# whose registers came out 136 ps earlier at SS. The gates therefore take their clock
# from the root buffer's net, and a chain of delay cells (ring_delay_) in front of the
# ungated leaves brings those registers to the gated ones. The last cell of the chain
# is sized for the best match, since one delay cell is about 24 ps. The clock tree
# stage builds the chain on estimated wires, and detailed routing trims it again on
# extracted ones, where the two sides came out up to 12 ps apart.
proc ring_gated {register} {
  set net [[$register findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set cell [$driver getInst]
    if {[string match ICG* [[$cell getMaster] getName]]} {
      return 1
    }
    set net [[$cell findITerm A] getNet]
  }
  return 0
}

proc mean_late {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Gated registers' mean late arrival less the ungated ones'
proc ring_gap {estimate} {
  if {$estimate} {
    estimate_parasitics -placement
  }
  set gated {}
  set ungated {}
  foreach pin [get_pins [all_registers -clock ring_clk -edge_triggered -clock_pins]] {
    set register [[ord::get_db_block] findInst [get_full_name [$pin instance]]]
    if {[ring_gated $register]} {
      lappend gated $pin
    } else {
      lappend ungated $pin
    }
  }
  if {[llength $gated] == 0 || [llength $ungated] == 0} {
    error "ring_clk has [llength $gated] gated and [llength $ungated] ungated registers"
  }
  return [expr {[mean_late $gated] - [mean_late $ungated]}]
}

proc ring_chain {} {
  set chain {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ring_delay_* [$inst getName]]} {
      lappend chain $inst
    }
  }
  # From the root down
  set ordered {}
  foreach inst $chain {
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver eq "NULL" || [$driver getInst] ni $chain} {
      set ordered [list $inst]
    }
  }
  while {[llength $ordered] > 0 && [llength $ordered] < [llength $chain]} {
    set next ""
    foreach iterm [[[[lindex $ordered end] findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getInst] in $chain} {
        set next [$iterm getInst]
      }
    }
    if {$next eq ""} {
      break
    }
    lappend ordered $next
  }
  return $ordered
}

# The last cell takes the size of ring_trim_cells that leaves the smallest gap
proc trim_last_cell {last estimate} {
  global ring_trim_cells
  set db [ord::get_db]
  set best [list [[$last getMaster] getName] [expr {abs([ring_gap $estimate])}]]
  foreach cell $ring_trim_cells {
    $last swapMaster [$db findMaster $cell]
    set trial [expr {abs([ring_gap $estimate])}]
    if {$trial < [lindex $best 1]} {
      set best [list $cell $trial]
    }
  }
  $last swapMaster [$db findMaster [lindex $best 0]]
}

proc build_ring_balance {} {
  global ring_delay_cell ring_delay_cells row_height
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set ring_net [[$block findBTerm ring_clk] getNet]
  set roots {}
  foreach iterm [$ring_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend roots [$iterm getInst]
    }
  }
  if {[llength $roots] != 1} {
    error "ring_clk drives [llength $roots] cells, not one root buffer"
  }
  set root [lindex $roots 0]
  set root_net [[$root findITerm Y] getNet]

  set gates {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || [[$inst findITerm CLK] getNet] eq "NULL"} {
      continue
    }
    if {[lmap clock [get_property [get_pins [$inst getName]/CLK] clocks] {get_name $clock}] eq "ring_clk"} {
      lappend gates $inst
    }
  }
  if {[llength $gates] == 0} {
    error "ring_clk has no clock gates"
  }
  set_propagated_clock [all_clocks]
  foreach gate $gates {
    set clock [$gate findITerm CLK]
    $clock disconnect
    $clock connect $root_net
  }
  set leaves {}
  foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ni $gates} {
      lappend leaves $iterm
    }
  }
  set leaf_pins [get_pins [lmap iterm $leaves {expr {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}}]]
  lassign [$root getLocation] x y

  set gap [ring_gap 1]
  puts [format "ring_clk: gated registers %.1f ps after the ungated ones" $gap]
  set count 0
  while {$gap > 0 && $count < $ring_delay_cells} {
    incr count
    insert_buffer -buffer_cell $ring_delay_cell -load_pins $leaf_pins \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu) + $count * $row_height}]] \
      -buffer_name ring_delay_ -net_name ring_delay_
    set gap [ring_gap 1]
  }
  if {$gap > 0} {
    error [format "ring_clk: %d delay cells leave the gated registers %.1f ps late" $count $gap]
  }
  trim_last_cell [lindex [ring_chain] end] 1
  puts [format "ring_clk: %d delay cells, the last a %s, leave %.1f ps between gated and ungated registers" \
    $count [[[lindex [ring_chain] end] getMaster] getName] [ring_gap 1]]
}

# On extracted wires the last cell is sized again; returns the nets whose pins may
# have moved.
proc trim_ring_balance {} {
  set chain [ring_chain]
  if {[llength $chain] == 0} {
    error "no ring_clk delay chain to trim"
  }
  set last [lindex $chain end]
  set held [$last isDoNotTouch]
  $last setDoNotTouch 0
  set before [ring_gap 0]
  trim_last_cell $last 0
  $last setDoNotTouch $held
  puts [format "ring_clk on extracted wires: %.1f ps between gated and ungated registers, %.1f with the last cell a %s" \
    $before [ring_gap 0] [[$last getMaster] getName]]
  return [list [[$last findITerm A] getNet] [[$last findITerm Y] getNet]]
}
