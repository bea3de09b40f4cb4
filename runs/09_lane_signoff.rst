Lane partition: whole sign-off
==============================

``signoff run signoff/bfsync_lane.toml -j 8 --record`` on the layout built from the RTL
of commit f938c9f (unchanged since), with the bench of the same tree plus the
``lane_sync_n`` check fix of this record. About 15 minutes.

The verdict is SIGNOFF OPEN: 26 checks passed, and mutants is the one open item.

==========================  ===================  ==============
figure                      result               limit
==========================  ===================  ==============
setup WNS, func SS          +78.3 ps             0
hold WNS, func FF           +10.1 ps             0
setup WNS, shift SS         +457.3 ps            0
core_clk mean arrival SS    226 ps               595 ps
clock skew (sign-off)       22.6 ps              80 ps
clock-pin slew, TT          31.2 ps              60 ps
static IR drop              0.22% (1.5 mV)       0.5%
power, workload             28.5 mW              (estimate)
lines / branches covered    96.6% / 94.2%        90% / 90%
mutants caught              76.7% (23 of 30)     85%
control mutants caught      85.0%                70%
router violations, DRC      0, 0                 0
==========================  ===================  ==============

The first whole run of this build failed gate-level simulation in every run:
``ERROR at 1000 ns: lane_sync_n was low for 0 core cycles, under 96``. The bench
judged the first rise of ``lane_sync_n`` even when its low period had begun before the
bench's reset acted; in a netlist started from random flop values that period can be
a few cycles of nothing. The bench now judges only low periods that it watched from
their start, or that cover a core reset of eight cycles or more. The check still
judges every low period after an event.

Power and IR rest on the delay-line SRAMs' 2 mW each from the specification and on
the kit's typical-only SRAM model, so they are estimates.
