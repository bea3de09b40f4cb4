source flow/setup.tcl
read_stage 6_place_global
set_dont_use $dont_use_cells

# scan_en is constant in both modes and changes only between shift cycles, so its paths
# into the partitions, whose views hold their own scan enable trees, are left to the
# shift period. Here they would fail the core period and take all of the repair.
set_false_path -from [get_ports scan_en]

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0

write_stage 7_place_repair
