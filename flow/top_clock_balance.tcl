# CLOCK BALANCE
# Measures for the top's core clock tree, and the move of each branch of a region's
# delay line to the tap that brings its registers nearest to the partitions'
# registers without passing them. The
# clock tree stage uses it on estimated wires, and detailed routing again on
# extracted ones. Objects are found by their names: trunk_end<lane> for the H's ends,
# line_<region>_<tap>_ for the cells of a region's delay line, and branch_<region>_*
# and region_root_<region> for the branches on its taps.

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc slow_arrival {pin_name} {
  with_output_to_variable text {report_arrival -scene SS -digits 2 [get_pins $pin_name]}
  if {![regexp {\^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
    error "no slow-corner clock arrival at $pin_name"
  }
  return [expr {($early + $late) / 2.0}]
}

proc slow_slew {pin_name} {
  with_output_to_variable text {report_slews -scenes SS -digits 2 [get_pins $pin_name]}
  if {![regexp {\^ [-\d.]+:([-\d.]+)} $text -> slew]} {
    error "no slow-corner slew at $pin_name"
  }
  return $slew
}

proc net_arrival {net} {
  return [slow_arrival [iterm_name [$net getFirstOutput]]]
}

# The latest register of a partition after its pin, from the slow view's
# max_clock_tree_path at the pin's slew
proc partition_insertion {lib_file slew} {
  set file [open $lib_file]
  set text [read $file]
  close $file
  set pattern {pin\("core_clk"\) \{.*?timing_type : max_clock_tree_path;\s*cell_rise\((\w+)\) \{\s*values\("([^"]+)"\)}
  if {![regexp $pattern $text -> template values]} {
    error "no max_clock_tree_path at core_clk in $lib_file"
  }
  set pattern [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\) \{[^\}]*index_1\("([^"]+)"\)}]
  if {![regexp $pattern $text -> index]} {
    error "no template $template in $lib_file"
  }
  set index [split $index ,]
  set values [split $values ,]
  foreach a [lrange $index 0 end-1] b [lrange $index 1 end] va [lrange $values 0 end-1] vb [lrange $values 1 end] {
    if {$slew <= $b} {
      return [expr {$va + ($vb - $va) * ($slew - $a) / ($b - $a)}]
    }
  }
  return [lindex $values end]
}

proc output_net {iterm} {
  set inst [$iterm getInst]
  set output [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]
  return [[$inst findITerm $output] getNet]
}

# Register clock pins below a net, through buffers and gates
proc registers_below {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] || [string match INV* $master] || [string match ICG* $master]} {
      lappend pins {*}[registers_below [output_net $iterm]]
    } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
      lappend pins [iterm_name $iterm]
    }
  }
  return $pins
}

# Mean arrival over a sample of pins
proc mean_arrival {pins} {
  set step [expr {max(1, [llength $pins] / 40)}]
  set sum 0.0
  set count 0
  for {set i 0} {$i < [llength $pins]} {incr i $step} {
    set sum [expr {$sum + [slow_arrival [lindex $pins $i]]}]
    incr count
  }
  return [expr {$sum / $count}]
}

# Time from a pin to the registers below the cell that it feeds
proc latency_below {iterm} {
  set pins [registers_below [output_net $iterm]]
  return [expr {[mean_arrival $pins] - [slow_arrival [iterm_name $iterm]]}]
}

# Partitions from North to South
proc partitions_by_lane {} {
  set lanes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::partition_master} {
      lassign [[$inst findITerm core_clk] getAvgXY] found x y
      lappend lanes [list $inst $y]
    }
  }
  return [lmap entry [lsort -integer -decreasing -index 1 $lanes] {lindex $entry 0}]
}

# The wanted mean arrival of each lane's registers: the partition's pin and its
# insertion from the slow view, less top_register_lead
proc lane_targets {} {
  set lane_view [lsearch -inline $::env(MACRO_LIBS) *${::partition_master}_SS.lib]
  set targets {}
  foreach partition [partitions_by_lane] {
    set pin [$partition getName]/core_clk
    lappend targets [expr {[slow_arrival $pin] + [partition_insertion $lane_view [slow_slew $pin]] \
      - $::top_register_lead}]
  }
  return $targets
}

# Each region's taps, from its lane's trunk end along its line
proc region_taps {} {
  set block [ord::get_db_block]
  set ends {}
  set lines {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^trunk_end(\d+)_\d+$} $name -> lane]} {
      dict set ends $lane [[$inst findITerm Y] getNet]
    } elseif {[regexp {^line_(lane(\d+)_\w+?)_(\d+)_\d+$} $name -> region lane tap]} {
      dict set lines $region $tap [[$inst findITerm Y] getNet]
      dict set lines $region lane $lane
    }
  }
  set taps {}
  dict for {region line} $lines {
    # The trunk nets into the end come first, beside the end, for branches whose trees
    # are too slow even for the end's own net.
    set end_net [dict get $ends [dict get $line lane]]
    set end_input [[[$end_net getFirstOutput] getInst] findITerm A]
    set upper_input [[[[$end_input getNet] getFirstOutput] getInst] findITerm A]
    set nets [list [$upper_input getNet] [$end_input getNet] $end_net]
    set tap 1
    while {[dict exists $line $tap]} {
      lappend nets [dict get $line $tap]
      incr tap
    }
    dict set taps $region [dict create lane [dict get $line lane] nets $nets]
  }
  return $taps
}

# BALANCE
# Each branch moves to the latest tap that brings its registers no later than its
# lane's target, give or take balance_tolerance. Returns the nets whose loads changed.
proc balance_branches {} {
  set targets [lane_targets]
  set changed {}
  set moved 0
  set count 0
  set offsets {}
  dict for {region taps} [region_taps] {
    set nets [dict get $taps nets]
    set target [lindex $targets [dict get $taps lane]]
    set arrivals [lmap net $nets {net_arrival $net}]
    set heads {}
    set index 0
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set name [[$iterm getInst] getName]
        if {[$iterm isInputSignal] && ([string match branch_${region}_* $name] || [string match region_root_${region}_* $name])} {
          lappend heads [list $iterm $index]
        }
      }
      incr index
    }
    foreach entry $heads {
      lassign $entry head tap
      incr count
      set offset [expr {[mean_arrival [registers_below [output_net $head]]] - $target}]
      set wanted [expr {[lindex $arrivals $tap] - $offset}]
      set best 0
      set index 0
      foreach arrival $arrivals {
        if {$arrival <= $wanted + $::balance_tolerance} {
          set best $index
        }
        incr index
      }
      if {$best != $tap} {
        # The trunk's cells and nets are held, and are let go for the move alone.
        set held [list [$head getInst] [lindex $nets $tap] [lindex $nets $best]]
        set flags [lmap object $held {$object isDoNotTouch}]
        foreach object $held {
          $object setDoNotTouch 0
        }
        $head disconnect
        $head connect [lindex $nets $best]
        foreach object $held flag $flags {
          $object setDoNotTouch $flag
        }
        dict set changed [[lindex $nets $tap] getName] [lindex $nets $tap]
        dict set changed [[lindex $nets $best] getName] [lindex $nets $best]
        incr moved
        set offset [expr {$offset + [lindex $arrivals $best] - [lindex $arrivals $tap]}]
      }
      lappend offsets $offset
    }
  }
  # Line cells past the last tap in use are taken out.
  set trimmed 0
  dict for {region taps} [region_taps] {
    set nets [dict get $taps nets]
    while {[llength $nets] > 3 && [[lindex $nets end] getITermCount] == 1} {
      set cell [[[lindex $nets end] getFirstOutput] getInst]
      set input [[$cell findITerm A] getNet]
      $input setDoNotTouch 0
      $cell setDoNotTouch 0
      [lindex $nets end] setDoNotTouch 0
      dict unset changed [[lindex $nets end] getName]
      odb::dbNet_destroy [lindex $nets end]
      odb::dbInst_destroy $cell
      $input setDoNotTouch 1
      dict set changed [$input getName] $input
      set nets [lrange $nets 0 end-1]
      incr trimmed
    }
  }
  puts [format "clock balance: %d of %d branches moved, %d line cells taken out, registers %.1f to %.1f ps from their targets by the tap arrivals" \
    $moved $count $trimmed [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
  return [dict values $changed]
}
