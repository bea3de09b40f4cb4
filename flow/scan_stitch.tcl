# The chains are stitched by placement after the first global placement, and stitched
# again in the same lengths and to the same ports once the clock tree stands, when the
# clock tree stage sets scan_restitch and sources this file on its own design.
if {![info exists scan_restitch]} {
  source flow/setup.tcl
  read_stage 4_place_rough
}

set block [ord::get_db_block]

# CLOCK DOMAINS
# A flop belongs to the clock port that its clock pin traces back to, through clock
# gates and buffers.
proc clock_port {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set source ""
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "CLK" || $pin eq "A"} {
          set source [$iterm getNet]
        }
      }
    }
    if {$source eq ""} {
      return ""
    }
    set net $source
  }
}

array set domain_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port [[$inst findITerm CLK] getNet]]
  lappend domain_flops($port) $inst
}
foreach port [array names domain_flops] {
  puts "clock $port: [llength $domain_flops($port)] scan flops"
}

# CHAIN ORDER
# A domain's flops are cut into as many strips by x as it has chains, in equal counts.
# Each chain climbs the West half of its strip and comes down the East half, so it
# starts and ends near the scan pins on the South edge.
proc inst_x {inst} {
  return [lindex [$inst getLocation] 0]
}
proc inst_y {inst} {
  return [lindex [$inst getLocation] 1]
}
proc by_x {a b} {
  expr {[inst_x $a] - [inst_x $b]}
}
proc by_y {a b} {
  expr {[inst_y $a] - [inst_y $b]}
}

proc order_chains {flops count} {
  set sorted [lsort -command by_x $flops]
  set total [llength $sorted]
  set chains {}
  for {set i 0} {$i < $count} {incr i} {
    set first [expr {$i * $total / $count}]
    set last [expr {($i + 1) * $total / $count - 1}]
    set strip [lrange $sorted $first $last]
    set half [expr {[llength $strip] / 2}]
    set up [lsort -command by_y [lrange $strip 0 [expr {$half - 1}]]]
    set down [lsort -decreasing -command by_y [lrange $strip $half end]]
    lappend chains [concat $up $down]
  }
  return $chains
}

# LEAF ORDER
# Scan neighbours on different clock leaves need hold delay in shift, so after the
# tree a domain's flops follow its leaves. The tree is walked depth first from the
# clock port, each buffer's branches latest first by their latest leaf, so that a chain
# mostly passes to a leaf clocked no later than the one that it leaves. Within a leaf
# the flops follow each other by nearest neighbour.
proc clock_children {net} {
  set children {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match SDFH* [[$inst getMaster] getName]] || [[$inst getMaster] isBlock]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend children [$output getNet]
      }
    }
  }
  return $children
}

proc latest_leaf {net} {
  global leaf_flops latest_memo
  set key [$net getName]
  if {[info exists latest_memo($key)]} {
    return $latest_memo($key)
  }
  set latest -1.0
  set driver [$net getFirstOutput]
  if {[info exists leaf_flops($key)] && $driver ne "NULL"} {
    set latest [get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] arrival_min_rise]
  }
  foreach child [clock_children $net] {
    set latest [expr {max($latest, [latest_leaf $child])}]
  }
  set latest_memo($key) $latest
  return $latest
}

proc leaf_walk {net} {
  global leaf_flops
  set order {}
  if {[info exists leaf_flops([$net getName])]} {
    lappend order $net
  }
  set children {}
  foreach child [clock_children $net] {
    if {[latest_leaf $child] >= 0} {
      lappend children [list $child [latest_leaf $child]]
    }
  }
  foreach child [lsort -real -decreasing -index 1 $children] {
    lappend order {*}[leaf_walk [lindex $child 0]]
  }
  return $order
}

proc nearest_first {flops x y} {
  set order {}
  while {[llength $flops] > 0} {
    set best 0
    set best_distance -1
    set i 0
    foreach inst $flops {
      set distance [expr {abs([inst_x $inst] - $x) + abs([inst_y $inst] - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $i
        set best_distance $distance
      }
      incr i
    }
    set inst [lindex $flops $best]
    set flops [lreplace $flops $best $best]
    lappend order $inst
    set x [inst_x $inst]
    set y [inst_y $inst]
  }
  return $order
}

proc order_by_leaves {flops count root} {
  global leaf_flops latest_memo
  array unset leaf_flops
  array unset latest_memo
  foreach inst $flops {
    set leaf [[[$inst findITerm CLK] getNet] getName]
    lappend leaf_flops($leaf) $inst
  }
  set ordered {}
  set x 0
  set y 0
  foreach leaf [leaf_walk $root] {
    set next [nearest_first $leaf_flops([$leaf getName]) $x $y]
    lappend ordered {*}$next
    set x [inst_x [lindex $next end]]
    set y [inst_y [lindex $next end]]
  }
  if {[llength $ordered] != [llength $flops]} {
    error "the leaf walk from [$root getName] reached [llength $ordered] of [llength $flops] flops"
  }
  set total [llength $ordered]
  set chains {}
  for {set i 0} {$i < $count} {incr i} {
    lappend chains [lrange $ordered [expr {$i * $total / $count}] [expr {($i + 1) * $total / $count - 1}]]
  }
  return $chains
}

# The first and last flops of a chain are port registers, whose clock must lie near the
# mean of their clock. A leaf walk starts each chain on its latest leaf, which at the
# top can lie 60 ps after the mean, so where the level asks for it (scan_ends_near_mean)
# each chain starts and ends on its flops clocked nearest the mean. The two links that
# this moves may need hold delay in shift.
proc clock_arrival {inst} {
  return [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
}

proc ends_near_mean {chain mean} {
  set ranked {}
  foreach inst $chain {
    lappend ranked [list $inst [expr {abs([clock_arrival $inst] - $mean)}]]
  }
  set ranked [lsort -real -index 1 $ranked]
  set head [lindex $ranked 0 0]
  set tail ""
  foreach entry [lrange $ranked 1 end] {
    if {![is_sync_stage [lindex $entry 0]]} {
      set tail [lindex $entry 0]
      break
    }
  }
  if {$tail eq ""} {
    return $chain
  }
  set middle [lsearch -all -inline -not -exact [lsearch -all -inline -not -exact $chain $head] $tail]
  return [concat [list $head] $middle [list $tail]]
}

# A chain must not end on a synchronizer stage, whose output would then also load the
# scan output port.
proc is_sync_stage {inst} {
  return [regexp {\.stage\\?\[} [$inst getName]]
}

proc fix_chain_end {chain} {
  set last [expr {[llength $chain] - 1}]
  for {set k $last} {$k >= 0} {incr k -1} {
    if {![is_sync_stage [lindex $chain $k]]} {
      break
    }
  }
  if {$k < $last} {
    set keep [lindex $chain $k]
    set chain [lreplace $chain $k $k]
    lappend chain $keep
  }
  return $chain
}

set chain_ports {}
foreach {port indexes} $scan_chains {
  if {![info exists domain_flops($port)]} {
    error "no scan flops on $port"
  }
  if {[info exists scan_restitch]} {
    set chains [order_by_leaves $domain_flops($port) [llength $indexes] [[$block findBTerm $port] getNet]]
    if {[info exists scan_ends_near_mean] && $scan_ends_near_mean} {
      set arrivals [lmap inst $domain_flops($port) {clock_arrival $inst}]
      set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
      set chains [lmap chain $chains {ends_near_mean $chain $mean}]
    }
  } else {
    set chains [order_chains $domain_flops($port) [llength $indexes]]
  }
  foreach index $indexes chain $chains {
    if {[llength $chain] > $max_chain_length} {
      error "chain $index has [llength $chain] flops, over $max_chain_length"
    }
    lappend chain_ports $index [fix_chain_end $chain]
  }
}
set unassigned [array names domain_flops]
foreach {port indexes} $scan_chains {
  set unassigned [lsearch -all -inline -not -exact $unassigned $port]
}
if {[llength $unassigned] > 0} {
  error "scan flops on clocks without chains: $unassigned"
}

# STITCHING
# scan_out is tied low in the netlist: the tie is taken off before the last flop drives it.
# A second stitch finds the ports' buffers in place, and starts and ends each chain
# on them; the buffers that fed only the old neighbours are then removed.
proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName].scan_qn"]
    $iterm connect $net
  }
  return $net
}

proc port_buffer {net} {
  set loads [$net getITerms]
  if {[llength $loads] != 1} {
    return ""
  }
  set inst [[lindex $loads 0] getInst]
  if {![regexp {^(input|output)[0-9]+$} [$inst getName]]} {
    return ""
  }
  return $inst
}

proc has_loads {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return [expr {[llength [$net getBTerms]] > 0}]
}

set old_nets {}
if {[info exists scan_restitch]} {
  foreach {index chain} $chain_ports {
    foreach inst $chain {
      set iterm [$inst findITerm SI]
      lappend old_nets [$iterm getNet]
      $iterm disconnect
    }
  }
}

set report [open $stage_dir/scan_chains.txt w]
foreach {index chain} $chain_ports {
  set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
  set buffer [port_buffer $previous]
  if {$buffer ne ""} {
    set previous [[$buffer findITerm Y] getNet]
  }
  foreach inst $chain {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
  }

  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set tail_net [$scan_out getNet]
  set driver [expr {$tail_net eq "NULL" ? "NULL" : [$tail_net getFirstOutput]}]
  if {$driver ne "NULL" && [regexp {^output[0-9]+$} [[$driver getInst] getName]]} {
    set buffer [$driver getInst]
    set input [$buffer findITerm A]
    lappend old_nets [$input getNet]
    $input disconnect
    $input connect $previous
  } else {
    $scan_out disconnect
    $scan_out connect $previous
    if {$tail_net ne "NULL" && [llength [$tail_net getITerms]] == 1 && [llength [$tail_net getBTerms]] == 0} {
      set tie [[lindex [$tail_net getITerms] 0] getInst]
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tail_net
    }
  }

  puts $report "chain $index [llength $chain]"
  foreach inst $chain {
    puts $report "  [$inst getName]"
  }
  puts "chain $index: [llength $chain] flops"
}
close $report

set removed 0
foreach net [lsort -unique $old_nets] {
  while {$net ne "NULL" && ![has_loads $net]} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      odb::dbNet_destroy $net
      break
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      break
    }
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    set net $input
  }
}
if {$removed > 0} {
  puts "removed $removed buffers of the old chains"
}

if {![info exists scan_restitch]} {
  write_stage 5_scan_stitch
}
