source flow/top_clock_balance.tcl

# SPINE BRANCHES
# A branch is a region root or a gate driver (spine_driver_<region>_*), the run of
# spine_delay_ cells above it, and the spine net above that run, its tap.
proc spine_branches {} {
  set branches {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(?:spine_driver|region_root)_(lane(\d+)_[a-z]+)_} [$inst getName] -> region lane]} {
      continue
    }
    set head [$inst findITerm A]
    set chain {}
    set net [$head getNet]
    while {1} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![string match spine_delay_* [[$driver getInst] getName]]} {
        break
      }
      set chain [linsert $chain 0 [$driver getInst]]
      set net [[[$driver getInst] findITerm A] getNet]
    }
    lappend branches [dict create region $region lane $lane head $head chain $chain tap $net]
  }
  return $branches
}

proc inst_point {inst} {
  set dbu [[ord::get_db_block] getDefUnits]
  lassign [$inst getLocation] x y
  return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# Delay cells go in at the top of the chain, beside the tap. Once the tree stands its
# nets are held, and are let go for the insertion alone, and the new cells are held
# as the tap is.
proc chain_add {branch count point} {
  global spine_delay_cell spine_delay_pitch
  set chain [dict get $branch chain]
  set first [expr {[llength $chain] > 0 ? [[lindex $chain 0] findITerm A] : [dict get $branch head]}]
  set tap [dict get $branch tap]
  set new {}
  set held [list $tap [$first getInst]]
  set flags [lmap object $held {$object isDoNotTouch}]
  foreach object $held {
    $object setDoNotTouch 0
  }
  lassign $point x y
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -buffer_cell $spine_delay_cell -load_pins [get_pins [iterm_name $first]] \
      -location [list [expr {$x - ($index + 1) * $spine_delay_pitch}] $y] \
      -buffer_name spine_delay_[dict get $branch region]_ -net_name spine_delay_[dict get $branch region]_
    set cell [[[$first getNet] getFirstOutput] getInst]
    lappend new [$first getNet]
    set first [$cell findITerm A]
  }
  foreach object $held flag $flags {
    $object setDoNotTouch $flag
  }
  foreach net $new {
    $net setDoNotTouch [lindex $flags 0]
    [[$net getFirstOutput] getInst] setDoNotTouch [lindex $flags 0]
  }
  return $new
}

# Delay cells come out at the top of the chain, and their loads move up to the tap.
proc chain_remove {branch count} {
  set tap [dict get $branch tap]
  foreach cell [lrange [dict get $branch chain] 0 [expr {$count - 1}]] {
    set output [[$cell findITerm Y] getNet]
    foreach object [list $tap $cell $output] {
      $object setDoNotTouch 0
    }
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        set load [$iterm getInst]
        set flag [$load isDoNotTouch]
        $load setDoNotTouch 0
        $iterm disconnect
        $iterm connect $tap
        $load setDoNotTouch $flag
      }
    }
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $output
    $tap setDoNotTouch 1
  }
}

# What the registers below a branch lag their lane's target by
proc branch_offset {branch targets} {
  set target [lindex $targets [dict get $branch lane]]
  return [expr {[mean_arrival [registers_below [output_net [dict get $branch head]]]] - $target}]
}

# BALANCE
# Each chain takes the number of cells that brings its registers latest but no later
# than the lane's target plus balance_tolerance. A cell's delay is measured on the
# chain where it has cells. Places, where given, map a head's instance name to its tap
# point, for the first cells of a chain. Returns the nets whose loads changed.
proc balance_branches {{places {}}} {
  global spine_delay_delay balance_tolerance
  set targets [lane_targets]
  set changed {}
  set added 0
  set removed 0
  set late {}
  set offsets {}
  # Every branch is measured before any chain changes, since a change leaves the
  # estimates of its nets stale.
  set measured {}
  foreach branch [spine_branches] {
    set chain [dict get $branch chain]
    set offset [branch_offset $branch $targets]
    set step $spine_delay_delay
    if {[llength $chain] > 0} {
      set top [iterm_name [[lindex $chain 0] findITerm A]]
      set bottom [iterm_name [[lindex $chain end] findITerm Y]]
      set step [expr {([slow_arrival $bottom] - [slow_arrival $top]) / [llength $chain]}]
    }
    lappend measured [list $branch $offset $step]
  }
  foreach entry $measured {
    lassign $entry branch offset step
    set head [dict get $branch head]
    set chain [dict get $branch chain]
    set count [expr {max(-[llength $chain], int(floor(($balance_tolerance - $offset) / $step)))}]
    set tap [dict get $branch tap]
    if {$count > 0} {
      set name [[$head getInst] getName]
      if {[dict exists $places $name]} {
        set point [dict get $places $name]
      } elseif {[llength $chain] > 0} {
        set point [inst_point [lindex $chain 0]]
      } else {
        set point [inst_point [$head getInst]]
      }
      foreach net [chain_add $branch $count $point] {
        dict set changed [$net getName] $net
      }
      incr added $count
    } elseif {$count < 0} {
      chain_remove $branch [expr {-$count}]
      incr removed [expr {-$count}]
    }
    if {$count != 0} {
      dict set changed [$tap getName] $tap
    }
    set offset [expr {$offset + $count * $step}]
    if {$offset > $balance_tolerance} {
      lappend late [format "%s %.1f" [[$head getInst] getName] $offset]
    }
    lappend offsets $offset
  }
  puts [format "spine balance: %d branches, %d delay cells added, %d taken out, registers %.1f to %.1f ps from their targets by the measured steps" \
    [llength $offsets] $added $removed [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
  foreach entry $late {
    puts "spine balance: late on its tap with no delay cells, $entry ps"
  }
  return [dict values $changed]
}

# CELL SIZES
# Each spine cell and gate driver takes the smallest of its list of cells that keeps
# the slew at its loads within spine_driver_slew, once the SRAM clock buffers hang on
# some of them.
proc size_spine_cells {pattern cells} {
  global spine_driver_slew
  set db [ord::get_db]
  set drivers {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend drivers $inst
      $inst swapMaster [$db findMaster [lindex $cells 0]]
    }
  }
  for {set size 1} {$size < [llength $cells]} {incr size} {
    estimate_parasitics -placement
    set slow {}
    foreach inst $drivers {
      if {[[$inst getMaster] getName] ne [lindex $cells [expr {$size - 1}]]} {
        continue
      }
      set worst 0.0
      foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
          set worst [expr {max($worst, [slow_slew [iterm_name $iterm]])}]
        }
      }
      if {$worst > $spine_driver_slew} {
        lappend slow $inst
      }
    }
    if {[llength $slow] == 0} {
      break
    }
    foreach inst $slow {
      $inst swapMaster [$db findMaster [lindex $cells $size]]
    }
  }
  estimate_parasitics -placement
  set sizes {}
  foreach inst $drivers {
    dict incr sizes [[$inst getMaster] getName]
  }
  puts "$pattern sizes: $sizes"
}
