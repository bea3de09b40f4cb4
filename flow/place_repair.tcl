source flow/setup.tcl
read_stage 6_place_global
set_dont_use $dont_use_cells

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0

write_stage 7_place_repair
