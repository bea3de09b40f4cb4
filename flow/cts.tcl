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

# ROOTS AT THE PORTS
# The builder places each root among its loads, so the port's own driver, which is
# weak in the constraints, would drive the wire to it. Each root is moved beside its
# port instead, where that wire is a few microns, and drives the trunk itself.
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
  $root setLocation $x [expr {max($y - [[$root getMaster] getHeight] / 2, [$core yMin])}]
  puts "[$root getName] moved beside port [$bterm getName]"
  lappend clock_roots $root
}
detailed_placement

# SRAM CLOCKS
# The SRAM needs 50 ps of hold at every corner. Its clock pin lies at the top of the
# macro, over 40 um from the nearest row, so it gets a buffer of its own below its pin
# channel, and the buffer and its climb take about 40 ps at FF. The write paths run
# from a register's QN through at least an inverter into the pin, so the SRAM needs
# far less lead than a bare clock-to-output would ask for. Hung on the port and root
# nets, these buffers stretched both along the SRAM row and made every register about
# 50 ps later. Each buffer therefore hangs on the latest ungated tree net near it at
# which the SRAM's inputs still meet hold at FF by hold_margin, without delay cells,
# on placement estimates. Nets that drive registers are left out, because their edges
# are close to the limit already, and so are the root nets.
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

proc drives_registers {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc net_distance {net x y} {
  set best ""
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
    }
  }
  return $best
}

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

proc fast_arrival {pin} {
  return [get_property [get_pins $pin] arrival_min_rise]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

set clock_root [lindex $sram_clocks 1]
set taps {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} {
    continue
  }
  if {![ungated_branch $net $clock_root] || [drives_registers $net] || [$driver getInst] in $clock_roots} {
    continue
  }
  lappend taps [list $net [fast_arrival [[$driver getInst] getName]/Y]]
}
set taps [lsort -real -decreasing -index 1 $taps]

# Each buffer tries the taps within sram_tap_reach of it, latest first, and keeps the
# first at which the SRAM meets hold, or else the one where it misses by least; the
# repairs then delay the few inputs that still miss. A tap farther away would stretch
# a net that clocks many registers.
set sram_clock_nets {}
foreach {pin root} $sram_clocks {
  set sram [$pin getInst]
  lassign [$pin getAvgXY] found pin_x pin_y
  set buffer_y [expr {[lindex [$sram getLocation] 1] - 2 * $row_height * $dbu}]
  set near {}
  foreach tap $taps {
    if {[net_distance [lindex $tap 0] $pin_x $buffer_y] <= $sram_tap_reach * $dbu} {
      lappend near [lindex $tap 0]
    }
  }
  if {[llength $near] == 0} {
    error "no tree net within $sram_tap_reach um of the clock buffer of [$sram getName]"
  }
  $pin connect [lindex $near 0]
  insert_buffer -buffer_cell $sram_clock_buffer -load_pins [get_pins [$sram getName]/clk] \
    -location [list [expr {$pin_x / double($dbu)}] [expr {$buffer_y / double($dbu)}]] \
    -buffer_name sram_clock -net_name sram_clock
  set input [[[[$pin getNet] getFirstOutput] getInst] findITerm A]
  lappend sram_clock_nets [[$pin getNet] getName]

  set best ""
  foreach tap $near {
    if {[$input getNet] ne $tap} {
      $input disconnect
      $input connect $tap
    }
    estimate_parasitics -placement
    set slack [sram_hold_slack $sram]
    if {$best eq "" || $slack > [lindex $best 1]} {
      set best [list $tap $slack]
    }
    if {$slack >= $hold_margin} {
      break
    }
  }
  lassign $best tap slack
  if {[$input getNet] ne $tap} {
    $input disconnect
    $input connect $tap
  }
  puts [format "%s clock buffer on %s, hold slack %.1f ps at FF" [$sram getName] [$tap getName] $slack]
}
estimate_parasitics -placement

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
# the root net that now starts at the port, the nets of the larger branches and those
# of clock gates with two leaves came out up to 52 ps at SS on the sign-off's
# extraction. These nets are held to clock_edge_slew at SS on placement estimates,
# which read up to 5 ps under the extracted wires there; the leaves keep the builder's
# aim, which they met once extracted. A clock gate that misses is drawn together with
# its leaves. A buffer that misses is sized up, and at the largest size hands its
# farthest loads to one copy of itself beside it, on the same input net.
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

# Nets between tree buffers
proc tree_nets {} {
  global block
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
    if {$inner} {
      lappend nets $net
    }
  }
  return $nets
}

proc split_net {driver net} {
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
  while {[worst_sink_slew $net] > $::clock_edge_slew && $moved < [llength $loads] - 1} {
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
  puts "[$driver getName]: $moved of [llength $loads] loads moved to [$copy getName]"
  return $copy
}

array set split {}
for {set round 0} {$round < 6} {incr round} {
  set changed 0
  foreach net [tree_nets] {
    if {[worst_sink_slew $net] <= $clock_edge_slew} {
      continue
    }
    set driver [[$net getFirstOutput] getInst]
    set step [lsearch -exact $clock_buffers [[$driver getMaster] getName]]
    if {$step >= 0 && $step < [llength $clock_buffers] - 1} {
      replace_cell $driver [lindex $clock_buffers [expr {$step + 1}]]
    } elseif {![info exists split([$driver getName])] && [llength [load_pins $net]] > 1} {
      set copy [split_net $driver $net]
      set split([$driver getName]) 1
      set split([$copy getName]) 1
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
foreach net [tree_nets] {
  if {[worst_sink_slew $net] > $clock_edge_slew} {
    lappend missed "[$net getName] [format %.1f [worst_sink_slew $net]]"
  }
}
puts "tree nets over $clock_edge_slew ps on estimates: [llength $missed] $missed"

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

# The SRAM clock nets climb the whole macro height from their buffers, so they get
# the kit's next legal widths, which halve their slew at the pin in the router's
# extraction. The sign-off's extraction takes every wire at the one width of its
# rules, so there the climb keeps the least width's resistance and the pin reads 57 to
# 63 ps at SS.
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
