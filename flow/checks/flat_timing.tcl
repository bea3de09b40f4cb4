source flow/checks/timing_setup.tcl

set mode [file rootname [lindex [split [file tail $::env(SDC_FILE)] _] end]]
report_checks -path_delay max -group_path_count 5 -digits 1 > $::env(REPORT)
report_checks -path_delay min -group_path_count 5 -digits 1 >> $::env(REPORT)

# Boundary paths lose hold in flat timing that the partition's timing view does not
# show, so flat hold must keep this margin, which the partition's port budgets provide.
set hold_floor 5.0

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set status pass
if {$setup < 0 || $hold < $hold_floor} {
  set status FAIL
}

# RELEASE PATH
# The release flop is the one register in front of every partition's read enable pin,
# and each partition captures the enable in its own port flop.
set enable_pins [get_pins */eb_rd_en]
set release_flop [get_fanin -to $enable_pins -startpoints_only -only_cells]
if {[llength $enable_pins] != [llength $partitions] || [llength $release_flop] != 1} {
  puts "flat timing FAIL $mode $corner: [llength $release_flop] release flops for [llength $enable_pins] read enable pins"
  exit 1
}
set release_lines {}
foreach pin $enable_pins {
  set line [format "release path %s %s %s through %s" $mode $corner [get_full_name $release_flop] [get_full_name $pin]]
  foreach {check side} {setup max hold min} {
    set path [lindex [find_timing_paths -from $release_flop -through $pin -path_delay $side] 0]
    if {$path eq ""} {
      puts "flat timing FAIL $mode $corner: no $check path through [get_full_name $pin]"
      exit 1
    }
    set endpoint [get_full_name [get_property $path endpoint]]
    append line [format ", %s slack %.1f ps" $check [get_property $path slack]]
  }
  lappend release_lines "$line to $endpoint"
}
report_checks -from $release_flop -through $enable_pins -path_delay min_max -digits 1 -fields {fanout cap slew} >> $::env(REPORT)

puts [format "flat timing %s %s %s: setup WNS %.1f ps, hold WNS %.1f ps (floor %.1f ps), %d partitions" \
  $status $mode $corner $setup $hold $hold_floor [llength $partitions]]
foreach line $release_lines {
  puts $line
}
if {$status ne "pass"} {
  exit 1
}
