source flow/checks/timing_setup.tcl

# LIMITS
# GRAY_SPREAD_LIMIT and GRAY_CROSSING_LIMIT, in ps, can tighten a bound for a trial run
# that must fail. They never loosen one.
set spread_limit 150.0
set crossing_limit 941.0
foreach {name variable} {spread_limit GRAY_SPREAD_LIMIT crossing_limit GRAY_CROSSING_LIMIT} {
  if {[info exists ::env($variable)]} {
    set $name [expr {min([set $name], $::env($variable))}]
  }
}

set failures 0
set report [open $::env(REPORT) w]
proc line {text} {
  global report
  puts $text
  puts $report $text
}

# Early and late data arrival at a pin, in ps from the edge of the launching clock.
proc data_arrival {pin clock} {
  set vertex [lindex [$pin vertices] 0]
  set edge_time [[sta::find_clock $clock] time rise]
  set early ""
  set late ""
  foreach edge {rise fall} {
    foreach side {min max} {
      set paths [$vertex path_iterator $edge $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) \^ (\S+)} [$path tag] -> name next] || $name ne $clock || $next eq "(clock"} {
          continue
        }
        set time [sta::time_sta_ui [expr {[$path arrival] - $edge_time}]]
        if {$side eq "min" && ($early eq "" || $time < $early)} {
          set early $time
        }
        if {$side eq "max" && ($late eq "" || $time > $late)} {
          set late $time
        }
      }
      $paths finish
    }
  }
  return [list $early $late]
}

sta::worst_slack_cmd max

# GRAY POINTER BUSES
# Each bit runs from its pointer flop to the first stage of its synchronizer. The
# spread is taken between the late arrivals of the bits, because early against late
# would count the OCV derate of the clock path that all bits share.
set lanes [expr {[llength $partitions] > 0 ? $partitions : [list ""]}]
set buses {
  write rx core u_eb.write_gray u_eb.u_write_gray_sync
  read core rx u_eb.read_gray u_eb.u_read_gray_sync
}
line "Gray pointer buses of $::env(DESIGN) at $corner, from extracted parasitics"
line "Parasitics: [file tail $::env(SPEF)]"
line ""
line "Arrivals in ps from the launching clock edge, early and late for each bit, and the spread of"
line "the late arrivals against [format %.0f $spread_limit] ps."
line ""
line [format "%-10s %-6s %-18s %5s %10s %10s %10s  %s" lane bus crossing bits earliest latest spread result]
foreach lane $lanes {
  set prefix [expr {$lane eq "" ? "" : "$lane/"}]
  set clocks(rx) [expr {$lane eq "" ? "rx_clk" : "rx_clk[string index $lane end]"}]
  set clocks(core) core_clk
  foreach {bus from to pointer sync} $buses {
    set arrivals {}
    foreach cell [get_cells -hierarchical *_gray*] {
      set name [get_full_name $cell]
      if {[regexp "^[string map {. \\. [ \\[ ] \\]} $prefix$sync].stage\\\[0\\\]\\\[(\\d+)\\\]" $name -> bit]} {
        dict set arrivals $bit [data_arrival [get_pins $name/D] $clocks($from)]
      }
    }
    set bits [dict size $arrivals]
    if {$bits == 0} {
      line "$lane $bus: no synchronizer stage found for $prefix$pointer"
      incr failures
      continue
    }
    set untimed [dict keys [dict filter $arrivals script {bit times} {expr {"" in $times}}]]
    if {[llength $untimed] > 0} {
      line "$lane $bus: no arrival from $clocks($from) at bits $untimed of $prefix$sync"
      incr failures
      continue
    }
    set earliest [tcl::mathfunc::min {*}[lmap {bit times} $arrivals {lindex $times 1}]]
    set latest [tcl::mathfunc::max {*}[lmap {bit times} $arrivals {lindex $times 1}]]
    set spread [expr {$latest - $earliest}]
    set result pass
    if {$spread > $spread_limit} {
      set result FAIL
      incr failures
    }
    line [format "%-10s %-6s %-18s %5d %10.1f %10.1f %10.1f  %s" [expr {$lane eq "" ? "-" : $lane}] \
      $bus "$clocks($from)>$clocks($to)" $bits $earliest $latest $spread $result]
    dict for {bit times} $arrivals {
      line [format "%46s %10.1f %10.1f" "bit $bit" {*}$times]
    }
  }
}

# RX TO CORE CROSSINGS
# The data path of every crossing into core_clk, pointers and buffer words alike, from
# the launching clock pin to the capturing pin, for each lane. At the top the lanes are
# timed flat, so each rx clock reaches core_clk only inside its own partition.
line ""
line [format "%-10s %-18s %8s %10s %10s  %-6s %s" lane crossing paths worst limit result endpoint]
foreach lane $lanes {
  set rx_clock [expr {$lane eq "" ? "rx_clk" : "rx_clk[string index $lane end]"}]
  set ends [find_timing_paths -from [get_clocks $rx_clock] -to [get_clocks core_clk] -path_delay max \
    -group_path_count 100000 -endpoint_path_count 1]
  set worst 0.0
  set worst_end ""
  foreach path_end $ends {
    set delay [sta::time_sta_ui [expr {[$path_end data_arrival_time] - [$path_end source_clk_latency]}]]
    if {$delay > $worst} {
      set worst $delay
      set worst_end [get_full_name [$path_end pin]]
    }
  }
  set result pass
  if {[llength $ends] == 0 || $worst > $crossing_limit} {
    set result FAIL
    incr failures
  }
  line [format "%-10s %-18s %8d %10.1f %10.1f  %-6s %s" [expr {$lane eq "" ? "-" : $lane}] \
    "$rx_clock>core_clk" [llength $ends] $worst $crossing_limit $result $worst_end]
}
close $report

if {$failures > 0} {
  puts "gray bus FAIL: $failures misses"
  exit 1
}
puts "gray bus pass"
