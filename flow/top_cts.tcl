set timing_corners {SS FF}
source flow/setup.tcl
source flow/figures.tcl
source flow/top_clock_figures.tcl
read_stage 8_place_detail
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# REGIONS
# The unit regions have placed the logic. Clock and repair buffers join no region, so
# legalization would push every one that lands inside a region out of it, and the
# regions are dropped from here on.
foreach group [$block getGroups] {
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# CLOCK WIRES
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_min_layer-$max_layer -clock $clock_min_layer-$max_layer

set partitions {}
set srams {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $partition_master} {
    lappend partitions $inst
  } elseif {$master eq $sram_master} {
    lappend srams $inst
  }
}

# LANE CLOCKS
# Each rx_clkL runs from its West port through one buffer in the port strip, beside
# its partition's pin, and the partition's own tree takes it from there. The buffer
# and its nets are held, so that the tree builder leaves them as they are.
foreach partition $partitions {
  set pin [$partition findITerm rx_clk]
  set port_net [$pin getNet]
  regexp {(\d+)$} [$partition getName] -> lane
  lassign [$pin getAvgXY] found pin_x pin_y
  insert_buffer -buffer_cell $rx_clock_buffer -net [$port_net getName] \
    -location [list [expr {$core_margin + $port_strip / 2}] [expr {$pin_y / double($dbu)}]] \
    -buffer_name rx_clock_buffer$lane -net_name rx_clock$lane
  set buffer [[[$pin getNet] getFirstOutput] getInst]
  set_dont_touch [list [$buffer getName] [$port_net getName] [[$pin getNet] getName]]
  puts "[$partition getName] rx_clk through [$buffer getName] on [[$pin getNet] getName]"
}

# SRAM CLOCK PINS
# The tree builder would give the SRAMs a macro tree of their own, clocked far from the
# registers that they talk to, so their clock pins leave the net until the register
# tree stands.
# Each SRAM's clock gate is what leaves, and later hangs on the tree.
set sram_clocks {}
set sram_gates {}
foreach sram $srams {
  set pin [$sram findITerm clk]
  set driver [[$pin getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
    error "the clock pin of [$sram getName] is not driven by a clock gate"
  }
  set gate_clock [[$driver getInst] findITerm CLK]
  lappend sram_clocks $pin [$gate_clock getNet]
  set sram_gate($sram) [$driver getInst]
  lappend sram_gates [$driver getInst]
  $gate_clock disconnect
}

# TRUNK
# The core clock's trunk from its port to the partition pins and the region roots is
# built by script, and the tree builder builds the leaf trees below the region roots,
# the gated nets and ring_clk.
source flow/top_clock_trunk.tcl

proc centre_of {iterms} {
  set points [lmap iterm $iterms {pin_point $iterm}]
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  return [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}] \
    [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]]
}

# Pins in groups no taller than gate_copy_span
proc gate_copy_groups {iterms} {
  global gate_copy_span
  set groups {}
  set group {}
  set low ""
  foreach entry [lsort -real -index 1 [lmap iterm $iterms {list $iterm [lindex [pin_point $iterm] 1]}]] {
    lassign $entry iterm y
    if {$low ne "" && $y - $low > $gate_copy_span} {
      lappend groups $group
      set group {}
      set low ""
    }
    if {$low eq ""} {
      set low $y
    }
    lappend group $iterm
  }
  lappend groups $group
  return $groups
}

# Clock gates in groups of at most gate_cluster_size, no taller than gate_cluster_span
proc gate_clusters {gates} {
  global gate_cluster_span gate_cluster_size
  set clusters {}
  set cluster {}
  set low ""
  foreach entry [lsort -real -index 1 [lmap gate $gates {list $gate [lindex [pin_point $gate] 1]}]] {
    lassign $entry pin y
    if {$low ne "" && ($y - $low > $gate_cluster_span || [llength $cluster] >= $gate_cluster_size)} {
      lappend clusters $cluster
      set cluster {}
      set low ""
    }
    if {$low eq ""} {
      set low $y
    }
    lappend cluster $pin
  }
  if {[llength $cluster] > 0} {
    lappend clusters $cluster
  }
  return $clusters
}

# GATE COPIES
# A gate whose registers lie far from it gets a copy beside each far group, on the
# same enable and test enable and its own lane's trunk end, since the one tree behind a gate whose few far
# registers lay 250 um away came out over 100 ps later than its region's other gates.
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && $inst ni $sram_gates} {
    lappend gates $inst
  }
}
set copies 0
foreach gate $gates {
  lassign [$gate getLocation] gate_x gate_y
  set far {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {(abs($x - $gate_x) + abs($y - $gate_y)) / double($dbu) > $gate_copy_reach} {
      lappend far $iterm
    }
  }
  if {[llength $far] == 0} {
    continue
  }
  set loads 0
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  # A gate whose registers all lie far away moves to its first group itself, since a
  # gate left with no registers would have no tree to balance.
  set groups [gate_copy_groups $far]
  if {[llength $far] == $loads} {
    lassign [centre_of [lindex $groups 0]] x y
    $gate setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    set groups [lrange $groups 1 end]
    puts "[$gate getName] moved to its registers"
  }
  foreach group $groups {
    set copy [odb::dbInst_create $block [$gate getMaster] gate_copy_$copies]
    lassign [centre_of $group] x y
    $copy setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $copy setPlacementStatus PLACED
    foreach pin {ENA SE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    # The copy takes its clock from the trunk end of the lane where it stands.
    set lane [region_lane_of [region_of [$copy findITerm CLK]]]
    [$copy findITerm CLK] connect [[[lindex $ends [expr {2 * $lane}]] findITerm Y] getNet]
    set net [odb::dbNet_create $block gate_copy_${copies}_gclk]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $net
    }
    incr copies
  }
}
global_connect
puts "$copies gate copies for far registers"

# GATES ON THE REGION TREES
# With one tree per region the gates, copies included, join their region's root net
# as sinks of the builder's tree, and are balanced against the ungated registers once
# the tree stands.
if {$clock_distribution eq "region_trees"} {
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || $inst in $sram_gates} {
      continue
    }
    set clock [$inst findITerm CLK]
    set region [region_of $clock]
    if {![dict exists $region_roots $region]} {
      error "clock gate [$inst getName] lies in $region, which has no ungated registers and so no root"
    }
    $clock disconnect
    $clock connect [[[dict get $region_roots $region] findITerm Y] getNet]
  }
}

# LEAF TREES
# The gated nets come first, so that each region's tree is balanced against the trees
# behind its gates.
# The kit's only usable gate, ICGx1, gave the input of the tree's first buffer up to
# 77 ps of slew over 15 to 35 um of wire, so each gate drives a buffer beside it.
set leaf_nets {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && $inst ni $sram_gates} {
    lassign [$inst getLocation] x y
    set net [[$inst findITerm GCLK] getNet]
    insert_buffer -buffer_cell $gate_output_buffer -net [$net getName] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name gate_output_ -net_name gate_output_
    set buffer [[[[$inst findITerm GCLK] getNet] get1stSignalInput] getInst]
    lappend leaf_nets [[[$buffer findITerm Y] getNet] getName]
  }
}
dict for {region root} $region_roots {
  lappend leaf_nets [[[$root findITerm Y] getNet] getName]
}
lappend leaf_nets [[[$block findBTerm ring_clk] getNet] getName]
clock_tree_synthesis -clk_nets $leaf_nets -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -max_slew $clock_max_slew -max_skew $clock_max_skew -apply_ndr none -distance_between_buffers $trunk_spacing

# RING CLOCK BALANCE
source $ring_balance_script
build_ring_balance

# The gates, copies included, by region again
set region_gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || $inst in $sram_gates} {
    continue
  }
  set clock [$inst findITerm CLK]
  set driver [[$clock getNet] getFirstOutput]
  if {$driver ne "NULL" && [string match trunk_end* [[$driver getInst] getName]]} {
    set region [region_of $clock]
    set lane [region_lane_of $region]
    # A gate takes its clock from the trunk end of the lane whose region it stands in,
    # which its line starts from.
    set end_net [[[lindex $ends [expr {2 * $lane}]] findITerm Y] getNet]
    if {[$clock getNet] ne $end_net} {
      $clock disconnect
      $clock connect $end_net
    }
    dict lappend region_gates $region $clock
    dict set region_lane $region $lane
  }
}

# REGION CLOCKS
# The top's regions hang on their lane's trunk end through delay lines and private
# branch wires (lines), through one shared spine per region with short delay chains
# at its taps (spine), or through one tree per region with its gates in local groups
# on a delay chain above the builder's tree (region_trees).
source flow/top_clock_$clock_distribution.tcl

# SRAM CLOCK BUFFERS
# Each SRAM is clocked at least sram_clock_lead ahead of the registers that write it, at
# the fast corner, so that its 50 ps hold is met by their clock-to-output without delay
# cells on the 256 data pins. The SRAM hangs on the ungated net that feeds the clock gate
# of its write registers, so it skips the gate and the buffers behind it, and on the
# net above that where this is not early enough. The clock pin is at the macro's corner
# beside the logic channel, and a buffer of its own stands in the channel next to it,
# because the branch wire alone gave the pin over 300 ps of slew.
proc ungated_branch {net root} {
  while {$net ne $root} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
  }
  return 1
}

proc fast_arrival {pin_name} {
  with_output_to_variable text {report_arrival -scene FF -digits 2 [get_pins $pin_name]}
  if {![regexp {\^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
    error "no fast-corner clock arrival at $pin_name"
  }
  return $early
}

proc write_registers {sram} {
  set registers {}
  foreach iterm [$sram getITerms] {
    if {![string match wd_in* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    for {set step 0} {$step < 4} {incr step} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set inst [$driver getInst]
      if {[$inst findITerm CLK] ne "NULL"} {
        lappend registers [$inst getName]
        break
      }
      set inputs {}
      foreach term [$inst getITerms] {
        if {[$term isInputSignal]} {
          lappend inputs $term
        }
      }
      if {[llength $inputs] != 1} {
        break
      }
      set net [[lindex $inputs 0] getNet]
    }
  }
  return [lsort -unique $registers]
}

proc gate_input_net {register} {
  set net [[[[ord::get_db_block] findInst $register] findITerm CLK] getNet]
  for {set step 0} {$step < 8} {incr step} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [[$inst findITerm CLK] getNet]
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# The gate hangs on a net straight, or, on the output of one of the distribution's
# delay cells, whose weak drive gave the gate's clock pin up to 150 ps of slew,
# through a feed buffer half way to the gate, and the cell is sized up to drive it. A
# feed is also forced where the net's driver, sized, still leaves the gate's clock pin
# too slow.
proc hang_sram_gate {sram net {feed 0}} {
  global sram_gate sram_feed sram_tap_skip sram_feed_buffer sram_feed_place sram_tap_driver_cell dbu row_height
  set clock [$sram_gate($sram) findITerm CLK]
  if {[info exists sram_feed($sram)]} {
    set feed_net [[$sram_feed($sram) findITerm Y] getNet]
    [$sram_feed($sram) findITerm A] disconnect
    $clock disconnect
    odb::dbInst_destroy $sram_feed($sram)
    odb::dbNet_destroy $feed_net
    unset sram_feed($sram)
  }
  if {[$clock getNet] ne "NULL"} {
    $clock disconnect
  }
  $clock connect $net
  set driver [[$net getFirstOutput] getInst]
  if {$feed || [regexp $sram_tap_skip [$driver getName]]} {
    if {[regexp $sram_tap_skip [$driver getName]]} {
      $driver swapMaster [[ord::get_db] findMaster $sram_tap_driver_cell]
    }
    lassign [$driver getLocation] x y
    lassign [$sram_gate($sram) getLocation] gate_x gate_y
    set x [expr {round($x + ($gate_x - $x) * $sram_feed_place)}]
    set y [expr {round($y + ($gate_y - $y) * $sram_feed_place)}]
    insert_buffer -buffer_cell $sram_feed_buffer -load_pins [get_pins [$sram_gate($sram) getName]/CLK] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name sram_clock_feed -net_name sram_clock_feed
    set sram_feed($sram) [[[$clock getNet] getFirstOutput] getInst]
  }
}

# The net that the gate hangs on, through its feed or straight
proc sram_tap {sram} {
  global sram_gate sram_feed
  if {[info exists sram_feed($sram)]} {
    return [[$sram_feed($sram) findITerm A] getNet]
  }
  return [[$sram_gate($sram) findITerm CLK] getNet]
}

proc sram_lead {sram registers} {
  set write [tcl::mathfunc::min {*}[lmap name $registers {fast_arrival $name/CLK}]]
  return [expr {$write - [fast_arrival [$sram getName]/clk]}]
}

set_propagated_clock [all_clocks]
foreach {pin root} $sram_clocks {
  set sram [$pin getInst]
  set registers($sram) [write_registers $sram]
  if {[llength $registers($sram)] == 0} {
    error "no write registers found for [$sram getName]"
  }
  set tap [gate_input_net [lindex $registers($sram) 0]]
  if {$tap eq "" || ![ungated_branch $tap $root]} {
    error "no ungated clock net into the write registers' gate of [$sram getName]"
  }

  lassign [$pin getAvgXY] found pin_x pin_y
  set box [$sram getBBox]
  set side [expr {$pin_x < ([$box xMin] + [$box xMax]) / 2 ? -1 : 1}]
  set buffer_x [expr {$pin_x + $side * round(($sram_halo + 1.0) * $dbu)}]
  set buffer_y [expr {$pin_y - round(2 * $row_height * $dbu)}]
  insert_buffer -buffer_cell $sram_clock_buffer -load_pins [get_pins [$sram getName]/clk] \
    -location [list [expr {$buffer_x / double($dbu)}] [expr {$buffer_y / double($dbu)}]] \
    -buffer_name sram_clock -net_name sram_clock
  set sram_buffer($sram) [[[$pin getNet] getFirstOutput] getInst]
  # The gate stands a row below its buffer.
  $sram_gate($sram) setLocation $buffer_x [expr {$buffer_y - round($row_height * $dbu)}]
  hang_sram_gate $sram $tap
}

proc remove_sram_delay {sram} {
  global sram_buffer
  set load [$sram_buffer($sram) findITerm A]
  set delay_inst [[[$load getNet] getFirstOutput] getInst]
  if {![string match sram_clock_delay_* [$delay_inst getName]]} {
    return 0
  }
  set upstream [[$delay_inst findITerm A] getNet]
  set downstream [[$delay_inst findITerm Y] getNet]
  $load disconnect
  $load connect $upstream
  odb::dbInst_destroy $delay_inst
  odb::dbNet_destroy $downstream
  return 1
}

# A lead well over the wanted one costs hold buffers on the 256 read data pins, so
# delay cells go in front of the SRAM's buffer, behind its gate, while the lead stays
# above it.
proc add_sram_delays {sram lead} {
  global sram_buffer sram_delay_cell sram_clock_lead sram_lead_spare registers dbu row_height
  set delays 0
  while {$lead > $sram_clock_lead + $sram_lead_spare} {
    lassign [$sram_buffer($sram) getLocation] x y
    insert_buffer -buffer_cell $sram_delay_cell -load_pins [get_pins [$sram_buffer($sram) getName]/A] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu) - $row_height}]] \
      -buffer_name sram_clock_delay_ -net_name sram_clock_delay_
    estimate_parasitics -placement
    set shorter [sram_lead $sram $registers($sram)]
    if {$shorter < $sram_clock_lead} {
      remove_sram_delay $sram
      estimate_parasitics -placement
      break
    }
    set lead $shorter
    incr delays
  }
  return [list $delays $lead]
}

estimate_parasitics -placement
foreach {pin root} $sram_clocks {
  set sram [$pin getInst]
  set lead [sram_lead $sram $registers($sram)]
  for {set step 0} {$lead < $sram_clock_lead && $step < 4} {incr step} {
    set parent [[[[sram_tap $sram] getFirstOutput] getInst] findITerm A]
    if {[[$parent getNet] isDoNotTouch]} {
      break
    }
    hang_sram_gate $sram [$parent getNet]
    estimate_parasitics -placement
    set lead [sram_lead $sram $registers($sram)]
  }
  if {$lead < $sram_clock_lead} {
    error "[$sram getName] is clocked only [format %.1f $lead] ps ahead of its write registers"
  }

  # A lead well over the wanted one costs hold buffers on the 256 read data pins, so
  # delay cells go in front of the SRAM's buffer, behind its gate, while the lead stays
  # above it.
  lassign [add_sram_delays $sram $lead] delays lead
  puts [format "%s clock gate on %s%s behind %d delay cells, %.1f ps ahead of its write registers at FF" \
    [$sram getName] [[sram_tap $sram] getName] [expr {[info exists sram_feed($sram)] ? " through a feed" : ""}] \
    $delays $lead]
}

# A group or feed buffer of the region trees that also drives SRAM clock gates gets the
# trunk's cell, because their wires to the macro corners load it past the slew limit.
if {$clock_distribution eq "region_trees"} {
  foreach inst [$block getInsts] {
    if {![regexp {^gate_(buffer|feed)_} [$inst getName]]} {
      continue
    }
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm getInst] in $sram_gates} {
        $inst swapMaster [[ord::get_db] findMaster $trunk_buffer_cell]
        break
      }
    }
  }
  estimate_parasitics -placement
}

if {$clock_distribution eq "spine"} {
  size_spine_cells spine_lane* $spine_buffer_cells
  size_spine_cells spine_driver_* $spine_driver_cells
}

# Once the drivers are sized, every SRAM gate's clock pin keeps its edge. A gate that
# is still too slow takes a feed, and delay cells in front of its SRAM's buffer give
# back the feed's delay while the lead is short. Where none is left, the gate moves up
# the tree, as for a short lead above, and takes delay cells again.
estimate_parasitics -placement
foreach {pin root} $sram_clocks {
  set sram [$pin getInst]
  set gate $sram_gate($sram)
  if {[info exists sram_feed($sram)]
      || [get_property [get_pins [$gate getName]/CLK] slew_max] <= $sram_tap_slew} {
    continue
  }
  hang_sram_gate $sram [sram_tap $sram] 1
  estimate_parasitics -placement
  set removed 0
  while {[sram_lead $sram $registers($sram)] < $sram_clock_lead && [remove_sram_delay $sram]} {
    estimate_parasitics -placement
    incr removed
  }
  set lead [sram_lead $sram $registers($sram)]
  for {set step 0} {$lead < $sram_clock_lead && $step < 3} {incr step} {
    set parent [[[[sram_tap $sram] getFirstOutput] getInst] findITerm A]
    if {[[$parent getNet] isDoNotTouch]} {
      break
    }
    hang_sram_gate $sram [$parent getNet] 1
    estimate_parasitics -placement
    set lead [sram_lead $sram $registers($sram)]
  }
  lassign [add_sram_delays $sram $lead] delays lead
  puts [format "%s clock gate on %s through a forced feed, %d delay cells removed and %d added, %.1f ps ahead of its write registers at FF" \
    [$sram getName] [[sram_tap $sram] getName] $removed $delays $lead]
  if {$lead < $sram_clock_lead} {
    error "[$sram getName] is clocked only [format %.1f $lead] ps ahead of its write registers after its feed"
  }
}

# A feed whose gate still sees a slow edge moves towards the gate, which shortens the
# wire that it drives. A delay cell that drives feeds and the next spine cell gets a
# stronger cell while one of their inputs is still slow.
proc input_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set worst [expr {max($worst, [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max])}]
    }
  }
  return $worst
}

foreach {pin root} $sram_clocks {
  set sram [$pin getInst]
  if {![info exists sram_feed($sram)]} {
    continue
  }
  set lead_before [sram_lead $sram $registers($sram)]
  set clock [get_pins [$sram_gate($sram) getName]/CLK]
  set driver [[[sram_tap $sram] getFirstOutput] getInst]
  lassign [$driver getLocation] x y
  lassign [$sram_gate($sram) getLocation] gate_x gate_y
  foreach place {0.6 0.7 0.8 0.9} {
    if {[get_property $clock slew_max] <= $sram_tap_slew} {
      break
    }
    $sram_feed($sram) setLocation [expr {round($x + ($gate_x - $x) * $place)}] [expr {round($y + ($gate_y - $y) * $place)}]
    estimate_parasitics -placement
    puts [format "%s feed moved to %.1f of the way to its gate, %.1f ps at the gate" [$sram getName] $place [get_property $clock slew_max]]
  }
  # A feed moved towards its gate can leave its own input at the end of a long branch.
  # It is then driven by a second feed near the net's driver.
  set input [get_pins [$sram_feed($sram) getName]/A]
  if {[get_property $input slew_max] > $sram_tap_slew && ![regexp $sram_tap_skip [$driver getName]]} {
    insert_buffer -buffer_cell $sram_feed_buffer -load_pins $input \
      -location [list [expr {($x + ($gate_x - $x) * $sram_feed_first) / double($dbu)}] [expr {($y + ($gate_y - $y) * $sram_feed_first) / double($dbu)}]] \
      -buffer_name sram_clock_feed -net_name sram_clock_feed
    estimate_parasitics -placement
    set first [[[[$sram_feed($sram) findITerm A] getNet] getFirstOutput] getInst]
    puts [format "%s feed driven by a second feed at %.1f of the way, %.1f ps at its input, %.1f ps at the first feed's input" \
      [$sram getName] $sram_feed_first [get_property $input slew_max] [get_property [get_pins [$first getName]/A] slew_max]]
  }
  if {[regexp $sram_tap_skip [$driver getName]]} {
    foreach cell $sram_tap_driver_stronger {
      if {[input_slew [sram_tap $sram]] <= $sram_tap_slew} {
        break
      }
      $driver swapMaster [[ord::get_db] findMaster $cell]
      estimate_parasitics -placement
      puts [format "%s feed driver %s is a %s, %.1f ps at its loads" [$sram getName] [$driver getName] $cell [input_slew [sram_tap $sram]]]
    }
  }
  while {[sram_lead $sram $registers($sram)] < $sram_clock_lead && [remove_sram_delay $sram]} {
    estimate_parasitics -placement
    puts [format "%s one delay cell taken out, %.1f ps ahead of its write registers at FF" [$sram getName] [sram_lead $sram $registers($sram)]]
  }
  set lead [sram_lead $sram $registers($sram)]
  if {$lead < $sram_clock_lead && $lead < $lead_before} {
    error "[$sram getName] is clocked only [format %.1f $lead] ps ahead of its write registers after its feed was mended"
  }
}

foreach gate $sram_gates {
  set slew [get_property [get_pins [$gate getName]/CLK] slew_max]
  if {$slew > $sram_tap_slew} {
    set net [[$gate findITerm CLK] getNet]
    set driver [[$net getFirstOutput] getInst]
    error "[$gate getName] sees [format %.1f $slew] ps at its clock pin, on [$net getName] from\
      [$driver getName] ([[$driver getMaster] getName], [llength [$net getITerms]] pins)"
  }
}

# The trunk, its delay cells and the gate drivers keep their sizes and places through
# every repair.
set trunk_cells {}
set trunk_nets {}
foreach inst [$block getInsts] {
  if {[regexp {^(trunk_|partition_clock|partition_wire|line_|branch_|spine_|gate_feed_|gate_wire_|gate_buffer_|root_delay_|root_wire_|ring_delay_)} [$inst getName]]} {
    lappend trunk_cells [$inst getName]
    lappend trunk_nets [[[$inst findITerm Y] getNet] getName]
  }
}
set_dont_touch [concat [get_cells $trunk_cells] [get_nets $trunk_nets]]

# SCAN ORDER
# The top's own chains are stitched again now that the tree stands, in the order of
# its leaves.
set scan_restitch 1
source flow/scan_stitch.tcl

# CLOCK NET RULE
# The kit's width tables allow no double width (M4 and M5 step from 24 to 120 nm, M6
# and M7 from 32 to 160 nm), and the router writes such wire at the least width, so
# the rule doubles the spacing alone.
create_ndr -name clock_spacing -spacing *2
assign_ndr -ndr clock_spacing -all_clocks

# CONSTRAINTS AFTER THE TREE
# Port delays are set against the mean clock arrival at the registers, which the SDC
# finds only once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
flow_exceptions
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_figures 9_cts.built
report_partition_clocks 9_cts.built

# REPAIR
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_figures 9_cts
report_partition_clocks 9_cts

write_stage 9_cts
