source flow/setup.tcl
read_stage 3_power_grid

# A quick placement by wire length alone gives the flops the places that the scan
# chains are stitched by.
global_placement -density $place_density -skip_routability

write_stage 4_place_rough
