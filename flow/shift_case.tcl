# SCAN ENABLE IN SHIFT
# The kit's clock gate has a CLK to GCLK fall arc under the condition ENA + !ENA*SE
# beside its unconditional arc, and OpenSTA drops the unconditional arc, the only one
# with a rising edge, once a constant makes that condition true. With scan_en held at
# 1 on the gates' SE pins, the registers behind them would get no rising edge. The case
# value therefore moves from the port to the other loads of the scan_en tree, so the
# scan flops still select SI. The gates' SE pins stay free, and their setup and hold
# checks are disabled instead, because SE is static all through shift. Timed from the
# port, the gates outside core_clk would be held to the 941 ps crossing bound with the
# port's shift input delay of 4,000 ps.
proc scan_enable_loads {net value} {
  set loads {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_hierarchical]} {
      # A partition in a flat reading: its own net carries the pin's name.
      lappend loads {*}[scan_enable_loads [get_nets [get_full_name $pin]] $value]
      continue
    }
    set lib_cell [get_property $cell liberty_cell]
    if {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
      set next [expr {[get_property $lib_cell is_inverter] ? !$value : $value}]
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        lappend loads {*}[scan_enable_loads [get_nets -of_objects $output] $next]
      }
    } else {
      lappend loads [list $pin $value]
    }
  }
  return $loads
}

proc hold_scan_enable_at_loads {} {
  set held {0 {} 1 {}}
  set gates {}
  foreach load [scan_enable_loads [get_nets scan_en] 1] {
    lassign $load pin value
    set cell [get_cells -of_objects $pin]
    if {[string match ICG* [get_property $cell ref_name]]} {
      lappend gates $cell
    } else {
      dict lappend held $value $pin
    }
  }
  if {[llength [dict get $held 1]] == 0} {
    error "no scan flop found on the scan_en tree"
  }
  unset_case_analysis [get_ports scan_en]
  dict for {value pins} $held {
    if {[llength $pins] > 0} {
      set_case_analysis $value $pins
    }
  }
  if {[llength $gates] > 0} {
    set_disable_timing -from CLK -to SE $gates
  }
  puts "scan_en held at [llength [dict get $held 1]] pins at 1 and [llength [dict get $held 0]] at 0,\
    free at [llength $gates] clock gates"
}
