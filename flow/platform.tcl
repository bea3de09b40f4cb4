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

set site asap7sc7p5t
set row_height 0.27
