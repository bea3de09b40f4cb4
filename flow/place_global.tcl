source flow/setup.tcl
read_stage 5_scan_stitch
set_dont_use $dont_use_cells

# PORT BUFFERS
buffer_ports -inputs -outputs

# TIMING-DRIVEN PLACEMENT
global_placement -timing_driven -density $place_density

write_stage 6_place_global
