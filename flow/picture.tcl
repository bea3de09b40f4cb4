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
