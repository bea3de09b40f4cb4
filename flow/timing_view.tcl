set corner $::env(VIEW_CORNER)
set timing_corners [list $corner]
set ::clock_tree_built 1
source flow/setup.tcl
read_db $stage_dir/final.odb
file mkdir $stage_dir/views

# CONSTRAINTS
# The model is written without the port driving cells, which would otherwise be
# counted into every arc, and with the scan enable free, so that one view serves both
# modes at the top.
set sdc_file [open $::env(SDC_FILE)]
set constraints [read $sdc_file]
close $sdc_file
regsub -all -line {^\s*set_driving_cell\s.*$} $constraints {} constraints
set view_sdc $stage_dir/view_$corner.sdc
set sdc_file [open $view_sdc w]
puts $sdc_file $constraints
close $sdc_file

read_sdc $view_sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
read_spef $stage_dir/final.spef

# TIMING VIEW
write_timing_model -corner $corner -library_name $::env(DESIGN)_$corner -cell_name $::env(DESIGN) \
  $stage_dir/views/$::env(DESIGN)_$corner.lib
