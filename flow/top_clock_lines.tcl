# REGION DELAY LINES
# The top's registers are centred on the partitions' registers, which come the
# partition's own insertion after its pin: the slow view's max_clock_tree_path, less
# half the spread of its registers. A gate's registers come the tree behind the gate
# after its clock pin, from under 100 ps for a few registers to over 200 for the
# largest, so the gates cannot share their region's tree. Each region therefore gets a
# line of delay cells beside its lane's trunk end, and its root and each group of its
# gates hang on the tap of that line which brings their registers nearest to the
# target, each through a branch buffer beside the tap that drives the wire out to them.
# Arrivals are taken at SS as the mean of early and late, over a sample of registers.
source flow/top_clock_balance.tcl

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set lane_view [lsearch -inline $::env(MACRO_LIBS) *${partition_master}_SS.lib]

# BRANCHES
# A branch is the region's root or a group of gates, with what its registers lag its
# input by and the tap arrival that it wants.
proc region_targets {} {
  global region_lane region_target
  set targets [lane_targets]
  dict for {region lane} $region_lane {
    dict set region_target $region [lindex $targets $lane]
  }
}

region_targets
set branches {}
dict for {region lane} $region_lane {
  set target [dict get $region_target $region]
  set start [net_arrival [[[lindex $ends [expr {2 * $lane}]] findITerm Y] getNet]]
  if {[dict exists $region_roots $region]} {
    set root [dict get $region_roots $region]
    set wanted [expr {$target - [latency_below [$root findITerm A]] - $branch_delay}]
    lappend branches [dict create region $region group [list [$root findITerm A]] wanted $wanted]
  }
  # Gates are grouped by the tap that each wants, and then by place.
  set by_tap {}
  if {[dict exists $region_gates $region]} {
    foreach gate [dict get $region_gates $region] {
      set wanted [expr {$target - [latency_below $gate] - $branch_delay}]
      dict lappend by_tap [expr {max(0, int(floor(($wanted - $start) / $delay_cell_delay)))}] $gate
    }
  }
  dict for {tap gates} $by_tap {
    foreach group [gate_clusters $gates] {
      lappend branches [dict create region $region group $group wanted [expr {$start + ($tap + 0.5) * $delay_cell_delay}]]
    }
  }
}

# LINES
proc line_point {region index} {
  global ends region_lane region_roots delay_cell_pitch
  set end_point [lindex $ends [expr {2 * [dict get $region_lane $region] + 1}]]
  set far [expr {[dict exists $region_roots $region] ? [pin_point [[dict get $region_roots $region] findITerm A]] : $end_point}]
  set path [list $end_point [list [lindex $far 0] [lindex $end_point 1]] $far]
  if {[path_length $path] < 1.0} {
    set path [list $end_point [list [lindex $end_point 0] [expr {[lindex $end_point 1] + 1.0}]]]
  }
  return [path_point $path [expr {min([path_length $path], $index * $delay_cell_pitch)}]]
}

proc branch_head {branch} {
  global gate_driver_cell branch_buffer_cell branch_reach
  set group [dict get $branch group]
  set tap_point [line_point [dict get $branch region] [dict get $branch tap]]
  set name [dict get $branch name]
  if {[llength $group] > 1 || [string match ICG* [[[[lindex $group 0] getInst] getMaster] getName]]} {
    set driver [trunk_buffer $gate_driver_cell $group [centre_of $group] ${name}_gates_]
    set head [$driver findITerm A]
  } else {
    set head [lindex $group 0]
  }
  set far [pin_point $head]
  if {abs([lindex $far 0] - [lindex $tap_point 0]) + abs([lindex $far 1] - [lindex $tap_point 1]) > $branch_reach} {
    set head [repeated_wire $head [list $tap_point [list [lindex $far 0] [lindex $tap_point 1]] $far] ${name}_wire]
    set head [[trunk_buffer $branch_buffer_cell [list $head] $tap_point ${name}_branch_] findITerm A]
  }
  return $head
}

set line_cells {}
set tap_nets {}
set index 0
set region_branches {}
foreach branch $branches {
  dict set branch name branch_[dict get $branch region]_$index
  dict lappend region_branches [dict get $branch region] $branch
  incr index
}
set branches {}
dict for {region list} $region_branches {
  set lane [dict get $region_lane $region]
  set end_net [[[lindex $ends [expr {2 * $lane}]] findITerm Y] getNet]
  set start [net_arrival $end_net]
  set taps 0
  foreach branch $list {
    set tap [expr {max(0, int(floor(([dict get $branch wanted] - $start) / $delay_cell_delay)))}]
    set taps [expr {max($taps, $tap)}]
    dict set branch tap $tap
    dict set branch head [branch_head $branch]
    lappend branches $branch
  }
  # The line, from its far end back to the trunk end
  set next ""
  set cells {}
  for {set tap $taps} {$tap >= 1} {incr tap -1} {
    set loads [expr {$next eq "" ? {} : [list [$next findITerm A]]}]
    foreach branch $branches {
      if {[dict get $branch region] eq $region && [dict get $branch tap] == $tap} {
        lappend loads [dict get $branch head]
      }
    }
    if {[llength $loads] == 0} {
      error "line tap $tap of $region drives nothing"
    }
    set next [trunk_buffer $delay_cell $loads [line_point $region $tap] line_${region}_${tap}_]
    set cells [linsert $cells 0 $next]
  }
  dict set line_cells $region $cells
  dict set tap_nets $region [concat [list $end_net] [lmap cell $cells {[$cell findITerm Y] getNet}]]
}

# The first choice of taps rests on guessed delays, and each branch then moves to the
# tap that the measured ones give.
estimate_parasitics -placement
balance_branches
dict for {region cells} $line_cells {
  puts [format "region %s: %d delay cells" $region [llength $cells]]
}
