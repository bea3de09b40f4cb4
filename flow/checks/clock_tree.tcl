source flow/checks/timing_setup.tcl

# LIMITS
# Insertion of core_clk counts from its port, through the partitions, and that of
# rx_clk from the partition pin, since the top adds only one buffer to it.
set core_insertion 595.0
set core_block_skew 100.0
set core_partition_skew 80.0
set rx_insertion 350.0
set rx_skew 80.0
set ring_skew 10.0

# The block's late-to-early spread of release 1.1, which later releases keep.
set core_spread 109.2

# Each register's clock arrival, early and late, in ps from the clock edge. Skew is
# taken between the midpoints of the two, where the OCV derates cancel, and insertion
# is the latest late arrival.
proc arrivals {pin clock} {
  set vertex [lindex [$pin vertices] 0]
  set edge_time [[sta::find_clock $clock] time rise]
  set found {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> name] && $name eq $clock} {
        set time [sta::time_sta_ui [expr {[$path arrival] - $edge_time}]]
        if {![dict exists $found $side]} {
          dict set found $side $time
        } elseif {$side eq "min"} {
          dict set found $side [expr {min([dict get $found $side], $time)}]
        } else {
          dict set found $side [expr {max([dict get $found $side], $time)}]
        }
      }
    }
    $paths finish
  }
  return $found
}

# A register is a flop on the clock, never an SRAM or the clock gates.
proc clock_flops {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
    if {![string match fakeram* [get_property [$pin instance] ref_name]]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Arrival at the cell that drives a partition's clock pin at the top, or 0 where the
# port drives it directly.
proc partition_pin_arrival {partition port clock} {
  set net [get_nets -of_objects [get_pins $partition/$port]]
  foreach pin [get_pins -of_objects $net] {
    if {[$pin is_leaf] && [get_property $pin direction] eq "output"} {
      return [dict get [arrivals $pin $clock] max]
    }
  }
  return 0.0
}

set failures 0
proc judge {label value limit} {
  global failures
  set status pass
  if {$value > $limit} {
    set status FAIL
    incr failures
  }
  puts [format "%-44s %8.1f ps  limit %6.1f  %s" $label $value $limit $status]
}

# FULL SPREAD
# The greatest difference between one register's late arrival and another's early
# arrival, less the pessimism of the clock path that the two share: the late less the
# early arrival at the output of their last common cell. It is searched among the
# registers with the latest late and the earliest early arrivals.
proc clock_driver {pin} {
  set connected [[$pin net] connected_pin_iterator]
  set driver ""
  while {[$connected has_next]} {
    set other [$connected next]
    if {([$other is_leaf] && [$other is_driver]) || [$other is_top_level_port]} {
      set driver $other
    }
  }
  $connected finish
  return $driver
}

proc clock_path_cells {pin} {
  set cells {}
  while {1} {
    set driver [clock_driver $pin]
    if {$driver eq "" || [$driver is_top_level_port]} {
      return $cells
    }
    dict set cells [get_full_name [$driver instance]] 1
    set pin ""
    foreach input [get_pins -of_objects [$driver instance] -filter "direction == input"] {
      if {[sta::is_clock $input]} {
        set pin $input
      }
    }
    if {$pin eq ""} {
      return $cells
    }
  }
}

proc full_spread {clock pins early late} {
  set count 40
  set by_late [lrange [lsort -real -decreasing -index 1 [lmap pin $pins time $late {list $pin $time}]] 0 [expr {$count - 1}]]
  set by_early [lrange [lsort -real -index 1 [lmap pin $pins time $early {list $pin $time}]] 0 [expr {$count - 1}]]
  foreach row [concat $by_late $by_early] {
    set pin [lindex $row 0]
    set path([get_full_name $pin]) [clock_path_cells $pin]
  }
  set best {}
  foreach late_row $by_late {
    lassign $late_row late_pin late_time
    foreach early_row $by_early {
      lassign $early_row early_pin early_time
      set common ""
      set credit 0.0
      dict for {cell flag} $path([get_full_name $late_pin]) {
        if {![dict exists $path([get_full_name $early_pin]) $cell]} {
          continue
        }
        if {![info exists pessimism($cell)]} {
          set pessimism($cell) 0.0
          foreach output [get_pins -of_objects [get_cells $cell] -filter "direction == output"] {
            set times [arrivals $output $clock]
            if {[dict exists $times max]} {
              set pessimism($cell) [expr {max($pessimism($cell), [dict get $times max] - [dict get $times min])}]
            }
          }
        }
        if {$pessimism($cell) > $credit} {
          set credit $pessimism($cell)
          set common $cell
        }
      }
      set spread [expr {$late_time - $early_time - $credit}]
      if {$best eq "" || $spread > [lindex $best 0]} {
        set best [list $spread [get_full_name $late_pin] [get_full_name $early_pin] [expr {$common eq "" ? "the port" : $common}]]
      }
    }
  }
  return $best
}

# MEASURE
# The arrivals are read from the timing graph, which a slack query brings up to date.
sta::worst_slack_cmd max
puts "clock tree $::env(DESIGN) $corner"
foreach clock [lmap object [all_clocks] {get_name $object}] {
  set early {}
  set late {}
  set middle {}
  set owner {}
  set flop_pins {}
  foreach pin [clock_flops $clock] {
    set times [arrivals $pin $clock]
    if {![dict exists $times max]} {
      continue
    }
    set name [get_full_name $pin]
    set part ""
    foreach partition $partitions {
      if {[string first $partition/ $name] == 0} {
        set part $partition
      }
    }
    lappend early [dict get $times min]
    lappend late [dict get $times max]
    lappend flop_pins $pin
    lappend middle [expr {([dict get $times min] + [dict get $times max]) / 2}]
    lappend owner $part
  }
  if {[llength $late] == 0} {
    puts "$clock: no register reached"
    incr failures
    continue
  }
  set skew [expr {[tcl::mathfunc::max {*}$middle] - [tcl::mathfunc::min {*}$middle]}]
  puts [format "%s: %d flops, latency %.1f to %.1f ps, skew %.1f ps" $clock [llength $late] \
    [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late] $skew]

  # Per partition
  set spans {}
  foreach part $owner time $middle latest $late {
    if {$part eq ""} {
      continue
    }
    dict lappend spans $part [list $time $latest]
  }

  if {[string match core_clk* $clock]} {
    judge "$clock insertion" [tcl::mathfunc::max {*}$late] $core_insertion
    if {[llength $partitions] > 0} {
      judge "$clock skew across the block" $skew $core_block_skew
      lassign [full_spread $clock $flop_pins $early $late] spread late_pin early_pin common
      puts [format "%s: latest late to earliest early arrival, common path removed, %.1f ps (%s late, %s early, apart after %s)" \
        $clock $spread $late_pin $early_pin $common]
      judge "$clock late-to-early spread" $spread $core_spread
      dict for {part values} $spans {
        set times [lmap value $values {lindex $value 0}]
        set pin_time [partition_pin_arrival $part core_clk $clock]
        set latest [tcl::mathfunc::max {*}[lmap value $values {lindex $value 1}]]
        puts [format "%s: %.1f ps to the pin of %s, then at most %.1f ps inside" $clock $pin_time $part \
          [expr {$latest - $pin_time}]]
        judge "$clock skew in $part" [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}] $core_partition_skew
      }
    } else {
      judge "$clock skew" $skew $core_partition_skew
    }
  } elseif {$clock eq "ring_clk"} {
    judge "$clock skew" $skew $ring_skew
  } elseif {[string match rx_clk* $clock]} {
    if {[dict size $spans] == 0} {
      judge "$clock insertion" [tcl::mathfunc::max {*}$late] $rx_insertion
      judge "$clock skew" $skew $rx_skew
    }
    dict for {part values} $spans {
      set times [lmap value $values {lindex $value 0}]
      set pin_time [partition_pin_arrival $part rx_clk $clock]
      set latest [tcl::mathfunc::max {*}[lmap value $values {lindex $value 1}]]
      puts [format "%s: %.1f ps to the pin of %s" $clock $pin_time $part]
      judge "$clock insertion from $part pin" [expr {$latest - $pin_time}] $rx_insertion
      judge "$clock skew in $part" [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}] $rx_skew
    }
  }
}

if {$failures > 0} {
  puts "clock tree FAIL: $failures over the limit"
  exit 1
}
puts "clock tree pass"
