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

proc slew_limit {name} {
  return [expr {[owner $name] eq "partition" ? $::partition_limit : $::level_limit}]
}

# CLOCK NETWORK PINS
# Every input and output pin of the buffers, inverters and clock gates that carry a
# clock, and every register and SRAM clock pin.
proc clock_network_pins {} {
  set pins {}
  foreach pin [all_registers -clock_pins] {
    lappend pins $pin
  }
  foreach cell [get_cells -hierarchical -filter "ref_name =~ BUF* || ref_name =~ INV* || ref_name =~ CKINV* || ref_name =~ ICG*"] {
    set ref [get_property $cell ref_name]
    set input [expr {[string match ICG* $ref] ? "CLK" : "A"}]
    set input_pin [get_pins -quiet [get_full_name $cell]/$input]
    if {$input_pin eq "" || ![sta::is_clock $input_pin]} {
      continue
    }
    lappend pins $input_pin
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      lappend pins $output
    }
  }
  return $pins
}

# MEASURE
sta::worst_slack_cmd max
set pins [clock_network_pins]
set worst 0.0
set worst_pin ""
set over 0
set classes {}
set unread 0
foreach pin $pins {
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew]} {
    incr unread
    if {$unread <= 20} {
      puts "no slew read at [get_full_name $pin]"
    }
    continue
  }
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
  set limit [slew_limit [get_full_name $pin]]
  if {$slew > $limit} {
    set level [owner [get_full_name $pin]]
    set ref [get_property [$pin instance] ref_name]
    set kind [expr {[string match ICG* $ref] ? "gate" : [string match BUF* $ref] || [string match INV* $ref] ? "buffer" : [string match fakeram* $ref] ? "SRAM" : "register"}]
    dict incr classes "$level $kind"
    incr over
    if {$over <= 20} {
      puts [format "over the limit: %s %.1f ps, limit %.1f ps" [get_full_name $pin] $slew $limit]
    }
  }
}

dict for {class count} $classes {
  puts "over the limit: $count pins, $class"
}
set status pass
if {[llength $pins] == 0 || $over > 0 || $unread > 0} {
  set status FAIL
}
puts [format "clock slew %s %s %s: %d pins, worst %.1f ps at %s, limits %.1f ps (level) and %.1f ps (partitions), %d over, %d unread" \
  $status $mode $corner [llength $pins] $worst $worst_pin $level_limit $partition_limit $over $unread]
if {$status ne "pass"} {
  exit 1
}
