source flow/setup.tcl

# A mode is timed with its own constraints as written, scan_en held.
set checkpoint $::env(REPORT_STAGE)
set mode $::env(REPORT_MODE)
read_db $stage_dir/$checkpoint.odb
read_sdc $::env(SDC_FILE)
if {$mode eq "shift"} {
  source flow/shift_case.tcl
  hold_scan_enable_at_loads
}
source $rc_script
estimate_parasitics -placement

set out $stage_dir/reports/${checkpoint}.$mode
file mkdir $stage_dir/reports
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $out.setup.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $out.hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out.electrical.txt

set summary [open $out.summary.txt w]
puts $summary "mode $mode"
puts $summary "setup_wns_ps [format %.1f [sta::worst_slack -max]]"
puts $summary "setup_tns_ps [format %.1f [sta::total_negative_slack -max]]"
puts $summary "hold_wns_ps [format %.1f [sta::worst_slack -min]]"
puts $summary "hold_tns_ps [format %.1f [sta::total_negative_slack -min]]"
puts $summary "instances [llength [[ord::get_db_block] getInsts]]"
close $summary

report_wns
report_tns
report_worst_slack -min
