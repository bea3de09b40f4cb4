source flow/setup.tcl
read_stage 7_place_repair

set block [ord::get_db_block]

# REGIONS
# Repair puts each new buffer in the region of its driver, wherever the buffer lies.
# Legalization would then pull a buffer placed halfway along a net out to a partition
# back into that region, so every cell takes the region that its place is in.
proc region_at {x y} {
  foreach region [[ord::get_db_block] getRegions] {
    foreach box [$region getBoundaries] {
      if {[$box xMin] <= $x && $x < [$box xMax] && [$box yMin] <= $y && $y < [$box yMax]} {
        return $region
      }
    }
  }
  return ""
}

set joined 0
set left 0
foreach inst [$block getInsts] {
  if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
    continue
  }
  set group [$inst getGroup]
  set region [region_at {*}[$inst getLocation]]
  set wanted [expr {$region eq "" ? "NULL" : [lindex [$region getGroups] 0]}]
  if {$group eq $wanted} {
    continue
  }
  if {$group ne "NULL"} {
    $group removeInst $inst
    incr left
  }
  if {$wanted ne "NULL"} {
    $wanted addInst $inst
    incr joined
  }
}
puts "cells that joined a region: $joined, that left one: $left"

detailed_placement
optimize_mirroring
check_placement -verbose

write_stage 8_place_detail
