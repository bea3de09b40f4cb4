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

# SRAM CLOCK BUFFERS
# The SRAM clock pin is at the macro's corner beside the logic channel. Each SRAM gets
# a buffer in the channel next to that pin, hung one level above the leaves on the
# ungated branch nearest to it, so that it is clocked with the window buffer's
# registers around it. Without a buffer of its own, the far branch wire gave the pin
# over 300 ps of slew.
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

foreach {pin root} $sram_clocks {
  set sram [$pin getInst]
  lassign [$pin getAvgXY] found pin_x pin_y
  set box [$sram getBBox]
  set side [expr {$pin_x < ([$box xMin] + [$box xMax]) / 2 ? -1 : 1}]
  set buffer_x [expr {$pin_x + $side * round(($sram_halo + 1.0) * $dbu)}]
  set buffer_y [expr {$pin_y - round(2 * $row_height * $dbu)}]

  set best ""
  set best_distance 0
  foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [lsearch -exact $clock_buffers [[[$driver getInst] getMaster] getName]] < 0} {
      continue
    }
    set has_register 0
    foreach load [$net getITerms] {
      if {[string match SDFH* [[[$load getInst] getMaster] getName]]} {
        set has_register 1
        break
      }
    }
    if {!$has_register || ![ungated_branch $net $root]} {
      continue
    }
    lassign [$driver getAvgXY] found x y
    set distance [expr {abs($x - $buffer_x) + abs($y - $buffer_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no ungated leaf of [$root getName] for [$sram getName]"
  }
  set branch [[[[$best getFirstOutput] getInst] findITerm A] getNet]
  $pin connect $branch
  insert_buffer -buffer_cell $sram_clock_buffer -load_pins [get_pins [$sram getName]/clk] \
    -location [list [expr {$buffer_x / double($dbu)}] [expr {$buffer_y / double($dbu)}]] \
    -buffer_name sram_clock -net_name sram_clock
  puts "[$sram getName] clock buffer on [$branch getName]"
}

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
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports $untimed_inputs]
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
