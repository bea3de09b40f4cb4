source flow/platform.tcl
source flow/settings/$::env(DESIGN).tcl

set_thread_count $::env(PNR_THREADS)
set stage_dir $::env(STAGE_DIR)

# LIBRARIES
foreach lib [concat [vt_libraries $vt_flavors SS] $::env(MACRO_LIBS)] {
  read_liberty $lib
}

# CHECKPOINTS
proc write_stage {name} {
  global stage_dir
  write_db $stage_dir/$name.odb
  write_def $stage_dir/$name.def
}

proc read_stage {name} {
  global stage_dir
  read_db $stage_dir/$name.odb
  read_sdc $::env(SDC_FILE)
  # The flow leaves scan_en free, so shift paths are timed and repaired along with
  # functional ones; each mode's own constraints hold it at sign-off.
  unset_case_analysis [get_ports scan_en]
  source $::rc_script
}
