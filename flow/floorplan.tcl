source flow/setup.tcl

read_lef $tech_lef
foreach lef [concat [vt_lefs $vt_flavors] $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_verilog $stage_dir/synth.v
link_design $::env(DESIGN)
read_sdc $::env(SDC_FILE)
source $rc_script
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# CELL AREA
# The core is sized for the netlist after the scan swap, which makes every flop larger.
set db [ord::get_db]
set scan_master [$db findMaster SDFHx1_ASAP7_75t_R]
set flop_master [$db findMaster DFFHQNx1_ASAP7_75t_R]
set scan_growth [expr {([$scan_master getWidth] - [$flop_master getWidth]) * [$scan_master getHeight] / double($dbu * $dbu)}]

set cell_area 0.0
set flops 0
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $sram_master} {
    lappend srams $inst
    continue
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[string match DFFHQNx1_* [$master getName]]} {
    incr flops
  }
}
set cell_area [expr {$cell_area + $flops * $scan_growth}]
puts "cells [llength [$block getInsts]], flops $flops, cell area after scan [format %.1f $cell_area] um2"

# OUTLINE
# The SRAMs stand in one row along the North edge, each with its pin channel on the
# left, and the row spans the core width. The logic fills the core below that row at
# the target utilization, so the core side s solves s^2 = s * (h + halo) + area / u.
# A core narrower than the SRAM row at its least channel gets that width and the
# height that the area needs. The row count is kept even.
set sram_count [llength $srams]
set sram_width 0.0
set sram_height 0.0
if {$sram_count > 0} {
  set sram_lib_master [[lindex $srams 0] getMaster]
  set sram_width [expr {[$sram_lib_master getWidth] / double($dbu)}]
  set sram_height [expr {[$sram_lib_master getHeight] / double($dbu)}]
}
set logic_area [expr {$cell_area / $utilization}]
set band [expr {$sram_count > 0 ? $sram_height + $sram_halo : 0.0}]
set side [expr {($band + sqrt($band * $band + 4 * $logic_area)) / 2}]
set least_width [expr {$sram_count * ($sram_width + $least_channel)}]

set site_width 0.054
set core_width [expr {ceil(max($side, $least_width) / $site_width) * $site_width}]
set core_height [expr {$band + $logic_area / $core_width}]
set rows [expr {2 * int(ceil($core_height / (2 * $row_height)))}]
set core_height [expr {$rows * $row_height}]
set die_x [expr {$core_width + 2 * $core_margin}]
set die_y [expr {$core_height + 2 * $core_margin}]
puts "derived die [format %.3f $die_x] x [format %.3f $die_y] um"

# The outline was frozen with the RTL, and the top is planned around it, so a later
# netlist keeps it and takes a little more utilization.
if {[info exists frozen_die]} {
  lassign $frozen_die die_x die_y
  set core_width [expr {$die_x - 2 * $core_margin}]
  set rows [expr {int(round(($die_y - 2 * $core_margin) / $row_height))}]
  set core_height [expr {$rows * $row_height}]
}
puts "die [format %.3f $die_x] x [format %.3f $die_y] um, $rows rows"

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_x $die_y] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $tracks_script

# SRAMS
# The channel width is spread so that the last SRAM ends at the East edge of the core,
# since a row piece shorter than a tap span beside it would get no tap.
set core_lx $core_margin
set core_uy [expr {$core_margin + $core_height}]
if {$sram_count > 0} {
  set channel [expr {($core_width - $sram_count * $sram_width) / $sram_count}]
  # Placement snaps the SRAMs upward to their pin pitch, so the row is set one step low.
  set macro_pitch_y 0.048
  set ordered [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $srams]
  set column 0
  foreach inst $ordered {
    set x [expr {$core_lx + $channel + $column * ($sram_width + $channel)}]
    set y [expr {floor(($core_uy - $sram_height) / $macro_pitch_y) * $macro_pitch_y}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $sram_orientation
    $inst setPlacementStatus FIRM
    incr column
  }
  puts "SRAM channel [format %.3f $channel] um"
} else {
  set channel 0.0
}

# ROUTING LAYERS
set_routing_layers -signal $signal_min_layer-$max_layer -clock $signal_min_layer-$max_layer

# TAPS
# The horizontal halo equals the channel, so no rows are left between the SRAMs.
tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
  -halo_width_x $channel -halo_width_y $sram_halo

# PINS
set rx_pins {}
set core_pins {}
set scan_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[string match rx_* $name]} {
    lappend rx_pins $name
  } elseif {[string match scan_* $name]} {
    lappend scan_pins $name
  } else {
    lappend core_pins $name
  }
}

# The read enable enters at mid-height, closest to the release flop of the top.
place_pin -pin_name eb_rd_en -layer $east_pin_layer -location [list $die_x [expr {$die_y / 2}]] -force_to_die_boundary
set core_pins [lsearch -all -inline -not -exact $core_pins eb_rd_en]

set_io_pin_constraint -pin_names $rx_pins -region left:*
set_io_pin_constraint -pin_names $core_pins -region right:*
set_io_pin_constraint -pin_names $scan_pins -region bottom:*
place_pins -hor_layers $east_pin_layer -ver_layers $south_pin_layer -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks

# UTILIZATION
# Standard cells, taps included, over the core less the SRAMs and their halos.
set std_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set std_area [expr {$std_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
set std_area [expr {$std_area + $flops * $scan_growth}]
set free_area [expr {$core_width * $core_height - $sram_count * ($sram_width + $channel) * $band}]
puts "utilization [format %.1f [expr {100 * $std_area / $free_area}]]% of [format %.1f $free_area] um2, scan flops counted"

write_stage 1_floorplan
