# REGION SPINES
# Each region gets one repeated wire, its spine, from its lane's trunk end past its
# root and its gate clusters. Every branch taps the spine at the point nearest to it
# and reaches its registers' target through a short chain of small delay cells beside
# the tap, so that the long wires are shared and only the chains are private. A group
# of gates gets a small driver of its own beside it. Arrivals are taken at SS as the
# mean of early and late, over a sample of registers.
source flow/top_clock_spine_balance.tcl

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set targets [lane_targets]

# BRANCHES
# Gates are grouped by the arrival that they want, in steps of one delay cell, and
# then by place.
set region_branches {}
set index 0
dict for {region lane} $region_lane {
  set target [lindex $targets $lane]
  if {[dict exists $region_roots $region]} {
    set root [[dict get $region_roots $region] findITerm A]
    dict lappend region_branches $region [list $root [pin_point $root]]
  }
  if {![dict exists $region_gates $region]} {
    continue
  }
  set by_step {}
  foreach gate [dict get $region_gates $region] {
    set wanted [expr {$target - [latency_below $gate]}]
    dict lappend by_step [expr {int(floor($wanted / $spine_delay_delay))}] $gate
  }
  dict for {step gates} $by_step {
    foreach cluster [gate_clusters $gates] {
      set centre [centre_of $cluster]
      insert_buffer -buffer_cell $spine_driver_cell -load_pins [get_pins [lmap gate $cluster {iterm_name $gate}]] \
        -location $centre -buffer_name spine_driver_${region}_${index}_ -net_name spine_driver_${region}_${index}_
      set driver [driver_of [lindex $cluster 0]]
      dict lappend region_branches $region [list [$driver findITerm A] $centre]
      incr index
    }
  }
}

# SPINE GEOMETRY
# A spine runs from its trunk end across at the end's height to the middle of its
# branches, and from there North and South along them as far as the farthest. The
# piece across is left out where the branches lie about the end, as in the logic
# channel.
proc spine_cell {cell point input name} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  $inst setLocation [expr {round([lindex $point 0] * $dbu)}] [expr {round([lindex $point 1] * $dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $inst
}

# Cells at most spine_spacing of wire apart, the first at the start. Returns the arm's
# pieces, each with its net and its span along the arm.
proc spine_arm {input start end name} {
  global spine_spacing spine_buffer_cell
  set points [list $start $end]
  set length [path_length $points]
  set count [expr {max(1, int(ceil($length / $spine_spacing)))}]
  set pieces {}
  for {set cut 0} {$cut < $count} {incr cut} {
    set from [expr {$length * $cut / $count}]
    set cell [spine_cell $spine_buffer_cell [path_point $points $from] $input ${name}_$cut]
    set input [[$cell findITerm Y] getNet]
    lappend pieces [dict create net $input start [path_point $points $from] \
      end [path_point $points [expr {$length * ($cut + 1) / $count}]]]
  }
  return $pieces
}

proc nearest_on {point start end} {
  lassign $point x y
  lassign $start x0 y0
  lassign $end x1 y1
  set nx [expr {min(max($x, min($x0, $x1)), max($x0, $x1))}]
  set ny [expr {min(max($y, min($y0, $y1)), max($y0, $y1))}]
  return [list $nx $ny [expr {abs($x - $nx) + abs($y - $ny)}]]
}

set places {}
set spine_heads {}
set spine_cells 0
set taps_far 0
dict for {region branches} $region_branches {
  set lane [dict get $region_lane $region]
  set end_net [[[lindex $ends [expr {2 * $lane}]] findITerm Y] getNet]
  set end_point [lindex $ends [expr {2 * $lane + 1}]]
  lassign $end_point end_x end_y
  set xs [lsort -real [lmap branch $branches {lindex $branch 1 0}]]
  set ys [lmap branch $branches {lindex $branch 1 1}]
  set spine_x [lindex $xs [expr {[llength $xs] / 2}]]
  if {abs($spine_x - $end_x) < $spine_reach} {
    set spine_x $end_x
  }
  set pieces {}
  set input $end_net
  set start $end_point
  if {$spine_x != $end_x} {
    set start [list $spine_x $end_y]
    set pieces [spine_arm $input $end_point $start spine_${region}_across]
    set input [dict get [lindex $pieces end] net]
  }
  set north [tcl::mathfunc::max $end_y {*}$ys]
  set south [tcl::mathfunc::min $end_y {*}$ys]
  if {$north - $end_y > $spine_reach} {
    lappend pieces {*}[spine_arm $input $start [list $spine_x $north] spine_${region}_north]
  }
  if {$end_y - $south > $spine_reach} {
    lappend pieces {*}[spine_arm $input $start [list $spine_x $south] spine_${region}_south]
  }
  dict set spine_heads $region [lmap piece $pieces {[[[dict get $piece net] getFirstOutput] getInst] findITerm A}]
  if {[llength $pieces] == 0} {
    lappend pieces [dict create net $end_net start $end_point end $end_point]
  }
  incr spine_cells [llength $pieces]

  # Taps
  foreach branch $branches {
    lassign $branch head point
    set best ""
    foreach piece $pieces {
      set near [nearest_on $point [dict get $piece start] [dict get $piece end]]
      if {$best eq "" || [lindex $near 2] < [lindex $best 2]} {
        set best $near
        set net [dict get $piece net]
      }
    }
    if {[lindex $best 2] > $spine_reach} {
      incr taps_far
      puts [format "spine %s: %s is %.1f um from its tap" $region [[$head getInst] getName] [lindex $best 2]]
    }
    $head disconnect
    $head connect $net
    dict set places [[$head getInst] getName] [lrange $best 0 1]
  }
  puts [format "spine %s: %d cells, %d taps, at x %.1f from %.1f to %.1f" \
    $region [llength $pieces] [llength $branches] $spine_x $south $north]
}
puts "$spine_cells spine cells, $taps_far taps farther than $spine_reach um from their branch"

# DELAY CHAINS
# The first pass puts each chain beside its tap, and the later ones correct it on the
# measured delays of its cells.
estimate_parasitics -placement
balance_branches $places
estimate_parasitics -placement
balance_branches

# SPINE START
# A region whose branches still come late on taps without delay cells, such as the
# large gated trees of the East strip behind the piece across, takes its spine from
# the trunk net into its end instead, one trunk cell earlier, and its chains are
# balanced again.
estimate_parasitics -placement
set targets [lane_targets]
set late_regions {}
foreach branch [spine_branches] {
  if {[llength [dict get $branch chain]] == 0 && [branch_offset $branch $targets] > $balance_tolerance} {
    dict set late_regions [dict get $branch region] 1
  }
}
dict for {region flag} $late_regions {
  set lane [dict get $region_lane $region]
  set end_net [[[lindex $ends [expr {2 * $lane}]] findITerm Y] getNet]
  set upper_net [[[lindex $ends [expr {2 * $lane}]] findITerm A] getNet]
  foreach input [dict get $spine_heads $region] {
    if {[$input getNet] eq $end_net} {
      $input disconnect
      $input connect $upper_net
    }
  }
  puts "spine $region starts on [$upper_net getName]"
}
if {[dict size $late_regions] > 0} {
  estimate_parasitics -placement
  balance_branches
  estimate_parasitics -placement
  balance_branches
}
