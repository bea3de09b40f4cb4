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

# SRAM CLOCK LEAD
# The SRAM needs 50 ps of hold at every corner, which a register clocked with it meets
# only through delay cells on every input. Each SRAM is therefore clocked at least
# sram_clock_lead ahead of the earliest register that writes it, at the fast corner.
# Its clock pin lies at the top of the macro, over 40 um from the nearest row, so it
# gets a buffer of its own below its pin channel. The buffer hangs on the ungated tree
# net whose fast arrival, with the buffer's own delay, comes nearest to the wanted
# time without passing it; a net far from the buffer costs 0.1 ps a micron there.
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

proc fast_arrival {pin} {
  return [get_property [get_pins $pin] arrival_min_rise]
}

proc write_arrival {sram} {
  global write_registers
  return [tcl::mathfunc::min {*}[lmap register $write_registers($sram) {fast_arrival $register}]]
}

proc choose_tap {taps wanted x y} {
  global dbu
  set best ""
  set best_cost 0
  foreach {net arrival tap_x tap_y} $taps {
    set wire [expr {0.1 * (abs($tap_x - $x) + abs($tap_y - $y)) / double($dbu)}]
    if {$arrival + $wire > $wanted} {
      continue
    }
    set cost [expr {$wanted - $arrival + $wire}]
    if {$best eq "" || $cost < $best_cost} {
      set best $net
      set best_cost $cost
    }
  }
  return $best
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

set dbu [$block getDefUnits]
set clock_root [lindex $sram_clocks 1]
set taps {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} {
    continue
  }
  if {![ungated_branch $net $clock_root]} {
    continue
  }
  lassign [$driver getAvgXY] found x y
  lappend taps $net [fast_arrival [[$driver getInst] getName]/Y] $x $y
}

# The port net ahead of the root buffer serves an SRAM whose write registers sit on
# the earliest leaves, where even the root net leads them too little.
set root_arrivals {}
foreach iterm [$clock_root getITerms] {
  if {[$iterm isInputSignal]} {
    lappend root_arrivals [fast_arrival "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }
}
lassign [[lindex [$clock_root getBTerms] 0] getFirstPinLocation] found x y
lappend taps $clock_root [tcl::mathfunc::min {*}$root_arrivals] $x $y
set tap_arrivals {}
foreach {net arrival tap_x tap_y} $taps {
  dict set tap_arrivals $net $arrival
}

# The first guess takes the buffer and its climb at 35 ps. Each SRAM is then measured
# and, while its lead falls short, moved to an earlier net.
set sram_clock_nets {}
foreach {pin root} $sram_clocks {
  set sram [$pin getInst]
  set data_pins {}
  foreach iterm [$sram getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && $iterm ne $pin} {
      lappend data_pins "[$sram getName]/[[$iterm getMTerm] getName]"
    }
  }
  set write_registers($sram) [lmap register [get_fanin -to [get_pins $data_pins] -startpoints_only] {get_full_name $register}]
  if {[llength $write_registers($sram)] == 0} {
    error "no write registers for [$sram getName]"
  }
  set write_arrival($sram) [write_arrival $sram]

  lassign [$pin getAvgXY] found pin_x pin_y
  set buffer_y [expr {[lindex [$sram getLocation] 1] - 2 * $row_height * $dbu}]
  set tap [choose_tap $taps [expr {$write_arrival($sram) - $sram_clock_lead - 35.0}] $pin_x $buffer_y]
  if {$tap eq ""} {
    error "no tree net early enough for [$sram getName]"
  }
  $pin connect $tap
  insert_buffer -buffer_cell $clock_root_buffer -load_pins [get_pins [$sram getName]/clk] \
    -location [list [expr {$pin_x / double($dbu)}] [expr {$buffer_y / double($dbu)}]] \
    -buffer_name sram_clock -net_name sram_clock
  set sram_buffer($sram) [[[$pin getNet] getFirstOutput] getInst]
  lappend sram_clock_nets [[$pin getNet] getName]
}

for {set round 0} {$round < 8} {incr round} {
  estimate_parasitics -placement
  set moved 0
  foreach {pin root} $sram_clocks {
    set sram [$pin getInst]
    set write_arrival($sram) [write_arrival $sram]
    set input [$sram_buffer($sram) findITerm A]
    set tap [$input getNet]
    set buffer_delay [expr {[fast_arrival [$sram getName]/clk] - [fast_arrival [$sram_buffer($sram) getName]/A]}]
    set lead [expr {$write_arrival($sram) - [fast_arrival [$sram getName]/clk]}]
    if {$lead >= $sram_clock_lead} {
      continue
    }
    lassign [$input getAvgXY] found x y
    set wanted [expr {$write_arrival($sram) - $sram_clock_lead - $buffer_delay}]
    set earlier [expr {[dict get $tap_arrivals $tap] - 0.1}]
    set better [choose_tap $taps [expr {min($wanted, $earlier)}] $x $y]
    if {$better ne "" && $better ne $tap} {
      $input disconnect
      $input connect $better
      incr moved
    }
  }
  if {$moved == 0} {
    break
  }
}

estimate_parasitics -placement
foreach {pin root} $sram_clocks {
  set sram [$pin getInst]
  set write_arrival($sram) [write_arrival $sram]
  set tap [[$sram_buffer($sram) findITerm A] getNet]
  set lead [expr {$write_arrival($sram) - [fast_arrival [$sram getName]/clk]}]
  puts [format "%s clock buffer on %s, %.1f ps ahead of its write registers at FF" [$sram getName] [$tap getName] $lead]
  if {$lead < $sram_clock_lead - 5.0} {
    error "[$sram getName] is clocked only [format %.1f $lead] ps ahead of its write registers"
  }
}

# CLOCK GATE PAIRS
# A bank loaded straight from the bank of another clock gate (the delay line's upper
# word from next_upper) has one cell between them, so the skew and derates of two
# separate gated branches need hold delay on every bit. Where two gates pair up so,
# the one that feeds most of the other's registers and feeds no other gate's bank, the
# capture gate is moved onto the tree net of its feeding gate, and the two branches
# part only below the gates. Each gate's pin and wire slow its new net for all the
# other loads there, so a gate that feeds many banks (the elastic buffer's write
# frame) keeps them where the tree put them, and a tree net takes one joining gate at
# most. Every join also makes the capture bank earlier by the gap between the two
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
  if {!$join_gate_pairs || $fed_gates($source_name) > 1} {
    continue
  }
  set gate [$block findInst $gate_name]
  set source_gate [$block findInst $source_name]
  set clock_pin [$gate findITerm CLK]
  set source_net [[$source_gate findITerm CLK] getNet]
  if {[$clock_pin getNet] eq $source_net || [info exists joined([$source_net getName])]} {
    continue
  }
  set joined([$source_net getName]) 1
  $clock_pin disconnect
  $clock_pin connect $source_net
  puts "[$gate getName] joins [$source_gate getName] on [$source_net getName]"
  incr moved_gates
}
puts "clock gates moved to their feeding gate's net: $moved_gates"
estimate_parasitics -placement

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
