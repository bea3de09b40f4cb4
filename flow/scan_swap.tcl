source flow/setup.tcl
read_stage 1_floorplan

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# SCAN FLOPS
# Each DFFHQNx1 becomes the SDFHx1 of its own threshold voltage under the same name.
# Both store on QN, so the stored polarity is kept. SI is left open until the chains
# are stitched after the first placement.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx1_ASAP7_75t_(\w+)$} $master_name -> vt]} {
    continue
  }
  set name [$inst getName]
  set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_$vt] ${name}.scan]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    $iterm disconnect
    [$scan_flop findITerm $pin] connect $net
  }
  # A flop that the floorplan has placed or put in a region keeps both.
  if {[$inst isPlaced]} {
    $scan_flop setOrient [$inst getOrient]
    $scan_flop setLocation {*}[$inst getLocation]
    $scan_flop setPlacementStatus [$inst getPlacementStatus]
  }
  set group [$inst getGroup]
  odb::dbInst_destroy $inst
  $scan_flop rename $name
  if {$group ne "NULL"} {
    $group addInst $scan_flop
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan flops $swapped"

set left 0
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    incr left
  }
}
if {$left > 0} {
  error "$left flops without a scan twin"
}

write_stage 2_scan_swap
