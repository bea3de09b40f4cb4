# CORE CLOCK TRUNK
# core_clk runs from its mid-East port into the logic channel between the two macro
# columns and down an H whose four ends lie across from the four partition clock pins,
# so that every pin is reached over the same length of wire and the same cells. Each
# end drives a buffer beside its partition's pin, which carries 17 fF of the
# partition's own wire, and, behind delay lines, the roots and clock gates of the
# top's own regions of that lane. No piece of trunk wire is longer than
# trunk_spacing, which keeps every edge of the trunk within the tree's slew limit.
# The tree builder later builds only the leaf trees below the region roots.
#
# Sourced by the clock tree stage with the placed design loaded, the SRAM clock pins
# disconnected and the rx clocks done. Leaves trunk_cells, trunk_nets, region_roots
# (region name to root instance), region_gates (region name to clock gate pins),
# region_lane (region name to partition) and ends (each end's buffer and place).

proc trunk_dbu {} {
  return [[ord::get_db_block] getDefUnits]
}

proc pin_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list [expr {$x / double([trunk_dbu])}] [expr {$y / double([trunk_dbu])}]]
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# The instance of a buffer that insert_buffer has just put in front of a load pin
proc driver_of {iterm} {
  return [[[$iterm getNet] getFirstOutput] getInst]
}

# One buffer in front of the given load pins, at a place in microns
proc trunk_buffer {cell loads point name} {
  global trunk_cells trunk_nets
  insert_buffer -buffer_cell $cell -load_pins [get_pins [lmap load $loads {iterm_name $load}]] \
    -location $point -buffer_name $name -net_name ${name}_net
  set buffer [driver_of [lindex $loads 0]]
  lappend trunk_cells $buffer
  lappend trunk_nets [[lindex $loads 0] getNet]
  return $buffer
}

# Points along a path of straight pieces, at the given distances from its start
proc path_length {points} {
  set length 0.0
  foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
    set length [expr {$length + abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
  }
  return $length
}

proc path_point {points distance} {
  foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
    lassign $a x0 y0
    lassign $b x1 y1
    set piece [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$distance <= $piece || $b eq [lindex $points end]} {
      set share [expr {$piece > 0 ? min(1.0, $distance / $piece) : 0.0}]
      return [list [expr {$x0 + $share * ($x1 - $x0)}] [expr {$y0 + $share * ($y1 - $y0)}]]
    }
    set distance [expr {$distance - $piece}]
  }
}

# REPEATED WIRE
# Cuts the path from a driver's place to a load pin into equal pieces of at most
# trunk_spacing, with a trunk buffer at each cut, and returns the pin that the driver
# must then drive.
proc repeated_wire {load points name} {
  global trunk_spacing trunk_buffer_cell
  set length [path_length $points]
  set pieces [expr {max(1, int(ceil($length / $trunk_spacing)))}]
  set head $load
  for {set cut [expr {$pieces - 1}]} {$cut >= 1} {incr cut -1} {
    set point [path_point $points [expr {$length * $cut / $pieces}]]
    set buffer [trunk_buffer $trunk_buffer_cell [list $head] $point ${name}_$cut]
    set head [$buffer findITerm A]
  }
  return $head
}

# OBJECTS
set block [ord::get_db_block]
set trunk_cells {}
set trunk_nets {}
set clock_port [$block findBTerm core_clk]
set core_net [$clock_port getNet]
lassign [$clock_port getFirstPinLocation] found port_x port_y
set port_point [list [expr {$port_x / double([trunk_dbu])}] [expr {$port_y / double([trunk_dbu])}]]

# The logic channel lies between the columns of window-buffer macros.
set column_edges {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    set box [$inst getBBox]
    dict lappend column_edges [$box xMin] [$box xMax]
  }
}
set columns [lsort -integer [dict keys $column_edges]]
if {[llength $columns] != 2} {
  error "expected two macro columns, found [llength $columns]"
}
set west_column_end [tcl::mathfunc::max {*}[dict get $column_edges [lindex $columns 0]]]
set east_column_end [tcl::mathfunc::max {*}[dict get $column_edges [lindex $columns 1]]]
set channel_x [expr {($west_column_end + [lindex $columns 1]) / 2.0 / [trunk_dbu]}]

# Partitions from North to South, with their clock pins
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $partition_master} {
    set pin [$inst findITerm core_clk]
    lappend lanes [list $inst $pin {*}[pin_point $pin]]
  }
}
set lanes [lsort -real -decreasing -index 3 $lanes]
if {[llength $lanes] != 4} {
  error "expected four partitions, found [llength $lanes]"
}

# REGIONS
# Each of the top's sinks on core_clk joins the region of its lane, the band of the
# partition that it faces, in the macro columns and logic channel or in the East strip.
set bounds {}
foreach upper [lrange $lanes 0 end-1] lower [lrange $lanes 1 end] {
  set upper_box [[lindex $upper 0] getBBox]
  set lower_box [[lindex $lower 0] getBBox]
  lappend bounds [expr {([$upper_box yMin] + [$lower_box yMax]) / 2.0 / [trunk_dbu]}]
}

proc region_of {iterm} {
  global bounds east_column_end
  lassign [pin_point $iterm] x y
  set lane 0
  foreach bound $bounds {
    if {$y < $bound} {
      incr lane
    }
  }
  set side [expr {$x * [trunk_dbu] > $east_column_end ? "east" : "channel"}]
  return lane${lane}_$side
}

proc region_lane_of {region} {
  regexp {^lane(\d+)_} $region -> lane
  return $lane
}

set region_sinks {}
set region_gates {}
set region_lane {}
set partition_pins {}
foreach iterm [$core_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] eq $partition_master} {
    lappend partition_pins $iterm
    continue
  }
  set region [region_of $iterm]
  dict set region_lane $region [region_lane_of $region]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    dict lappend region_gates $region $iterm
  } else {
    dict lappend region_sinks $region $iterm
  }
}

# REGION ROOTS
# A root at the middle of its region's sinks
set region_roots {}
dict for {region sinks} $region_sinks {
  set points [lmap sink $sinks {pin_point $sink}]
  set x [expr {[tcl::mathfunc::min {*}[lmap point $points {lindex $point 0}]] / 2.0 +
               [tcl::mathfunc::max {*}[lmap point $points {lindex $point 0}]] / 2.0}]
  set y [expr {[tcl::mathfunc::min {*}[lmap point $points {lindex $point 1}]] / 2.0 +
               [tcl::mathfunc::max {*}[lmap point $points {lindex $point 1}]] / 2.0}]
  dict set region_roots $region [trunk_buffer $trunk_buffer_cell $sinks [list $x $y] region_root_${region}_]
  puts [format "region %s: %d sinks, root at %.1f %.1f" $region [llength $sinks] $x $y]
}
# Region roots are the builder's, not the trunk's.
set trunk_cells {}
set trunk_nets {}

# H ENDS
# Each end drives the buffer at its partition's pin and, for now directly, its
# regions' roots and clock gates; delay lines go in between once the leaf trees stand.
set ends {}
set lane 0
foreach entry $lanes {
  lassign $entry partition pin pin_x pin_y
  set end_point [list $channel_x $pin_y]
  set pin_buffer [trunk_buffer $partition_pin_buffer [list $pin] [list [expr {$pin_x + 1.0}] $pin_y] partition_clock$lane]
  set loads [list [repeated_wire [$pin_buffer findITerm A] [list $end_point [list [expr {$pin_x + 1.0}] $pin_y]] partition_wire$lane]]
  dict for {region root} $region_roots {
    if {[dict get $region_lane $region] == $lane} {
      lappend loads [$root findITerm A]
    }
  }
  dict for {region gates} $region_gates {
    if {[dict get $region_lane $region] == $lane} {
      lappend loads {*}$gates
    }
  }
  lappend ends [trunk_buffer $trunk_buffer_cell $loads $end_point trunk_end${lane}_] $end_point
  incr lane
}

# H BRANCHES AND CENTRE
proc join_pair {first second name} {
  global channel_x trunk_buffer_cell
  lassign $first first_buffer first_point
  lassign $second second_buffer second_point
  set point [list $channel_x [expr {([lindex $first_point 1] + [lindex $second_point 1]) / 2.0}]]
  set loads [list [repeated_wire [$first_buffer findITerm A] [list $point $first_point] ${name}_a] \
    [repeated_wire [$second_buffer findITerm A] [list $point $second_point] ${name}_b]]
  return [list [trunk_buffer $trunk_buffer_cell $loads $point $name] $point]
}

set north [join_pair [lrange $ends 0 1] [lrange $ends 2 3] trunk_north]
set south [join_pair [lrange $ends 4 5] [lrange $ends 6 7] trunk_south]
lassign [join_pair $north $south trunk_centre] centre centre_point

# ROOT
# From a buffer at the port, West at the port's height into the channel, then along
# the channel to the centre.
set root_point [list [expr {[lindex $port_point 0] - 2.0}] [lindex $port_point 1]]
set head [repeated_wire [$centre findITerm A] [list $root_point [list $channel_x [lindex $port_point 1]] $centre_point] trunk_root]
set root [trunk_buffer $trunk_buffer_cell [list $head] $root_point trunk_port]

set left {}
foreach iterm [$core_net getITerms] {
  if {[$iterm isInputSignal] && [$iterm getInst] ne $root} {
    lappend left [iterm_name $iterm]
  }
}
if {[llength $left] > 0} {
  error "core_clk sinks left off the trunk: [lrange $left 0 9]"
}
puts [format "core_clk trunk: %d cells, %d nets, centre at %.1f %.1f" \
  [llength $trunk_cells] [llength $trunk_nets] {*}$centre_point]
