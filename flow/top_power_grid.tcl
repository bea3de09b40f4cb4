source flow/setup.tcl
read_stage 2_scan_swap

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M1 and M2 rails serve the top's own rows, M7 straps run over the whole core and the
# M8 and M9 mesh takes the supply from the bumps. The first M7 pair lies inside the port
# buffer strip, whose rows would otherwise have no strap above them, and the pitch
# leaves a pair over the logic channel. The M9 straps are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.5 -pitch $strap_pitch -offset 0.6
add_pdn_stripe -grid core -layer M8 -width 1.6 -pitch $mesh_pitch -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -pitch $mesh_pitch -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}

# Default via arrays above M5 break the cut spacing rules (V6 cuts 34 nm apart
# against 45 nm), so the cuts of these stacks get a pitch.
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# PARTITIONS
# Each partition brings its own grid with supply pins on M6, which the M7 straps join.
define_pdn_grid -name partition -voltage_domains CORE -macro -cells $partition_master
add_pdn_connect -grid partition -layers [list $partition_pin_layer M7] -cut_pitch 0.078

# SRAMS
# The SRAM supply pins are M4 bars across the macro under an M1 to M4 obstruction, so M5
# and M6 straps over each macro carry them up to the M7 straps.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_master -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch $sram_strap_pitch -offset 1.0
add_pdn_stripe -grid sram -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch 0.078

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net
}

# BUMPS
# VDD and VSS bumps each stand on a 50 um grid, the VSS grid shifted by half a pitch in
# both directions. A bump feeds the M9 straps of its net under its pad, at three points
# along each strap, since one point a bump overstates the drop on the thin M9.
proc strap_centres {net layer} {
  set centres {}
  foreach wire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} {
        continue
      }
      lappend centres [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
    }
  }
  return $centres
}

set die [$block getDieArea]
set pad_half [expr {round($bump_pad * $dbu / 2)}]
set sources [open $stage_dir/power_sources.toml w]
puts $sources "\[power\]"
foreach net {VDD VSS} shift [list $bump_offset [expr {$bump_offset + $bump_pitch / 2}]] {
  set straps [strap_centres $net M9]
  set points {}
  for {set bump_x [expr {round($shift * $dbu)}]} {$bump_x < [$die xMax]} {incr bump_x [expr {round($bump_pitch * $dbu)}]} {
    for {set bump_y [expr {round($shift * $dbu)}]} {$bump_y < [$die yMax]} {incr bump_y [expr {round($bump_pitch * $dbu)}]} {
      foreach strap $straps {
        lassign $strap x low high
        if {abs($x - $bump_x) > $pad_half} {
          continue
        }
        foreach step {-0.75 0 0.75} {
          set y [expr {$bump_y + round($step * $pad_half)}]
          if {$y >= $low && $y <= $high} {
            lappend points [format {["M9", %.3f, %.3f]} [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
          }
        }
      }
    }
  }
  puts "$net: [llength $points] source points"
  puts $sources "sources.$net = \[\n  [join $points ",\n  "],\n\]"
}
close $sources

write_stage 3_power_grid
