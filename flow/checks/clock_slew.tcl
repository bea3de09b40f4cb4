source flow/checks/timing_setup.tcl

set mode [file rootname [lindex [split [file tail $::env(SDC_FILE)] _] end]]

# LIMIT
# Each level's tree is built for clock_max_slew at the slow corner, and the routed tree
# must stay within it at every pin, corner and mode. A partition's tree is judged in the
# flat top against its own settings.
source flow/settings/$::env(DESIGN).tcl
set level_limit $clock_max_slew
set partition_limit $clock_max_slew
if {[llength $partitions] > 0} {
  source flow/settings/$partition_master.tcl
  set partition_limit $clock_max_slew
}

proc owner {name} {
  foreach partition $::partitions {
    if {[string first $partition/ $name] == 0} {
      return partition
    }
  }
  return level
}

# The cell arcs that pass the clock on from an input pin, and whether the pin also has
# timing checks, as a clock gate's CLK does. Launch arcs (clock to Q), checks and arcs
# that a constant disables pass nothing.
proc cell_arcs {pin} {
  set outputs {}
  set checked 0
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[sta::timing_role_is_check [$edge role]]} {
        set checked 1
      } elseif {[$edge role] eq "combinational" && ![$edge is_disabled_constant]} {
        lappend outputs [$edge to_pin]
      }
    }
    $edges finish
  }
  return [list [lsort -unique $outputs] $checked]
}

proc wire_loads {pin} {
  set loads {}
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[$edge role] eq "wire"} {
        lappend loads [$edge to_pin]
      }
    }
    $edges finish
  }
  return $loads
}

proc cell_kind {cell passes checked} {
  if {[get_property $cell is_memory]} {
    return SRAM
  } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
    return buffer
  } elseif {$passes} {
    return [expr {$checked ? "gate" : "mux"}]
  }
  return register
}

# CLOCK NETWORK PINS
# Each clock is followed forward from its source pins, over every wire and through every
# cell that passes it on, to the pins where it stops: register and SRAM clock pins, or
# any other load. Every driver and load on the way is judged, with its class: port (a
# clock port of the level or of a partition), buffer (buffers and inverters), gate,
# mux (any other cell that passes the clock), SRAM or register. A slack query first
# brings the constants and slews of the timing graph up to date.
sta::worst_slack_cmd max
set network {}
set sinks {}
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  dict set sinks $clock_name 0
  set drivers [get_property $clock sources]
  set visited {}
  foreach source $drivers {
    set kind [expr {[$source is_top_level_port] ? "port" : [cell_kind [get_property [$source instance] liberty_cell] 0 0]}]
    dict set visited [get_full_name $source] 1
    dict set network [get_full_name $source] [list $source $kind]
  }
  while {[llength $drivers] > 0} {
    set next {}
    foreach driver $drivers {
      # A net that enters a partition is that partition's clock port.
      set loads [wire_loads $driver]
      set port_net 0
      foreach load $loads {
        if {[owner [get_full_name $load]] ne [owner [get_full_name $driver]]} {
          set port_net 1
          dict set network [get_full_name $driver] [list $driver port]
        }
      }
      foreach load $loads {
        set name [get_full_name $load]
        if {[dict exists $visited $name]} {
          continue
        }
        dict set visited $name 1
        if {[$load is_top_level_port]} {
          dict set network $name [list $load port]
          continue
        }
        lassign [cell_arcs $load] outputs checked
        set kind [cell_kind [get_property [$load instance] liberty_cell] [llength $outputs] $checked]
        if {[llength $outputs] == 0} {
          dict incr sinks $clock_name
        }
        dict set network $name [list $load [expr {$port_net ? "port" : $kind}]]
        foreach output $outputs {
          set output_name [get_full_name $output]
          if {![dict exists $visited $output_name]} {
            dict set visited $output_name 1
            dict set network $output_name [list $output $kind]
            lappend next $output
          }
        }
      }
    }
    set drivers $next
  }
}

# MEASURE
set report [expr {[info exists ::env(REPORT)] ? [open $::env(REPORT) w] : ""}]
set worst 0.0
set worst_pin ""
set over 0
set unread 0
set counts {}
dict for {name entry} $network {
  lassign $entry pin kind
  set level [owner $name]
  set group "$level $kind"
  dict incr counts "$group pins"
  if {[catch {get_property $pin slew_max} slew] || ![string is double -strict $slew] || $slew <= 0.0} {
    incr unread
    if {$unread <= 20} {
      puts "no slew read at $name"
    }
    continue
  }
  set limit [expr {$level eq "partition" ? $partition_limit : $level_limit}]
  if {$report ne ""} {
    puts $report [format "%-10s %-9s %7.1f %6.1f %s" $level $kind $slew $limit $name]
  }
  if {![dict exists $counts "$group worst"] || $slew > [dict get $counts "$group worst"]} {
    dict set counts "$group worst" $slew
  }
  if {$slew > $worst} {
    set worst $slew
    set worst_pin $name
  }
  if {$slew > $limit} {
    dict incr counts "$group over"
    incr over
    if {$over <= 20} {
      puts [format "over the limit: %s %.1f ps, limit %.1f ps" $name $slew $limit]
    }
  }
}
if {$report ne ""} {
  close $report
}

# SUMMARY
set failures 0
dict for {clock count} $sinks {
  puts "clock network $clock: $count pins where it stops"
  if {$count == 0} {
    incr failures
  }
}
foreach level {level partition} {
  foreach kind {port buffer gate mux SRAM register} {
    set group "$level $kind"
    if {![dict exists $counts "$group pins"]} {
      continue
    }
    set count [expr {[dict exists $counts "$group over"] ? [dict get $counts "$group over"] : 0}]
    set group_worst [expr {[dict exists $counts "$group worst"] ? [dict get $counts "$group worst"] : 0.0}]
    puts [format "class %-18s %6d pins, %4d over, worst %5.1f ps" $group [dict get $counts "$group pins"] $count $group_worst]
    if {$count > 0} {
      puts "over the limit: $count pins, $group"
    }
  }
}

set status pass
if {[dict size $network] == 0 || $over > 0 || $unread > 0 || $failures > 0} {
  set status FAIL
}
puts [format "clock slew %s %s %s: %d pins, worst %.1f ps at %s, limits %.1f ps (level) and %.1f ps (partitions), %d over, %d unread" \
  $status $mode $corner [dict size $network] $worst $worst_pin $level_limit $partition_limit $over $unread]
if {$status ne "pass"} {
  exit 1
}
