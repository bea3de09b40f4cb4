set corner $::env(VIEW_CORNER)
set timing_corners [list $corner]
set ::clock_tree_built 1
source flow/setup.tcl
read_db $stage_dir/final.odb

# The partition's views in views/ are read by the top's layout and keep the flow's own
# extraction, so that the top builds unchanged. The delivered views are written to
# VIEW_DIR from the delivered parasitics (VIEW_SPEF), which are the sign-off's.
set view_dir $stage_dir/views
set spef $stage_dir/final.spef
if {[info exists ::env(VIEW_SPEF)]} {
  set view_dir $::env(VIEW_DIR)
  set spef $::env(VIEW_SPEF)
}
file mkdir $view_dir

# CONSTRAINTS
# The model is written without the port driving cells, which would otherwise be
# counted into every arc, and with the scan enable free, so that one view serves both
# modes at the top.
set sdc_file [open $::env(SDC_FILE)]
set constraints [read $sdc_file]
close $sdc_file
regsub -all -line {^\s*set_driving_cell\s.*$} $constraints {} constraints
set view_sdc $view_dir/view_$corner.sdc
set sdc_file [open $view_sdc w]
puts $sdc_file $constraints
close $sdc_file

read_sdc $view_sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
read_spef $spef

# TIMING VIEW
write_timing_model -corner $corner -library_name $::env(DESIGN)_$corner -cell_name $::env(DESIGN) \
  $view_dir/$::env(DESIGN)_$corner.lib
