source flow/platform.tcl
source flow/settings/$::env(DESIGN).tcl

read_lef $tech_lef
foreach lef [concat [vt_lefs $vt_flavors] $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# The supply straps and pins would hide the cells, so this copy drops them before
# drawing.
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
    foreach bterm [$net getBTerms] {
      foreach pin [$bterm getBPins] {
        odb::dbBPin_destroy $pin
      }
    }
  }
}
# A placement picture leaves out the wires and shows the regions that hold the units.
set options {}
if {[info exists ::env(PICTURE_VIEW)] && $::env(PICTURE_VIEW) eq "placement"} {
  foreach {control value} {Nets/Signal false Nets/Clock false Nets/Power false Nets/Ground false Misc/Regions true} {
    lappend options -display_option [list $control $value]
  }
}

# A clock picture shows the wires of the clock trees alone. The DEF marks only some
# of them as clock nets, so every net reached from a clock port through buffers,
# inverters and clock gates is marked here first.
if {[info exists ::env(PICTURE_VIEW)] && $::env(PICTURE_VIEW) eq "clock"} {
  set block [ord::get_db_block]
  set nets {}
  foreach bterm [$block getBTerms] {
    if {[string match *clk* [$bterm getName]] && [$bterm getNet] ne "NULL"} {
      lappend nets [$bterm getNet]
    }
  }
  while {[llength $nets] > 0} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {[$net getSigType] eq "CLOCK" && [info exists seen([$net getName])]} {
      continue
    }
    set seen([$net getName]) 1
    $net setSigType CLOCK
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|ICG)} [$master getName]]} {
        continue
      }
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  foreach {control value} {Nets/Signal false Nets/Power false Nets/Ground false Nets/Clock true} {
    lappend options -display_option [list $control $value]
  }
}

# PICTURE_PIXELS sets the longer side of the picture, and otherwise PICTURE_RESOLUTION
# the microns a pixel.
set resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 0.1}]
if {[info exists ::env(PICTURE_PIXELS)]} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set longer [expr {max([$die dx], [$die dy]) / double([$block getDefUnits])}]
  set resolution [expr {$longer / $::env(PICTURE_PIXELS)}]
}
save_image {*}$options -resolution $resolution $::env(PICTURE_PNG)
