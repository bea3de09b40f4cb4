set timing_corners {SS FF}
source flow/setup.tcl
source flow/figures.tcl
read_stage 8_place_detail
set_dont_use $dont_use_cells

set block [ord::get_db_block]

# CLOCK WIRES
# The tree's wires are estimated as M5, where the router puts its long trunks, since
# the platform's mean clock resistance is more than twice that of M5.
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_min_layer-$max_layer -clock $clock_min_layer-$max_layer

# SRAM CLOCK PINS
# The tree builder would give the SRAMs a macro tree of their own, clocked far from the
# registers that they talk to, so their clock pins leave the net until the register
# tree stands.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  set pin [$inst findITerm clk]
  lappend sram_clocks $pin [$pin getNet]
  $pin disconnect
}

# TREES
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -max_slew $clock_max_slew -max_skew $clock_max_skew -apply_ndr none

# The SRAM clock pin lies at the top of the macro, over 40 um from the nearest row, so
# each SRAM gets a buffer of its own below its pin channel. That buffer hangs one level
# above the leaves, on the ungated branch nearest to it, so the SRAM is clocked with
# the registers around it.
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

set dbu [$block getDefUnits]
set sram_clock_nets {}
foreach {pin root} $sram_clocks {
  set sram [$pin getInst]
  lassign [$pin getAvgXY] found pin_x pin_y
  set buffer_x $pin_x
  set buffer_y [expr {[lindex [$sram getLocation] 1] - 2 * $row_height * $dbu}]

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
  insert_buffer -buffer_cell $clock_root_buffer -load_pins [get_pins [$sram getName]/clk] \
    -location [list [expr {$buffer_x / double($dbu)}] [expr {$buffer_y / double($dbu)}]] \
    -buffer_name sram_clock -net_name sram_clock
  lappend sram_clock_nets [[$pin getNet] getName]
  puts "[$sram getName] clock buffer on [$branch getName]"
}

# CLOCK NET RULE
# The kit's width tables allow no double width (M2 and M3 step from 18 to 90 nm, M4
# and M5 from 24 to 120 nm), and the router writes such wire at the least width and
# without the rule's spacing. The rule therefore doubles the spacing alone, which the
# router keeps.
create_ndr -name clock_spacing -spacing *2
assign_ndr -ndr clock_spacing -all_clocks

# The SRAM clock nets climb the whole macro height from their buffers, so they get
# the kit's next legal widths, which halve their slew at the pin.
create_ndr -name sram_clock_wide -width $sram_clock_widths -spacing $sram_clock_spacings
foreach net $sram_clock_nets {
  assign_ndr -ndr sram_clock_wide -net $net
}

# CONSTRAINTS AFTER THE TREE
# Port delays are set against the mean clock arrival at the registers, which the SDC
# finds only once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_figures 9_cts.built

# REPAIR
# The scan enable keeps the buffer tree that placement repair gave it, and repair_design
# mends whatever the clock tree's moves broke in it.
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_figures 9_cts

write_stage 9_cts
