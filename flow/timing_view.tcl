set corner $::env(VIEW_CORNER)
set timing_corners [list $corner]
set ::clock_tree_built 1
source flow/setup.tcl
read_db $stage_dir/final.odb

set view_dir $stage_dir/views
file mkdir $view_dir

# CONSTRAINTS
# The model rests on the delivered parasitics, which are the sign-off's. It is written
# without the port driving cells, which would otherwise be counted into every arc,
# without the port loads, which are the user's, and without the derates, which the
# reader applies to the model's arcs as to any cell. The scan enable is free, so that
# one view serves both modes at the top.
set sdc_file [open $::env(SDC_FILE)]
set constraints [read $sdc_file]
close $sdc_file
foreach command {set_driving_cell set_load set_timing_derate} {
  regsub -all -line "^\\s*$command\\s.*$" $constraints {} constraints
}
set view_sdc $view_dir/view_$corner.sdc
set sdc_file [open $view_sdc w]
puts $sdc_file $constraints
close $sdc_file

read_sdc $view_sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
read_spef $view_dir/$::env(DESIGN)_$corner.spef

# TIMING VIEW
write_timing_model -corner $corner -library_name $::env(DESIGN)_$corner -cell_name $::env(DESIGN) \
  $view_dir/$::env(DESIGN)_$corner.lib
