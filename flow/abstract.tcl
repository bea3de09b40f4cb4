source flow/setup.tcl
read_db $stage_dir/final.odb

file mkdir $stage_dir/views
write_abstract_lef -bloat_occupied_layers $stage_dir/views/$::env(DESIGN).lef
