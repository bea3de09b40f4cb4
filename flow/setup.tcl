source flow/platform.tcl
source flow/settings/$::env(DESIGN).tcl

set_thread_count $::env(PNR_THREADS)
set stage_dir $::env(STAGE_DIR)

# LIBRARIES
# A stage that sets timing_corners before this file times each of them; the others
# time the slow corner alone. The SRAM has one view, which serves every corner. A
# partition has a view for each corner, named after it (bfsync_lane_SS.lib), and the
# slow view named in MACRO_LIBS stands for all of them.
if {[info exists timing_corners]} {
  define_corners {*}$timing_corners
  foreach corner $timing_corners {
    set macro_libs [lmap lib $::env(MACRO_LIBS) {regsub {_SS\.lib$} $lib _$corner.lib}]
    foreach lib [concat [vt_libraries $vt_flavors $corner] $macro_libs] {
      read_liberty -corner $corner $lib
    }
  }
} else {
  foreach lib [concat [vt_libraries $vt_flavors SS] $::env(MACRO_LIBS)] {
    read_liberty $lib
  }
}

# CHECKPOINTS
proc write_stage {name} {
  global stage_dir
  write_db $stage_dir/$name.odb
  write_def $stage_dir/$name.def
}

proc read_stage {name} {
  global stage_dir
  read_db $stage_dir/$name.odb
  # Settings of the layout tool's own that no sign-off limit asks for
  if {[info exists ::env(LAYOUT_HOOK)]} {
    source $::env(LAYOUT_HOOK)
  }
  read_sdc $::env(SDC_FILE)
  flow_exceptions
  source $::rc_script
}

# The flow leaves scan_en free, so shift paths are timed and repaired along with
# functional ones; each mode's own constraints hold it at sign-off. The registers
# that capture the partitions' outputs get a larger hold uncertainty, because a timing
# view gives one clock-to-output arc, taken from the late path, which the flat block
# reads up to 25 ps earlier at FF.
proc flow_exceptions {} {
  unset_case_analysis [get_ports scan_en]
  if {[info exists ::untimed_inputs]} {
    set_false_path -from [get_ports $::untimed_inputs]
  }
  if {[info exists ::rx_input_hold_margin]} {
    foreach clock [get_clocks -quiet rx_clk*] {
      set name [get_name $clock]
      set lane [string range $name 6 end]
      set first [expr {8 * $lane}]
      set ports [get_ports "lane${lane}_data[*] lane${lane}_ctrl[*] scan_in[$first] scan_in[[expr {$first + 1}]]"]
      set_input_delay -clock $name -min [expr {-$::rx_input_hold_margin}] $ports
    }
  }
  if {[info exists ::partition_output_hold_uncertainty]} {
    set block [ord::get_db_block]
    set near {}
    set far {}
    foreach inst [get_cells * -filter "ref_name == $::partition_master"] {
      set box [[$block findInst [get_full_name $inst]] getBBox]
      set outputs [get_pins -of_objects $inst -filter "direction == output"]
      foreach endpoint [get_fanout -from $outputs -endpoints_only] {
        set register [get_full_name [get_cells -of_objects $endpoint]]
        set clock_pin [get_pins -quiet $register/CLK]
        if {$clock_pin eq ""} {
          continue
        }
        # A register beyond its partition's rows shares with it only the upper trunk.
        lassign [[$block findInst $register] getLocation] x y
        if {[info exists ::far_output_hold_uncertainty] && ($y < [$box yMin] || $y > [$box yMax])} {
          dict set far [get_full_name $clock_pin] 1
        } else {
          dict set near [get_full_name $clock_pin] 1
        }
      }
    }
    foreach pin [dict keys $far] {
      dict unset near $pin
    }
    if {[dict size $near] > 0} {
      set_clock_uncertainty -hold $::partition_output_hold_uncertainty [get_pins [dict keys $near]]
    }
    if {[dict size $far] > 0} {
      set_clock_uncertainty -hold $::far_output_hold_uncertainty [get_pins [dict keys $far]]
    }
  }
}
