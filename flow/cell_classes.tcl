read_db $::env(CLASS_DB)

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# CLASS RULES
# Each rule gives a class, a master type, a pattern on the master name and one on the
# instance name, and an instance must match exactly one rule. The names are those that
# synthesis, the scan swap, the tree builder, the repairs and the flow's own scripts
# give. Logic that setup repair rebuilds (remap) and the port buffers count as repair.
set rules {
  logic       {combinational}      CORE          {^(?!SDF|DFF|DHL|DLL|ICG|TIE)} {^_[0-9]+_$}
  flops       {scan flops}         CORE          {^SDF}                     {.}
  flops       {plain flops}        CORE          {^(DFF|DHL|DLL)}           {.}
  clock_tree  {tree buffers}       CORE          {^(BUF|INV|CKINV)}         {^(clkbuf_|clock_port_|clone_[0-9]+_clkbuf_)}
  clock_tree  {SRAM clock buffers} CORE          {^BUF}                     {^sram_clock}
  clock_tree  {rx clock buffers}   CORE          {^BUF}                     {^rx_clock_buffer}
  clock_tree  {core clock trunk}   CORE          {^BUF}                     {^(trunk_|partition_clock|partition_wire)}
  clock_tree  {delay lines}        CORE          {^BUF}                     {^line_}
  clock_tree  {branch drivers}     CORE          {^BUF}                     {^(branch_|region_root_|gate_output_|root_delay_|root_wire_|gate_buffer_|gate_feed_|gate_wire_)}
  clock_tree  {region spines}      CORE          {^BUF}                     {^spine_}
  clock_tree  {clock delay cells}  CORE          {^BUF}                     {^ring_delay_}
  clock_tree  {clock gates}        CORE          {^ICG}                     {.}
  hold        {hold buffers}       CORE          {^(BUF|HB)}                {^hold[0-9]+$}
  repair      {setup buffers}      CORE          {^(BUF|HB|INV|CKINV)}      {^rebuffer[0-9]+$}
  repair      {slew and load}      CORE          {^(BUF|HB|INV)}            {^(load_slew|split|wire|max_length|max_cap)[0-9]+$}
  repair      {gate copies}        CORE          {^(?!SDF|DFF|ICG)}         {^clone[0-9]+$}
  repair      {rebuilt logic}      CORE          {^(?!SDF|DFF|ICG|BUF)}     {^remap[0-9]+$}
  repair      {port buffers}       CORE          {^(BUF|HB)}                {^(input|output)[0-9]+$}
  taps_ties   {taps and end caps}  CORE_WELLTAP  {.}                        {.}
  taps_ties   {tie low}            CORE_TIELOW   {.}                        {.}
  taps_ties   {tie high}           CORE_TIEHIGH  {.}                        {.}
  macros      {macros}             BLOCK         {.}                        {.}
  fill        {fill}               CORE_SPACER   {.}                        {.}
}
set classes {logic flops clock_tree hold repair taps_ties macros fill}

# CLASSIFY
set rule_count [expr {[llength $rules] / 5}]
for {set r 0} {$r < $rule_count} {incr r} {
  set rule_cells($r) 0
  set rule_area($r) 0.0
}
set unmatched {}
set ambiguous {}
array set macro_masters {}
set instances 0
foreach inst [$block getInsts] {
  incr instances
  set master [$inst getMaster]
  set master_name [$master getName]
  set type [$master getType]
  set name [$inst getName]
  set hits {}
  set r 0
  foreach {class label rule_type master_pattern name_pattern} $rules {
    if {$type eq $rule_type && [regexp -- $master_pattern $master_name] && [regexp -- $name_pattern $name]} {
      lappend hits $r
    }
    incr r
  }
  if {[llength $hits] == 0} {
    lappend unmatched "$name ($master_name)"
    continue
  }
  if {[llength $hits] > 1} {
    lappend ambiguous "$name ($master_name): rules $hits"
    continue
  }
  set r [lindex $hits 0]
  incr rule_cells($r)
  set rule_area($r) [expr {$rule_area($r) + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {$type eq "BLOCK"} {
    incr macro_masters($master_name)
  }
}

# REPORT
foreach class $classes {
  set class_cells($class) 0
  set class_area($class) 0.0
}
set r 0
foreach {class label rule_type master_pattern name_pattern} $rules {
  incr class_cells($class) $rule_cells($r)
  set class_area($class) [expr {$class_area($class) + $rule_area($r)}]
  incr r
}
set placed 0
set placed_area 0.0
foreach class $classes {
  if {$class ni {macros fill}} {
    incr placed $class_cells($class)
    set placed_area [expr {$placed_area + $class_area($class)}]
  }
}
set total 0
foreach class $classes {
  incr total $class_cells($class)
}

set report [open $::env(CLASS_REPORT) w]
puts $report "database $::env(CLASS_DB)"
puts $report [format "%-12s %-20s %8s %8s %10s" class rule cells share area_um2]
set r 0
foreach {class label rule_type master_pattern name_pattern} $rules {
  if {$rule_cells($r) > 0} {
    puts $report [format "%-12s %-20s %8d %8s %10.1f" $class $label $rule_cells($r) "" $rule_area($r)]
  }
  incr r
}
puts $report ""
foreach class $classes {
  set share [expr {$class in {macros fill} ? "" : [format %.1f%% [expr {100.0 * $class_cells($class) / max($placed, 1)}]]}]
  puts $report [format "%-12s %-20s %8d %8s %10.1f" $class total $class_cells($class) $share $class_area($class)]
}
puts $report [format "%-12s %-20s %8d %8s %10.1f" placed "all but macros, fill" $placed 100% $placed_area]
foreach master [lsort [array names macro_masters]] {
  puts $report "macro $master $macro_masters($master)"
}
puts $report "instances $instances, classified $total"
foreach line [lrange $unmatched 0 19] {
  puts $report "UNMATCHED $line"
}
foreach line [lrange $ambiguous 0 19] {
  puts $report "AMBIGUOUS $line"
}
close $report

set report [open $::env(CLASS_REPORT) r]
puts [read $report]
close $report

# CHECKS
if {[llength $unmatched] > 0 || [llength $ambiguous] > 0} {
  error "[llength $unmatched] instances in no class, [llength $ambiguous] in more than one"
}
if {$total != $instances} {
  error "class totals $total against $instances instances"
}
