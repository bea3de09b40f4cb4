source flow/setup.tcl
read_db $stage_dir/final.odb
file mkdir $stage_dir/views

# EXTRACTION
# The kit's rules hold a single model, so every corner is extracted with model 0 and
# the files differ only in name. A kit with corner models needs its index per corner.
set rules $platform_dir/rcx_patterns.rules
foreach corner $::env(VIEW_CORNERS) {
  define_process_corner -ext_model_index 0 $corner
  extract_parasitics -ext_model_file $rules
  write_spef $stage_dir/views/$::env(DESIGN)_$corner.spef
}
