source flow/platform.tcl
source flow/settings/$::env(DESIGN).tcl

set_thread_count $::env(PNR_THREADS)
set view_dir $::env(VIEW_DIR)
set corner $::env(VIEW_CORNER)
file mkdir $view_dir

# LIBRARIES
# One corner a session, since a view written with several corners loaded takes the
# slow clock-to-output at every corner.
foreach lib [concat [vt_libraries $vt_flavors $corner] $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $::env(STAGE_DIR)/$::env(VIEW_STAGE).odb

# CONSTRAINTS
# The model would count the port driver into every arc, so the views are written from a
# copy of the functional constraints without the driving cells.
set source [open $::env(SDC_FILE)]
set view_sdc $view_dir/$::env(DESIGN)_$corner.sdc
set copy [open $view_sdc w]
foreach line [split [read $source] \n] {
  if {![string match set_driving_cell* [string trim $line]]} {
    puts $copy $line
  }
}
close $source
close $copy
read_sdc $view_sdc

# scan_en is left free, so that the model holds the shift arcs as well.
unset_case_analysis [get_ports scan_en]
source $rc_script
estimate_parasitics -placement

# VIEWS
set name $::env(DESIGN)_$corner
write_timing_model -library_name $name $view_dir/$name.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$::env(DESIGN).lef
}
