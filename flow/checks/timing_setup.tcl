source flow/platform.tcl
source flow/settings/$::env(DESIGN).tcl
sta::set_thread_count $::env(CHECK_THREADS)

set corner $::env(CORNER)
set flavors $vt_flavors
set netlists [list $::env(NETLIST)]
set partition_spef ""
if {[info exists partition_master] && [info exists ::env(PARTITION_NETLIST)]} {
  lappend netlists $::env(PARTITION_NETLIST)
  set partition_spef $::env(PARTITION_SPEF)
  set top_flavors $flavors
  source flow/settings/$partition_master.tcl
  set flavors [lsort -unique [concat $top_flavors $vt_flavors]]
}

# LIBRARIES
# The partitions come in as netlists, so their timing views are not read. The SRAMs
# have one view, which serves every corner.
foreach lib [concat [vt_libraries $flavors $corner] $::env(MACRO_LIBS)] {
  read_liberty $lib
}

# NETLISTS AND PARASITICS
foreach netlist $netlists {
  read_verilog $netlist
}
link_design $::env(DESIGN)

set partitions {}
if {$partition_spef ne ""} {
  foreach inst [get_cells *] {
    if {[get_property $inst ref_name] eq $partition_master} {
      lappend partitions [get_full_name $inst]
      read_spef -path [get_full_name $inst] $partition_spef
    }
  }
}
read_spef $::env(SPEF)

# CONSTRAINTS
# Port budgets count from the mean clock arrival at the top's registers, and the rx
# budgets from the clock at the pin, as at sign-off and in the hand-off SDC.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
if {$partition_spef ne ""} {
  read_sdc constraints/$::env(DESIGN)_flat.sdc
}
set_propagated_clock [all_clocks]

# The kit's clock gate passes no rising edge in this timer with scan_en held at its SE
# pin, so in shift the case value is held at the scan flops instead.
if {[string match *_shift.sdc $::env(SDC_FILE)]} {
  source flow/shift_case.tcl
  hold_scan_enable_at_loads
}
