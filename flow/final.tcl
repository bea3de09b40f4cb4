set timing_corners {SS TT FF}
set ::clock_tree_built 1
source flow/setup.tcl
source flow/figures.tcl
read_stage 12_eco
set_propagated_clock [all_clocks]

# FILL
# The fill cells carry only the supply rails, so they go in after routing.
filler_placement $fill_cells
global_connect
check_placement -verbose

# FINAL DATABASE AND NETLIST
# Both are written ahead of extraction, which drops the router's patches.
write_db $stage_dir/final.odb
write_def $stage_dir/final.def
write_verilog -remove_cells [concat $fill_cells $tap_master] $stage_dir/final.v

# ROUTING CHECKS
detailed_route -check_only -output_drc $stage_dir/reports/final.drc.rpt
check_wiring

# EXTRACTED TIMING
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $stage_dir/final.spef
read_spef $stage_dir/final.spef
report_figures final

set out $stage_dir/reports/final
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $out.setup.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $out.hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out.electrical.txt
