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
set sram_clocks {}
foreach sram $srams {
  set pin [$sram findITerm clk]
  lappend sram_clocks $pin [$pin getNet]
  $pin disconnect
}

# TREES
# The partitions' pins are sinks whose own insertion, from their timing views, the
# builder balances against the top's registers.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -max_slew $clock_max_slew -max_skew $clock_max_skew -apply_ndr none

# PARTITION CLOCK PINS
# The builder balances the top's registers against a partition's latest register, but
# most of the partition's registers come 40 to 55 ps before that one, and the pin's
# 16.5 fF of port wire needs a strong driver. Each core_clk pin therefore gets a BUFx4
# for about 25 ps of delay, which centres the partition's registers on the top's, and a
# BUFx16f beside the pin that drives it. Without them the routed block spread over 121
# ps and the partitions' outputs lost their flat hold, and with two BUFx4 the pin's
# slew was 90 ps at SS.
foreach partition $partitions {
  set pin [$partition findITerm core_clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set i 0
  foreach cell $partition_clock_delay_cells {
    insert_buffer -buffer_cell $cell -load_pins [get_pins [$partition getName]/core_clk] \
      -location [list [expr {$pin_x / double($dbu) + 1.0}] [expr {$pin_y / double($dbu) - 1.0 * $i}]] \
      -buffer_name partition_clock_delay -net_name partition_clock_delay
    incr i
  }
}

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
  $pin connect $tap
  insert_buffer -buffer_cell $sram_clock_buffer -load_pins [get_pins [$sram getName]/clk] \
    -location [list [expr {$buffer_x / double($dbu)}] [expr {$buffer_y / double($dbu)}]] \
    -buffer_name sram_clock -net_name sram_clock
  set sram_buffer($sram) [[[$pin getNet] getFirstOutput] getInst]
}

estimate_parasitics -placement
foreach {pin root} $sram_clocks {
  set sram [$pin getInst]
  set input [$sram_buffer($sram) findITerm A]
  set lead [sram_lead $sram $registers($sram)]
  if {$lead < $sram_clock_lead} {
    set parent [[[[$input getNet] getFirstOutput] getInst] findITerm A]
    $input disconnect
    $input connect [$parent getNet]
    estimate_parasitics -placement
    set lead [sram_lead $sram $registers($sram)]
  }
  puts [format "%s clock buffer on %s, %.1f ps ahead of its write registers at FF" \
    [$sram getName] [[$input getNet] getName] $lead]
  if {$lead < $sram_clock_lead} {
    error "[$sram getName] is clocked only [format %.1f $lead] ps ahead of its write registers"
  }
}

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
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_figures 9_cts
report_partition_clocks 9_cts

write_stage 9_cts
