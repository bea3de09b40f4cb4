set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set timing_corners [list $corner]
set ::clock_tree_built 1
source flow/setup.tcl
read_db $stage_dir/final.odb
read_spef $stage_dir/views/$::env(DESIGN)_$corner.spef

# CONSTRAINTS
# The mode's own constraints, read with one corner loaded, set each port budget against
# the register nearest the mean clock arrival at that corner. write_sdc keeps the budget
# as a number and that register's clock pin as the reference pin.
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# SCAN ENABLE IN SHIFT
if {$mode eq "shift"} {
  source flow/shift_case.tcl
  hold_scan_enable_at_loads
}

set body $stage_dir/views/$::env(DESIGN)_${mode}_$corner.body.sdc
write_sdc -digits 4 $body

# HAND-OFF SDC
# The file states its units after the design name, so that a session whose
# first library has other units warns instead of reading every number wrongly.
set input [open $body]
set constraints [read $input]
close $input
file delete $body

if {[regexp -line {^\s*source\s} $constraints] || [string match *mean_arrival* $constraints]} {
  error "the written constraints still depend on the sign-off constraint procedures"
}

# NOTE IN THE SHIFT FILE
if {$mode eq "shift"} {
  set note "# scan_en is held at its loads, not at the port, and left free at the clock gates' SE\n"
  append note "# pins, whose setup and hold checks are disabled instead. The gates then pass the\n"
  append note "# rising clock edge, which a constant on SE would stop in OpenSTA."
  if {![regsub -line {^set_case_analysis } $constraints "$note\n&" constraints]} {
    error "no case analysis in the written shift constraints"
  }
}

set time_unit [sta::unit_scale_abbreviation time][sta::unit_suffix time]
set load_unit [sta::unit_scale_abbreviation capacitance][sta::unit_suffix capacitance]
set units "set_units -time $time_unit -capacitance $load_unit"
if {![regsub -line {^current_design .*$} $constraints "&\n$units" constraints]} {
  error "no current_design line in the written constraints"
}

set output [open $stage_dir/views/$::env(DESIGN)_${mode}_$corner.sdc w]
puts -nonewline $output $constraints
close $output

# REFERENCE ARRIVALS
# The mean clock arrival at the registers that the budgets count from, in the log. A
# clock without registers at this level gives 0, and its budgets count from its pin.
foreach clock [all_clocks] {
  set name [get_name $clock]
  set mean [mean_clock_arrival $name]
  if {$mean == 0.0} {
    puts "mean arrival $mode $corner $name: no registers, delays count from the pin"
  } else {
    puts [format "mean arrival %s %s %s: %.1f ps" $mode $corner $name $mean]
  }
}
