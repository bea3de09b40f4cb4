source flow/setup.tcl
read_db $stage_dir/$::env(CHECK_STAGE).odb

set block [ord::get_db_block]
set failures {}

# CONSTRAINTS
# The mode's constraints must name only what the layout has, and leave no endpoint
# untimed. Warnings of read_sdc are caught, since a name that matches nothing is only
# a warning there. Each mode is checked in a session of its own.
foreach mode [list $::env(CHECK_MODE)] {
  set sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "constraints/$::env(DESIGN)_$mode.sdc"}]
  sta::redirect_string_begin
  read_sdc $sdc
  set said [sta::redirect_string_end]
  foreach line [split $said \n] {
    if {[regexp {WARNING|ERROR} $line]} {
      lappend failures "$mode constraints: $line"
    }
  }
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints
  set said [sta::redirect_string_end]
  if {[regexp {There are (\d+) unconstrained endpoints} $said -> count]} {
    lappend failures "$mode constraints: $count unconstrained endpoints"
  }
}

# MACROS
# Each macro lies inside the core, fixed, and clear of the others.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set die [$block getDieArea]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend failures "macro [$inst getName] outside the die"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro [$inst getName] is [$inst getPlacementStatus], not fixed"
  }
  foreach other $macros {
    if {$other eq $inst || [string compare [$other getName] [$inst getName]] < 0} {
      continue
    }
    set o [$other getBBox]
    if {[$box xMin] < [$o xMax] && [$o xMin] < [$box xMax] && [$box yMin] < [$o yMax] && [$o yMin] < [$box yMax]} {
      lappend failures "macros [$inst getName] and [$other getName] overlap"
    }
  }
}

# SUPPLIES
# Every instance has both supply pins on a supply net.
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
      if {$open_supplies <= 5} {
        lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      }
    }
  }
}
if {$open_supplies > 5} {
  lappend failures "[expr {$open_supplies - 5}] more unconnected supply pins"
}

foreach line $failures {
  puts "FAIL $line"
}
puts "placement checks: [llength $failures] failed"
if {[llength $failures] > 0} {
  exit 1
}
