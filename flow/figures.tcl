# STAGE FIGURES
# Slack at each corner, the earliest and latest clock arrival at the registers with
# derates, and the worst slew at a register or SRAM clock pin, for the run table.
# Latency and skew are of rising edges.
proc report_figures {name} {
  global stage_dir timing_corners
  file mkdir $stage_dir/reports
  set summary [open $stage_dir/reports/$name.figures.txt w]
  foreach corner $timing_corners {
    set scene [sta::find_scene $corner]
    foreach {check side} {setup max hold min} {
      set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
      set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
      puts $summary "$corner ${check}_wns_ps [format %.1f $worst]"
      puts $summary "$corner ${check}_tns_ps [format %.1f $total]"
    }
    foreach clock [all_clocks] {
      set clock_name [get_name $clock]
      with_output_to_variable text {report_clock_latency -clock $clock_name -scenes $corner}
      puts $text
      if {[regexp {rise -> rise.*?\n\s*([-\d.]+)\s+([-\d.]+) latency\n\s*([-\d.]+) skew} $text -> early late skew]} {
        puts $summary "$corner ${clock_name}_latency_ps $early $late"
        puts $summary "$corner ${clock_name}_skew_ps $skew"
      }
    }
    set worst 0.0
    set worst_pin ""
    foreach pin [all_registers -clock_pins] {
      with_output_to_variable text {report_slews -scenes $corner -digits 1 $pin}
      if {[regexp {\^ [-\d.]+:([-\d.]+) v [-\d.]+:([-\d.]+)} $text -> rise fall] && max($rise, $fall) > $worst} {
        set worst [expr {max($rise, $fall)}]
        set worst_pin [get_full_name $pin]
      }
    }
    puts $summary "$corner clock_pin_slew_ps $worst $worst_pin"
  }
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set cell_area 0.0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} {
      continue
    }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    incr cells
  }
  puts $summary "cells $cells"
  puts $summary "cell_area_um2 [format %.1f $cell_area]"
  close $summary

  set summary [open $stage_dir/reports/$name.figures.txt r]
  puts [read $summary]
  close $summary
}
