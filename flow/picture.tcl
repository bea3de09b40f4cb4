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
set resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 0.1}]
save_image -resolution $resolution $::env(PICTURE_PNG)
