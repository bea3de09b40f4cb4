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
# registers that they talk to, so each SRAM's clock gate leaves the net until the
# register tree stands. The gate's clock input is what later hangs on the tree.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  set pin [$inst findITerm clk]
  set driver [[$pin getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
    error "the clock pin of [$inst getName] is not driven by a clock gate"
  }
  set gate_clock [[$driver getInst] findITerm CLK]
  lappend sram_clocks $pin [$gate_clock getNet]
  set sram_gate($inst) [$driver getInst]
  $gate_clock disconnect
}

# GATE BUFFERS
# A gate whose bank takes more than one leaf cannot drive their inputs within the
# edge, and a buffer put beside it after the tree made those banks 30 ps later than
# the rest. Such a gate therefore drives a buffer beside it from the start, and the
# builder balances the tree below and the buffer with it.
set dbu [$block getDefUnits]
set gate_buffers 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || $inst in [array get sram_gate]} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  if {[$net getITermCount] - 1 <= $gate_buffer_loads} {
    continue
  }
  lassign [$inst getLocation] x y
  insert_buffer -buffer_cell $gate_buffer_cell -net [$net getName] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu) + $row_height}]] \
    -buffer_name clkbuf_gate_ -net_name clknet_gate_
  incr gate_buffers
}
puts "buffers beside clock gates before the tree: $gate_buffers"

# TREES
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -max_slew $clock_max_slew -max_skew $clock_max_skew -apply_ndr none

# PORT BUFFERS
# The builder places each root among its loads, so the port's own driver, which is
# weak in the constraints, would drive the wire to it. Moved beside its port, the root
# drove every first-level net from the core's edge, and those nets reached 70 ps at
# SS once the far loads were shared. Each root therefore stays where the builder put
# it, and a buffer of the root's size beside the port drives the wire to it.
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set clock_roots {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
    continue
  }
  set roots [lmap iterm [$net getITerms] {$iterm getInst}]
  if {[llength $roots] != 1 || ![string match clkbuf_* [[lindex $roots 0] getName]]} {
    continue
  }
  set root [lindex $roots 0]
  lassign [$bterm getFirstPinLocation] found x y
  set width [[$root getMaster] getWidth]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - $width)}]
  set y [expr {max($y - [[$root getMaster] getHeight] / 2, [$core yMin])}]
  insert_buffer -buffer_cell $clock_root_buffer -net [$net getName] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name clock_port_ -net_name clock_port_
  puts "[$bterm getName] drives [$root getName] through a buffer beside the port"
  lappend clock_roots $root
}
detailed_placement

# Worst slew at a net's loads, and its loads
proc worst_sink_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set slew [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slew_max]
    if {[string is double -strict $slew] && $slew > $worst} {
      set worst $slew
    }
  }
  return $worst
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

# SRAM CLOCKS
# The SRAM needs 50 ps of hold at every corner. The mirrored macro has its clock pin
# just above the top row, and a buffer of its own right below it, behind the SRAM's
# clock gate, drives the pin's 25 fF. The write paths run from a register's QN
# through at least an inverter into the pin, so the SRAM needs far less lead than a
# bare clock-to-output would ask for. In release 1.2 each buffer hung on a leaf net
# near it, but the gate costs about 20 ps at FF, which those nets can no longer give:
# hung there, the SRAMs missed hold by up to 15 ps, and hung on the nets above, they
# split those nets and made every register 30 ps later. The gates therefore hang on
# sram_lines lines of their own from the root net, each a buffer half way from the
# root to the middle of its gates, whose one pin each barely slows the root's edge.
# One line along the whole row had a 42 ps edge, and lines beside the gates took the
# root's edge to 40 ps.
proc sram_hold_slack {sram} {
  set worst ""
  foreach iterm [$sram getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getMTerm] getName] eq "clk"} {
      continue
    }
    set slack [get_property [get_pins "[$sram getName]/[[$iterm getMTerm] getName]"] slack_min]
    if {[string is double -strict $slack] && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  return $worst
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

set gate_row {}
foreach {pin root} $sram_clocks {
  set sram [$pin getInst]
  lassign [$pin getAvgXY] found pin_x pin_y
  set buffer_y [expr {round([lindex [$sram getLocation] 1] - 2 * $row_height * $dbu)}]
  insert_buffer -buffer_cell $sram_clock_buffer -load_pins [get_pins [$sram getName]/clk] \
    -location [list [expr {$pin_x / double($dbu)}] [expr {$buffer_y / double($dbu)}]] \
    -buffer_name sram_clock -net_name sram_clock
  # The gate stands a row below its buffer.
  set gate_y [expr {round($buffer_y - $row_height * $dbu)}]
  $sram_gate($sram) setLocation $pin_x $gate_y
  lappend gate_row [list $sram $pin_x $gate_y]
}
# The root behind the port buffer on the net that the gates came from
set root_net ""
foreach root $clock_roots {
  set port_buffer [[[$root findITerm A] getNet] getFirstOutput]
  if {$port_buffer ne "NULL" && [[[$port_buffer getInst] findITerm A] getNet] eq [lindex $sram_clocks 1]} {
    set root_net [[$root findITerm Y] getNet]
  }
}
if {$root_net eq ""} {
  error "no root of the SRAMs' clock found behind its port buffer"
}
set gate_row [lsort -integer -index 1 $gate_row]
lassign [[[$root_net getFirstOutput] getInst] getLocation] root_x root_y
set per_line [expr {int(ceil([llength $gate_row] / double($sram_lines)))}]
for {set line_index 0} {$line_index < $sram_lines} {incr line_index} {
  set members [lrange $gate_row [expr {$line_index * $per_line}] [expr {($line_index + 1) * $per_line - 1}]]
  set xs [lmap member $members {lindex $member 1}]
  set line_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set line_y [expr {round(([lindex $members 0 2] + $root_y) / 2.0)}]
  set line [odb::dbInst_create $block [[ord::get_db] findMaster $sram_line_buffer] sram_clock_line_$line_index]
  # A net named as its driver reads back from the extraction without its wires.
  set line_net [odb::dbNet_create $block sram_clock_line_${line_index}_net]
  $line_net setSigType CLOCK
  [$line findITerm A] connect $root_net
  [$line findITerm Y] connect $line_net
  $line setLocation $line_x $line_y
  $line setPlacementStatus PLACED
  foreach member $members {
    [$sram_gate([lindex $member 0]) findITerm CLK] connect $line_net
  }
  estimate_parasitics -placement
  puts [format "SRAM clock line %d at %.1f %.1f: %d gates, edge %.1f ps" $line_index [expr {$line_x / double($dbu)}] \
    [expr {$line_y / double($dbu)}] [llength $members] [worst_sink_slew $line_net]]
  if {[worst_sink_slew $line_net] > $clock_edge_slew} {
    error "SRAM clock line $line_index misses its edge of $clock_edge_slew ps"
  }
}
foreach {pin root} $sram_clocks {
  puts [format "%s clock gate on its line, hold slack %.1f ps at FF" [[$pin getInst] getName] [sram_hold_slack [$pin getInst]]]
}
puts [format "root net edge %.1f ps" [worst_sink_slew $root_net]]

# CLOCK GATE PAIRS
# A bank loaded straight from the bank of another clock gate (the delay line's upper
# word from next_upper) has one cell between them, so the skew and derates of two
# separate gated branches need hold delay on every bit. Where two gates pair up so,
# the one that feeds most of the other's registers and feeds no other gate's bank, the
# capture gate is moved onto the tree net of its feeding gate, and the two branches
# part only below the gates. Each gate's pin and wire slow its new net for all the
# other loads there, so a gate that feeds many banks (the elastic buffer's write
# frame) keeps them where the tree put them, and a tree net takes at most
# join_gate_pairs joining gates. The builder puts several feeding gates of the delay
# line on one net, where a single join left nine of twelve pairs apart and 370 hold
# buffers on their banks; the edges of the nets that take more gates are mended
# below. Every join also makes the capture bank earlier by the gap between the two
# nets, which widens the skew.
proc clock_gate {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match ICG* $master]} {
      return $cell
    }
    if {![string match BUF* $master]} {
      return ""
    }
    set net [[$cell findITerm A] getNet]
  }
  return ""
}

proc feeding_register {inst} {
  set net [[$inst findITerm D] getNet]
  for {set step 0} {$step < 3 && $net ne "NULL"} {incr step} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set cell [$driver getInst]
    if {[$cell findITerm CLK] ne "NULL"} {
      return $cell
    }
    if {![regexp {^(INV|BUF)} [[$cell getMaster] getName]]} {
      return ""
    }
    set net [[$cell findITerm A] getNet]
  }
  return ""
}

array set gate_registers {}
array set gate_feeds {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set gate [clock_gate $inst]
  if {$gate eq ""} {
    continue
  }
  set gate [$gate getName]
  incr gate_registers($gate)
  set source [feeding_register $inst]
  if {$source eq ""} {
    continue
  }
  set source_gate [clock_gate $source]
  if {$source_gate ne "" && [$source_gate getName] ne $gate} {
    incr gate_feeds([list $gate [$source_gate getName]])
  }
}
set pairs {}
array set fed_gates {}
foreach key [lsort [array names gate_feeds]] {
  lassign $key gate source_gate
  if {2 * $gate_feeds($key) >= $gate_registers($gate)} {
    lappend pairs $gate $source_gate
    incr fed_gates($source_gate)
  }
}
set moved_gates 0
array set joined {}
foreach {gate_name source_name} $pairs {
  if {$join_gate_pairs == 0 || $fed_gates($source_name) > 1} {
    continue
  }
  set gate [$block findInst $gate_name]
  set source_gate [$block findInst $source_name]
  set clock_pin [$gate findITerm CLK]
  set source_net [[$source_gate findITerm CLK] getNet]
  if {[$clock_pin getNet] eq $source_net || ([info exists joined([$source_net getName])]
      && $joined([$source_net getName]) >= $join_gate_pairs)} {
    continue
  }
  incr joined([$source_net getName])
  $clock_pin disconnect
  $clock_pin connect $source_net
  puts "[$gate getName] joins [$source_gate getName] on [$source_net getName]"
  incr moved_gates
}
puts "clock gates moved to their feeding gate's net: $moved_gates"
estimate_parasitics -placement

# CLOCK EDGES
# The builder aims at clock_max_slew at the register pins alone. Between tree cells,
# the nets of the larger branches and those of clock gates with two leaves came out up
# to 52 ps at SS on the sign-off's extraction, and leaves up to 48 ps. These nets are
# held to clock_edge_slew, and the leaves to clock_leaf_slew, at SS on placement
# estimates, which read up to 5 ps under the extracted wires there. A clock gate that
# misses is drawn together with its leaves. A buffer that misses is sized up, and at
# the largest size hands its farthest loads to one copy of itself, on the same input
# net, placed half way to them.

# Clock gates with more than one leaf stand in the middle of their leaves, which move
# half way toward them.
set drawn_gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  set leaves [lmap iterm [load_pins $net] {$iterm getInst}]
  if {[llength $leaves] < 2 || [worst_sink_slew $net] <= $clock_edge_slew} {
    continue
  }
  set sum_x 0
  set sum_y 0
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set gate_x [expr {$sum_x / [llength $leaves]}]
  set gate_y [expr {$sum_y / [llength $leaves]}]
  $inst setLocation $gate_x $gate_y
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    $leaf setLocation [expr {($x + $gate_x) / 2}] [expr {($y + $gate_y) / 2}]
  }
  incr drawn_gates
}
puts "clock gates drawn to their leaves: $drawn_gates"
detailed_placement
estimate_parasitics -placement

# Each tree net with the edge that it is held to: clock_edge_slew between tree cells,
# clock_leaf_slew at the registers.
proc tree_nets {} {
  global block clock_edge_slew clock_leaf_slew
  set nets {}
  foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} {
      continue
    }
    set inner 1
    foreach iterm [load_pins $net] {
      if {![regexp {^(BUF|ICG)} [[[$iterm getInst] getMaster] getName]]} {
        set inner 0
      }
    }
    # A leaf right behind a clock gate keeps the builder's size, since a larger
    # buffer or a copy there slows the gate's own weak output.
    set input_driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
    if {!$inner && $input_driver ne "NULL" && [string match ICG* [[[$input_driver getInst] getMaster] getName]]} {
      continue
    }
    lappend nets [list $net [expr {$inner ? $clock_edge_slew : $clock_leaf_slew}]]
  }
  return $nets
}

proc split_net {driver net limit} {
  global block dbu row_height
  lassign [[$driver findITerm Y] getAvgXY] found driver_x driver_y
  set loads {}
  foreach iterm [load_pins $net] {
    lassign [$iterm getAvgXY] found x y
    lappend loads [list $iterm [expr {abs($x - $driver_x) + abs($y - $driver_y)}]]
  }
  set loads [lsort -real -decreasing -index 1 $loads]
  set copy ""
  set moved 0
  while {[worst_sink_slew $net] > $limit && $moved < [llength $loads] - 1} {
    set iterm [lindex $loads $moved 0]
    if {$copy eq ""} {
      lassign [$driver getLocation] x y
      insert_buffer -buffer_cell [[$driver getMaster] getName] \
        -load_pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu) + $row_height}]] \
        -buffer_name clkbuf_copy -net_name clknet_copy
      set copy [[[$iterm getNet] getFirstOutput] getInst]
      [$copy findITerm A] disconnect
      [$copy findITerm A] connect [[$driver findITerm A] getNet]
    } else {
      $iterm disconnect
      $iterm connect [[$copy findITerm Y] getNet]
    }
    incr moved
    estimate_parasitics -placement
  }
  # The copy stands half way from the driver to its loads, so that it repeats the
  # wire as well as sharing the loads.
  set sum_x 0
  set sum_y 0
  set copy_loads [load_pins [[$copy findITerm Y] getNet]]
  foreach iterm $copy_loads {
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  set x [expr {($driver_x + $sum_x / [llength $copy_loads]) / 2}]
  set y [expr {($driver_y + $sum_y / [llength $copy_loads]) / 2}]
  $copy setLocation $x $y
  puts "[$driver getName]: $moved of [llength $loads] loads moved to [$copy getName] at [format {%.1f %.1f} [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]"
  return $copy
}

array set split {}
# A clock gate whose own net to several tree buffers misses clock_edge_slew drives a
# buffer beside it instead, which the sizing below treats as a tree buffer. The kit's
# only usable gate, ICGx1, cannot be sized up.
set gate_buffers 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  if {[llength [load_pins $net]] < 2 || [worst_sink_slew $net] <= $clock_edge_slew} {
    continue
  }
  lassign [$inst getLocation] x y
  insert_buffer -buffer_cell [lindex $clock_buffers 1] -net [$net getName] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu) + $row_height}]] \
    -buffer_name clkbuf_gate_ -net_name clknet_gate_
  incr gate_buffers
}
puts "buffers beside clock gates: $gate_buffers"
estimate_parasitics -placement

for {set round 0} {$round < 6} {incr round} {
  set changed 0
  foreach entry [tree_nets] {
    lassign $entry net limit
    if {[worst_sink_slew $net] <= $limit} {
      continue
    }
    set driver [[$net getFirstOutput] getInst]
    set step [lsearch -exact $clock_buffers [[$driver getMaster] getName]]
    if {$step >= 0 && $step < [llength $clock_buffers] - 1} {
      replace_cell $driver [lindex $clock_buffers [expr {$step + 1}]]
    } elseif {![info exists split([$driver getName])] && [llength [load_pins $net]] > 1} {
      split_net $driver $net $limit
      set split([$driver getName]) 1
    } else {
      continue
    }
    incr changed
  }
  if {$changed == 0} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}
set missed {}
foreach entry [tree_nets] {
  lassign $entry net limit
  if {[worst_sink_slew $net] > $limit} {
    lappend missed "[$net getName] [format %.1f [worst_sink_slew $net]]"
  }
}
puts "tree nets over their edge on estimates: [llength $missed] $missed"

# SCAN ORDER
set scan_restitch 1
source flow/scan_stitch.tcl

# CLOCK NET RULE
# The kit's width tables allow no double width (M2 and M3 step from 18 to 90 nm, M4
# and M5 from 24 to 120 nm), and the router writes such wire at the least width and
# without the rule's spacing. The rule therefore doubles the spacing alone, which the
# router keeps.
create_ndr -name clock_spacing -spacing *2
assign_ndr -ndr clock_spacing -all_clocks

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
repair_hold $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_figures 9_cts

write_stage 9_cts
