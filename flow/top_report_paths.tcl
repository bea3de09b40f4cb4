source flow/setup.tcl

set checkpoint $::env(REPORT_STAGE)
set mode $::env(REPORT_MODE)
read_db $stage_dir/$checkpoint.odb
read_sdc $::env(SDC_FILE)
source $rc_script
estimate_parasitics -placement

set out [open $stage_dir/reports/${checkpoint}.$mode.paths.txt w]

# RELEASE PATH
# The release flop is the one register in front of every partition's read enable pin.
set enable_pins [get_pins */eb_rd_en]
set release_flop [get_fanin -to $enable_pins -startpoints_only -only_cells]
puts $out "release flop [get_full_name $release_flop]"
foreach pin $enable_pins {
  set path [find_timing_paths -from $release_flop -to $pin -path_delay max]
  set arrival [get_property $path arrival]
  puts $out [format "to %-14s arrival %7.1f ps  slack %7.1f ps" [get_full_name $pin] $arrival [get_property $path slack]]
}
set path [find_timing_paths -to [get_pins -of_objects $release_flop -filter "direction == input"] -path_delay max]
puts $out [format "into the release flop from %s  slack %7.1f ps" [get_full_name [get_property $path startpoint]] [get_property $path slack]]
puts $out ""

# FFT PORT PATHS
foreach {label ports direction} {outputs fft_* to input fft_credit from} {
  if {$direction eq "to"} {
    set paths [find_timing_paths -to [get_ports -filter "direction == output" $ports] -path_delay max -group_path_count 3]
  } else {
    set paths [find_timing_paths -from [get_ports $ports] -path_delay max -group_path_count 3]
  }
  foreach path $paths {
    puts $out [format "fft %-7s %-40s -> %-40s slack %7.1f ps" $label [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
}
close $out

report_checks -from $release_flop -to $enable_pins -path_delay max -digits 1 -fields {fanout cap slew} > $stage_dir/reports/${checkpoint}.$mode.release.txt
report_checks -to [get_ports -filter "direction == output" fft_*] -path_delay max -digits 1 -fields {fanout cap slew} >> $stage_dir/reports/${checkpoint}.$mode.release.txt
report_checks -from [get_ports fft_credit] -path_delay max -digits 1 >> $stage_dir/reports/${checkpoint}.$mode.release.txt
