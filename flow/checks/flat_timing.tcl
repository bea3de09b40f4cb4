source flow/checks/timing_setup.tcl

set mode [file rootname [lindex [split [file tail $::env(SDC_FILE)] _] end]]
report_checks -path_delay max -group_path_count 5 -digits 1 > $::env(REPORT)
report_checks -path_delay min -group_path_count 5 -digits 1 >> $::env(REPORT)

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set status pass
if {$setup < 0 || $hold < 0} {
  set status FAIL
}
puts [format "flat timing %s %s %s: setup WNS %.1f ps, hold WNS %.1f ps, %d partitions" \
  $status $mode $corner $setup $hold [llength $partitions]]
if {$status ne "pass"} {
  exit 1
}
