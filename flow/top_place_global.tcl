source flow/setup.tcl
read_stage 5_scan_stitch
set_dont_use $dont_use_cells

set block [ord::get_db_block]

# PORT BUFFERS
set before [dict create]
foreach inst [$block getInsts] {
  dict set before $inst 1
}
buffer_ports -inputs -outputs

# A port buffer joins the region of the cells on its inner net, so that the FFT and
# ring buffers stay in the East strip beside their port flops.
foreach inst [$block getInsts] {
  if {[dict exists $before $inst]} {
    continue
  }
  set groups {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    foreach other [$net getITerms] {
      set group [[$other getInst] getGroup]
      if {$group ne "NULL"} {
        lappend groups $group
      }
    }
  }
  set groups [lsort -unique $groups]
  if {[llength $groups] == 1} {
    [lindex $groups 0] addInst $inst
  }
}

# TIMING-DRIVEN PLACEMENT
global_placement -timing_driven -density $place_density

write_stage 6_place_global
