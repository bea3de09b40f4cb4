# PARTITION CLOCK FIGURES
# Latency and skew of each clock over the whole block, with each partition's own
# insertion from its timing view added at its clock pins, and the arrival at every
# partition and SRAM clock pin. Figures are of rising edges, with derates.
proc report_partition_clocks {name} {
  global stage_dir timing_corners partition_master sram_master
  file mkdir $stage_dir/reports
  set summary [open $stage_dir/reports/$name.clocks.txt w]
  set macro_pins {}
  foreach cell [get_cells -hierarchical -filter "ref_name == $partition_master"] {
    lappend macro_pins [get_pins [get_full_name $cell]/core_clk] [get_pins [get_full_name $cell]/rx_clk]
  }
  foreach cell [get_cells -hierarchical -filter "ref_name == $sram_master"] {
    lappend macro_pins [get_pins [get_full_name $cell]/clk]
  }
  foreach corner $timing_corners {
    foreach clock [all_clocks] {
      set clock_name [get_name $clock]
      with_output_to_variable text {report_clock_latency -clock $clock_name -scenes $corner -include_internal_latency}
      if {[regexp {rise -> rise.*?\n\s*([-\d.]+)\s+([-\d.]+) latency\n\s*([-\d.]+) skew} $text -> early late skew]} {
        puts $summary "$corner ${clock_name}_block_latency_ps $early $late"
        puts $summary "$corner ${clock_name}_block_skew_ps $skew"
      }
    }
    foreach pin $macro_pins {
      with_output_to_variable text {report_arrival -scene $corner -digits 1 $pin}
      if {[regexp {\((\S+) \^\) r ([-\d.]+):([-\d.]+)} $text -> clock_name early late]} {
        puts $summary "$corner pin_arrival_ps [get_full_name $pin] $clock_name $early $late"
      }
    }
  }
  close $summary

  set summary [open $stage_dir/reports/$name.clocks.txt r]
  puts [read $summary]
  close $summary
}
