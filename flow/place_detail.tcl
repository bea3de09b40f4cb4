source flow/setup.tcl
read_stage 7_place_repair

detailed_placement
optimize_mirroring
check_placement -verbose

write_stage 8_place_detail
