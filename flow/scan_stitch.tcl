source flow/setup.tcl
read_stage 4_place_rough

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
  set chains [order_chains $domain_flops($port) [llength $indexes]]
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
proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName].scan_qn"]
    $iterm connect $net
  }
  return $net
}

set report [open $stage_dir/scan_chains.txt w]
foreach {index chain} $chain_ports {
  set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
  foreach inst $chain {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
  }

  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set tie_net [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }

  puts $report "chain $index [llength $chain]"
  foreach inst $chain {
    puts $report "  [$inst getName]"
  }
  puts "chain $index: [llength $chain] flops"
}
close $report

write_stage 5_scan_stitch
