# The router-stage repair cures crosstalk noise on resets, block inputs and wires over
# hardened blocks, which no sign-off limit asks for. In the partition they are turned
# off. At the top the same cures also sharpen the clock edges over the macro columns
# and the partitions, and without them the routed core_clk insertion rose from 552 to
# 601 ps, over its 595 ps limit, so there they stay on.
if {$::env(DESIGN) eq "bfsync_lane"} {
  set_signoff_parts -noise_cures 0
}
