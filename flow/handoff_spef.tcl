source flow/platform.tcl
source flow/settings/$::env(DESIGN).tcl

set_thread_count $::env(PNR_THREADS)
set stage_dir $::env(STAGE_DIR)
file mkdir $stage_dir/views

# LAYOUT
# The delivered parasitics must be those that the sign-off times, so they are extracted
# as there: OpenRCX on the final DEF. The router's own extraction reads the same rules
# but counts about 10% more capacitance on the partition, mostly on wires under sparse
# crossings of the layer above. The script therefore stops in any session without
# OpenRCX's commands.
if {[info commands bench_wires] eq ""} {
  error "the hand-off parasitics need OpenRCX: run this script in openroad"
}
read_lef $tech_lef
foreach lef [concat [vt_lefs $vt_flavors] $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $stage_dir/final.def

# CUT RESISTANCE
# The technology LEF gives the cuts no resistance, and OpenRCX takes it from the
# database. These are the kit's values (setRC.tcl), in ohms per cut.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# EXTRACTION
# The kit's rules hold a single model, so one extraction serves every corner and the
# files differ only in name. A kit with corner models needs an extraction per corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules

# SPEF FILES
# OpenRCX writes the time into the header. The date is left empty, as in the router's
# own SPEF, so that the same layout always gives the same file.
foreach corner $::env(VIEW_CORNERS) {
  set spef $stage_dir/views/$::env(DESIGN)_$corner.spef
  write_spef $spef.dated
  set dated [open $spef.dated]
  set undated [open $spef w]
  fconfigure $dated -translation binary
  fconfigure $undated -translation binary
  while {[gets $dated line] >= 0} {
    if {[string match {\*DATE *} $line]} {
      puts $undated {*DATE ""}
      break
    }
    puts $undated $line
  }
  fcopy $dated $undated
  close $dated
  close $undated
  file delete $spef.dated
}
