# KIT FILES
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set rc_script $platform_dir/setRC.tcl
set tracks_script $platform_dir/openRoad/make_tracks.tcl

array set vt_lef_tag {RVT R LVT L SLVT SL}
array set vt_cell_tag {RVT R LVT L SLVT SL}

proc vt_libraries {flavors corner} {
  global lib_dir
  set files {}
  foreach vt $flavors {
    foreach group {AO INVBUF OA SIMPLE} {
      # The fast RVT corner also ships a later SIMPLE library, so the earliest release
      # of each group is read, as at sign-off.
      lappend files [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz]] 0]
    }
    lappend files {*}[glob $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_*.lib]
  }
  return $files
}

proc vt_lefs {flavors} {
  global lef_dir vt_lef_tag
  set files {}
  foreach vt $flavors {
    lappend files $lef_dir/asap7sc7p5t_28_$vt_lef_tag($vt)_1x_220121a.lef
  }
  return $files
}

# CELL CHOICE
# Every flop must map to DFFHQNx1, the only plain flop with a scan twin of the same
# polarity (SDFHx1), so the other flops and all latches are barred. The fractional
# drive cells are barred for pin access, as in the kit's own flow.
set dont_use_cells {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4_* DFFHQNx2_* DFFHQNx3_* DFFL* DFFASRHQNx1_* DHL* DLL* SDF* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*
}

# HOLD DELAY CELLS
# The kit's HB delay cells are barred with the other fractional-drive cells, but a
# level's settings may free them for hold repair alone (use_hold_delay_cells). HB4xp67
# delays 35 to 42 ps at FF for the area of a BUFx4, against 14 to 21 ps for a BUFx2,
# and the repair takes the smallest that mends a path.
set hold_delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

proc repair_hold {margin} {
  global hold_delay_cells
  set free [expr {[info exists ::use_hold_delay_cells] && $::use_hold_delay_cells}]
  if {$free} {
    unset_dont_use [get_lib_cells $hold_delay_cells]
  }
  repair_timing -hold -hold_margin $margin
  if {$free} {
    set_dont_use [get_lib_cells $hold_delay_cells]
  }
}

set site asap7sc7p5t
set row_height 0.27
