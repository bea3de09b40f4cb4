source flow/platform.tcl
source flow/settings/$::env(LEVEL).tcl

set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
set views $::env(VIEWS)
set faults {}

# Runs one reading step and keeps what it printed. An error, or a warning of any kind,
# is a fault of the views. ORD-2056 names the kit's cells that have no LEF, and is
# left out because every instance is held to its LEF and Liberty below.
proc step {label script} {
  global faults
  sta::redirect_string_begin
  set failed [catch {uplevel #0 $script} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$failed} {
    lappend faults "$label: $message"
  }
  foreach line [split $text \n] {
    if {[regexp {^\s*(\[(WARNING|ERROR) |(Warning|Error):)} $line] && ![string match *ORD-2056* $line]} {
      lappend faults "$label: [string trim $line]"
    }
  }
  return $text
}

proc fault {text} {
  global faults
  lappend faults $text
}

# KIT VIEWS
read_lef $tech_lef
foreach lef [concat [vt_lefs $vt_flavors] $::env(KIT_MACRO_LEFS)] {
  read_lef $lef
}
foreach lib [concat [vt_libraries $vt_flavors $corner] $::env(KIT_MACRO_LIBS)] {
  read_liberty $lib
}

# DELIVERED VIEWS
# The level's own abstract and timing view are read beside its netlist, so that their
# pins can be held to its ports. A partition comes in through its views alone.
set blocks [list $level]
if {[info exists partition_master]} {
  lappend blocks $partition_master
}
foreach block $blocks {
  step "$block LEF" [list read_lef $views/$block/$block.lef]
  step "$block Liberty" [list read_liberty $views/$block/${block}_$corner.lib]
}
step "$level netlist" [list read_verilog $views/$level/$level.v]
step "$level link" [list link_design $level]

# INSTANCES
set block_insts [llength [[ord::get_db_block] getInsts]]
set cells [get_cells *]
if {[llength $cells] == 0 || [llength $cells] != $block_insts} {
  fault "link: [llength $cells] instances in the timer, $block_insts in the database"
}
set unlinked 0
foreach cell $cells {
  if {[get_property $cell liberty_cell] in {"" NULL}} {
    incr unlinked
    if {$unlinked <= 5} {
      fault "link: [get_full_name $cell] ([get_property $cell ref_name]) has no Liberty cell"
    }
  }
}
if {$unlinked > 5} {
  fault "link: [expr {$unlinked - 5}] more instances have no Liberty cell"
}

# PORTS AGAINST ABSTRACT AND TIMING VIEW
set ports [lsort [lmap port [get_ports *] {get_name $port}]]
set master [[ord::get_db] findMaster $level]
set lef_pins {}
if {$master eq "NULL"} {
  fault "$level LEF: no macro $level"
} else {
  foreach term [$master getMTerms] {
    if {[$term getSigType] ni {POWER GROUND}} {
      lappend lef_pins [$term getName]
    }
  }
}
set lib_pins {}
set lib_cell [get_lib_cells -quiet */$level]
if {[llength $lib_cell] != 1} {
  fault "$level Liberty: [llength $lib_cell] cells named $level"
} else {
  foreach pin [get_lib_pins -of_objects $lib_cell] {
    if {![$pin is_bus]} {
      lappend lib_pins [get_name $pin]
    }
  }
}
foreach {view names} [list LEF $lef_pins Liberty $lib_pins] {
  set missing {}
  foreach name $ports {
    if {$name ni $names} {
      lappend missing $name
    }
  }
  set extra {}
  foreach name $names {
    if {$name ni $ports} {
      lappend extra $name
    }
  }
  if {[llength $missing] > 0} {
    fault "$level $view: lacks ports [lrange $missing 0 4] ([llength $missing] in all)"
  }
  if {[llength $extra] > 0} {
    fault "$level $view: has pins that the netlist lacks [lrange $extra 0 4] ([llength $extra] in all)"
  }
}

# PARASITICS
# A net with a driver and no load has no wire, so only loaded nets must be annotated.
step "$level SPEF" [list read_spef $views/$level/${level}_$corner.spef]
set text [step "$level annotation" {report_parasitic_annotation -report_unannotated}]
set unannotated 0
set section ""
foreach line [split $text \n] {
  if {[regexp {^Found (\d+) (partially )?unannotated drivers} $line -> count partly]} {
    set section [expr {$partly eq "" ? "none" : "partly"}]
    continue
  }
  set name [string trim $line]
  if {$name eq "" || $section eq ""} {
    continue
  }
  if {$section eq "partly"} {
    fault "SPEF: $name is partly annotated"
    continue
  }
  set driver [get_pins -quiet $name]
  if {$driver ne ""} {
    set net [get_nets -quiet -of_objects $driver]
  } else {
    set net [get_nets -quiet $name]
  }
  set loads 0
  if {$net ne ""} {
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[get_property $pin direction] eq "input"} {
        incr loads
      }
    }
    foreach port [get_ports -quiet -of_objects $net] {
      if {[get_property $port direction] eq "output"} {
        incr loads
      }
    }
  }
  if {$loads > 0} {
    incr unannotated
    if {$unannotated <= 5} {
      fault "SPEF: the net of $name has $loads loads and no parasitics"
    }
  }
}
if {$unannotated > 5} {
  fault "SPEF: [expr {$unannotated - 5}] more loaded nets have no parasitics"
}

# CONSTRAINTS
# The delivered constraints must stand alone, so nothing may be sourced while they are
# read.
rename ::source ::view_source
proc ::source {args} {
  error "the constraints source [lindex $args end]"
}
step "$mode SDC" [list read_sdc $views/$level/${level}_${mode}_$corner.sdc]
rename ::source {}
rename ::view_source ::source

step "$mode check_setup" {check_setup -verbose}

# RESULT
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
foreach text $faults {
  puts "fault: $text"
}
set summary [format "%d instances, %d ports, setup WNS %.1f ps, hold WNS %.1f ps" \
  [llength $cells] [llength $ports] $setup $hold]
if {[llength $faults] > 0} {
  puts "read views $level $mode $corner: FAIL, [llength $faults] faults, first: [lindex $faults 0]"
  exit 1
}
puts "read views $level $mode $corner: pass, $summary"
