set timing_corners {SS FF}
set ::clock_tree_built 1
source flow/setup.tcl
source flow/top_clock_figures.tcl
read_stage final
set_propagated_clock [all_clocks]
read_spef $stage_dir/final.spef

# CLOCK FIGURES
# Once with the derates of the constraints, and once without them, since a skew
# between the earliest early and the latest late arrival also holds the derates.
report_partition_clocks final
unset_timing_derate
report_partition_clocks final.nominal
