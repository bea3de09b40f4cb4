Top: whole sign-off
===================

``signoff run signoff/bfsync.toml -j 10 --record`` at commit 4b07f3a, with the
partition's routed views and GDS, about 25 minutes. The verdict is SIGNOFF OPEN:
28 checks passed, and levels is the one open item, since the partition's own run
is open on its mutant score.

==========================  ===================  ==============
figure                      result               limit
==========================  ===================  ==============
setup WNS, func SS          +61.1 ps             0
hold WNS, func FF           +5.8 ps              0
setup WNS, shift SS         +519.0 ps            0
clock latency (own flops)   424 ps               595 ps
clock skew (own flops)      66.4 ps              100 ps
clock-pin slew, TT          30.8 ps              60 ps
static IR drop              0.67% (4.7 mV)       2.0%
power, workload             76.6 mW              (estimate)
lines / branches covered    97.7% / 95.5%        90% / 90%
mutants caught              90% (27 of 30)       85%
control mutants caught      90%                  70%
router violations, DRC      0, 0                 0
==========================  ===================  ==============

The first whole run of the top, at commit 0f48836's flow, failed three checks:

- crossings: 90 crossings had no entry (the reset synchronizers, the ring
  handshake and its held buses, the lane resets). They are now listed.
- lvs and drc: ``bfsync_lane is not drawn as in its library``. The GDS merge drew the
  partition with the top's own via cells wherever their names matched, so its M4
  differed from the partition's GDS (395,156 shapes against 76,927). The merge now
  copies a block's vias under names of its own. The M4 width, spacing and bend
  markers at the partition's edges went with it.
- drc: 25,410 V6 spacing markers in the core grid's stacked vias from the M2 rails
  to the M7 straps, whose default arrays put the cuts 34 nm apart against 45 nm.
  The stack now has a cut pitch of 0.078 um.

Power and IR count the window-buffer SRAMs at the specification's 6 mW each and the
partitions at their own runs' power, and rest on typical-only SRAM views, so they
are estimates. The 0.67% of IR drop is the top's own share; the partition's 0.22%
comes on top of it, 0.89% in all against 2.5%.
