source flow/platform.tcl
source flow/settings/$::env(DESIGN).tcl

set out_dir $::env(STAGE_DIR)
set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
# The cell libraries come first, since the first one read sets the units.
foreach lib [vt_libraries $vt_flavors SS] {
  read_liberty $lib
}
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}
read_lef $tech_lef
foreach lef [concat [vt_lefs $vt_flavors] $::env(MACRO_LEFS)] {
  read_lef $lef
}
set_dont_use $dont_use_cells

# REGISTERS
# Registers keep their names and polarity, so the sign-off checks against the RTL
# can pair them, and constant or equal ones are not merged away.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
# Hardened blocks stay instances of their own views.
set blocks {}
if {[info exists hard_blocks]} {
  foreach block $hard_blocks {
    lappend blocks -blackbox $block
  }
}
read_rtl -top $::env(DESIGN) {*}$blocks {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# The inner stages guide the equivalence check and leave the netlist as it is.
file delete -force $out_dir/synth_stages
synthesize -stages $out_dir/synth_stages

# RESULTS
report_results > $out_dir/synth_results.txt
report_cell_usage > $out_dir/synth_cells.txt
report_checks -path_count 20 > $out_dir/synth_checks.txt
write_netlist $out_dir/synth.v
