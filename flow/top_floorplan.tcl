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

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc to_um {value} {
  return [expr {$value / double([[ord::get_db_block] getDefUnits])}]
}

proc to_dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDefUnits])}]
}

# PARTITIONS AND SRAMS
# A window-buffer macro serves lane index/2, and bank index%2 of that lane, since
# lane words alternate between the two macros of their lane.
set partitions {}
set srams {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {$master eq $partition_master && [regexp {(\d+)$} $name -> lane]} {
    set partition($lane) $inst
    lappend partitions $lane
  } elseif {$master eq $sram_master && [regexp {g_macro\\?\[(\d+)\\?\]} $name -> index]} {
    set sram([expr {$index / 2}],[expr {$index % 2}]) $inst
    lappend srams $index
  }
}
set lanes [llength $partitions]
if {$lanes != 4 || [llength $srams] != 8} {
  error "found $lanes partitions and [llength $srams] window-buffer macros"
}

set lane_width [to_um [[$partition(0) getMaster] getWidth]]
set lane_height [to_um [[$partition(0) getMaster] getHeight]]
set sram_width [to_um [[$sram(0,0) getMaster] getWidth]]
set sram_height [to_um [[$sram(0,0) getMaster] getHeight]]
puts "partition [format %.3f $lane_width] x [format %.3f $lane_height] um, SRAM [format %.3f $sram_width] x [format %.3f $sram_height] um"

# OUTLINE
# From West to East: the port buffer strip, the partition column, the west SRAM column,
# the logic channel, the east SRAM column and the strip for the scheduler. The channels
# between partitions are whole row pairs, so every partition starts on a row of the
# same orientation.
set site_width 0.054
set channel_rows [expr {2 * int(ceil($partition_channel / (2 * $row_height)))}]
set channel [expr {$channel_rows * $row_height}]
# One pin pitch more leaves room for rounding each partition origin to it.
set core_height [expr {$lanes * $lane_height + ($lanes - 1) * $channel + 0.048}]
set rows [expr {2 * int(ceil($core_height / (2 * $row_height) - 1e-6))}]
set core_height [expr {$rows * $row_height}]

# The partition's pins lie on its own M4 and M5 tracks, so its origin keeps to their
# 48 nm pitch, which starts at the same offset at both levels. Off that pitch the
# router finds no access to any of its pins.
set pin_pitch [to_dbu 0.048]
proc on_pin_pitch {value} {
  global pin_pitch
  return [to_um [expr {(([to_dbu $value] + $pin_pitch / 2) / $pin_pitch) * $pin_pitch}]]
}

set partition_x [on_pin_pitch [expr {$core_margin + $port_strip}]]
set west_x [expr {$partition_x + $lane_width + $partition_gap}]
set east_x [expr {$west_x + $sram_width + $logic_channel}]
set strip_x [expr {$east_x + $sram_width + $east_gap}]
set core_width [expr {ceil(($strip_x + $east_strip - $core_margin) / $site_width) * $site_width}]
set strip_x [expr {$core_margin + $core_width - $east_strip}]
set die_x [expr {$core_width + 2 * $core_margin}]
set die_y [expr {$core_height + 2 * $core_margin}]
puts "die [format %.3f $die_x] x [format %.3f $die_y] um, $rows rows, channels [format %.2f $channel] um"

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_x $die_y] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $tracks_script

# MACROS
# Lane 0 is at the North end. Each lane's two SRAMs stand beside its partition, centred
# on it, and the west column is mirrored so that the pins of both columns face the
# logic channel.
set core_ly $core_margin
set macro_pitch_y 0.048
foreach lane $partitions {
  set y [on_pin_pitch [expr {$core_ly + ($lanes - 1 - $lane) * ($lane_height + $channel)}]]
  set partition_y($lane) $y
  place_macro -macro_name [$partition($lane) getName] -location [list $partition_x $y] -orientation R0 -exact

  set sram_y [expr {floor(($y + ($lane_height - $sram_height) / 2) / $macro_pitch_y) * $macro_pitch_y}]
  place_macro -macro_name [$sram($lane,0) getName] -location [list $west_x $sram_y] -orientation MY
  place_macro -macro_name [$sram($lane,1) getName] -location [list $east_x $sram_y] -orientation R0
  foreach inst [list $partition($lane) $sram($lane,0) $sram($lane,1)] {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts "[$inst getName] [$inst getOrient] at [format %.3f [to_um [$box xMin]]] [format %.3f [to_um [$box yMin]]]"
  }
}

# ROUTING LAYERS
set_routing_layers -signal $signal_min_layer-$max_layer -clock $signal_min_layer-$max_layer

# TAPS
tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
  -halo_width_x $sram_halo -halo_width_y $sram_halo

# RELEASE FLOP SEARCH
# The release flop is the one flop that drives the read enable pins of every partition,
# through inverters or buffers at most.
proc signal_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

proc is_register {inst} {
  return [expr {[$inst findITerm CLK] ne "NULL" || [[$inst getMaster] isBlock]}]
}

proc driving_flop {iterm} {
  set net [$iterm getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "no driver on [$net getName]"
    }
    set inst [$driver getInst]
    if {[is_register $inst]} {
      return $inst
    }
    set inputs [signal_inputs $inst]
    if {[llength $inputs] != 1} {
      error "[$inst getName] is not a buffer on the read enable"
    }
    set net [[lindex $inputs 0] getNet]
  }
}

set release_flop [driving_flop [$partition(0) findITerm eb_rd_en]]
foreach lane $partitions {
  if {[driving_flop [$partition($lane) findITerm eb_rd_en]] ne $release_flop} {
    error "lane $lane has its own read enable"
  }
}
puts "release flop [$release_flop getName]"

# The logic in front of the release flop stays out of the regions, so that it can sit
# between the partitions' fill flags and the flop.
set release_cone {}
set front [list [[$release_flop findITerm D] getNet]]
while {[llength $front] > 0} {
  set net [lindex $front end]
  set front [lrange $front 0 end-1]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [is_register [$driver getInst]] || [$driver getInst] in $release_cone} {
    continue
  }
  lappend release_cone [$driver getInst]
  foreach iterm [signal_inputs [$driver getInst]] {
    lappend front [$iterm getNet]
  }
}
puts "release flop input logic: [llength $release_cone] cells"

# UNITS
# Only registers and clock gates keep their unit's name after synthesis. Every other
# cell joins the unit of most of its neighbours, in rounds until nothing changes, so
# that each unit's logic goes with its registers. Nets of more than 24 pins (clocks,
# resets, enables) give no vote.
set region_units {u_sched east u_deskew east u_regs east u_ring_node ring u_winbuf window}
set free_cells [concat [list $release_flop] $release_cone]
set open_cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst isFixed] || $inst in $free_cells} {
    continue
  }
  set prefix [lindex [split [$inst getName] .] 0]
  if {[dict exists $region_units $prefix]} {
    set unit($inst) $prefix
    continue
  }
  set neighbours {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 24} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} {
        lappend neighbours [$other getInst]
      }
    }
  }
  set neighbour_list($inst) $neighbours
  lappend open_cells $inst
}

for {set round 0} {$round < 50} {incr round} {
  set joined 0
  set still_open {}
  foreach inst $open_cells {
    array unset votes
    foreach other $neighbour_list($inst) {
      if {[info exists unit($other)]} {
        incr votes($unit($other))
      }
    }
    set best ""
    set best_count 0
    foreach {name count} [array get votes] {
      if {$count > $best_count} {
        set best $name
        set best_count $count
      }
    }
    if {$best eq ""} {
      lappend still_open $inst
    } else {
      set unit($inst) $best
      incr joined
    }
  }
  set open_cells $still_open
  if {$joined == 0} {
    break
  }
}
puts "units after $round rounds, [llength $open_cells] cells of the top's own"

# REGIONS
# The scheduler, the deskew controller and the registers fill the East strip with the
# ring node at its North end, and the window buffer fills the logic channel.
set core_uy [expr {$core_ly + $core_height}]
set strip_ux [expr {$strip_x + $east_strip}]
set channel_lx [expr {$west_x + $sram_width + $sram_halo}]
set channel_ux [expr {$east_x - $sram_halo}]
set region_box(east) [list $strip_x $core_ly $strip_ux [expr {$core_uy - $ring_height}]]
set region_box(ring) [list $strip_x [expr {$core_uy - $ring_height}] $strip_ux $core_uy]
set region_box(window) [list $channel_lx $core_ly $channel_ux $core_uy]

foreach name {east ring window} {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}[lmap value $region_box($name) {to_dbu $value}]
  set group($name) [odb::dbGroup_create $block $name]
  $region addGroup $group($name)
}
foreach inst [array names unit] {
  $group([dict get $region_units $unit($inst)]) addInst $inst
}
foreach name {east ring window} {
  puts "region $name: [llength [$group($name) getInsts]] cells"
}

# RELEASE FLOP
# It sits at the East end of the channel in the middle of the partition column, as near
# to the four read enable pins as one place can be. The scan swap keeps the place, so
# the span is kept free for the wider scan flop.
set middle [expr {$lanes / 2}]
set channel_y [expr {($partition_y([expr {$middle - 1}]) + $partition_y($middle) + $lane_height) / 2}]
set scan_width [[$db findMaster SDFHx1_ASAP7_75t_R] getWidth]
set target_x [to_dbu [expr {$partition_x + $lane_width - 4.0}]]
set target_y [to_dbu $channel_y]

set release_row ""
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] <= $target_y && $target_y < [$box yMax] && [$box xMin] <= $target_x && $target_x < [$box xMax]} {
    set release_row $row
  }
}
if {$release_row eq ""} {
  error "no row at the release flop's place"
}
set row_box [$release_row getBBox]
set site [to_dbu $site_width]
set x [expr {[$row_box xMin] + (($target_x - [$row_box xMin]) / $site) * $site}]
set taken 1
while {$taken} {
  set taken 0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$inst isFixed] && [$box yMin] == [$row_box yMin] && [$box xMin] < $x + $scan_width && $x < [$box xMax]} {
      set x [expr {$x - $site}]
      set taken 1
    }
  }
}
$release_flop setOrient [$release_row getOrient]
$release_flop setLocation $x [$row_box yMin]
$release_flop setPlacementStatus LOCKED
puts "release flop at [format %.3f [to_um $x]] [format %.3f [to_um [$row_box yMin]]]"

# PINS
# Each lane's ports lie beside its own partition, the FFT port and core clock on the
# East edge with the clock at mid-height, the ring at the North end of the East strip
# and scan on the South edge.
foreach lane $partitions {
  set names [list rx_clk$lane rx_rst_n$lane]
  foreach bterm [$block getBTerms] {
    if {[string match lane${lane}_* [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  set low [expr {$partition_y($lane) + 1.0}]
  set high [expr {$partition_y($lane) + $lane_height - 1.0}]
  set_io_pin_constraint -pin_names $names -region left:$low-$high
}
set_io_pin_constraint -pin_names lane_sync_n -region left:[expr {$channel_y - 3.0}]-[expr {$channel_y + 3.0}]

place_pin -pin_name core_clk -layer $hor_pin_layer -location [list $die_x [expr {$die_y / 2}]] -force_to_die_boundary

# The top's own chains run through the logic channel and the East strip, and each
# partition's chains start and end at its South edge, so their scan ports are kept
# apart on the South edge.
set east_pins {core_rst_n}
set north_pins {}
set partition_scan_pins {scan_en}
set top_scan_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[string match fft_* $name]} {
    lappend east_pins $name
  } elseif {[string match ring_* $name]} {
    lappend north_pins $name
  } elseif {[regexp {^scan_(in|out)\[(\d+)\]$} $name -> direction index]} {
    if {$index < 8 * $lanes} {
      lappend partition_scan_pins $name
    } else {
      lappend top_scan_pins $name
    }
  }
}
set_io_pin_constraint -pin_names $east_pins -region right:*
set_io_pin_constraint -pin_names $north_pins -region top:[expr {$strip_x - 20.0}]-$die_x
set_io_pin_constraint -pin_names $partition_scan_pins -region bottom:0-[expr {$west_x - $partition_gap}]
set_io_pin_constraint -pin_names $top_scan_pins -region bottom:$channel_lx-$die_x
place_pins -hor_layers $hor_pin_layer -ver_layers $ver_pin_layer -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks

# UTILIZATION
# Standard cells, taps included and flops at their scan size, over the core less the
# partitions, the SRAMs and their halos.
set scan_master [$db findMaster SDFHx1_ASAP7_75t_R]
set flop_master [$db findMaster DFFHQNx1_ASAP7_75t_R]
set scan_growth [expr {([$scan_master getWidth] - [$flop_master getWidth]) * [$scan_master getHeight] / double($dbu * $dbu)}]

set std_area 0.0
set blocked 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set box [$inst getBBox]
    set halo [expr {2 * $sram_halo}]
    set blocked [expr {$blocked + ([to_um [$box getDX]] + $halo) * ([to_um [$box getDY]] + $halo)}]
    continue
  }
  if {[string match DFFHQNx1_* [$master getName]]} {
    set area [expr {$area + $scan_growth}]
  }
  set std_area [expr {$std_area + $area}]
  set place [expr {[$inst getGroup] eq "NULL" ? "top" : [[$inst getGroup] getName]}]
  set area_in($place) [expr {[info exists area_in($place)] ? $area_in($place) + $area : $area}]
}
set free_area [expr {$core_width * $core_height - $blocked}]
puts "standard cells [format %.1f $std_area] um2, utilization [format %.1f [expr {100 * $std_area / $free_area}]]% of [format %.1f $free_area] um2"
foreach name {east ring window} {
  lassign $region_box($name) x1 y1 x2 y2
  set size [expr {($x2 - $x1) * ($y2 - $y1)}]
  puts "  region $name [format %.1f $area_in($name)] um2, [format %.1f [expr {100 * $area_in($name) / $size}]]% of [format %.1f $size] um2"
}
puts "  outside the regions [format %.1f $area_in(top)] um2"

write_stage 1_floorplan
