Runs
====

Each row is one run of the flow, the sign-off command or the own checks. Slack is
in ps, at the slow corner for setup and the worst corner for hold, in func mode;
placement rows use ideal clocks, and the synthesis row is synthesis's own estimate
before any repair. Overflow is global-route overflow on real capacity. DRC counts
router violations and, for sign-off rows, the deck's judged markers. The RTL column
names the commit of the RTL; the record named first says what the run decided.

=======================================  =========  =============  ============  =======  =======  =======  ==========  ========  ==============
record                                   RTL        level          stage         WNS      TNS      hold     overflow    DRC       cell area
=======================================  =========  =============  ============  =======  =======  =======  ==========  ========  ==============
First synthesis and the carrier count    43ae27a    bfsync_lane    synthesis     -27.2    -1012                                   5,927 um2
Lane partition through placement         2824d45    bfsync_lane    placement     +74.2    0        +20.3                          15,884 cells
Top through placement                    3468935    bfsync         placement     +65.0    0        +18.2                          16,686 cells
Lane partition to GDS                    0e1ed01    bfsync_lane    sign-off      +77.5    0        +9.3     0           0         3,259 um2
Top to GDS                               0e1ed01    bfsync         final         +82.1    0        +9.0     0           0         5,359 um2
Lane partition: whole sign-off           f938c9f    bfsync_lane    sign-off      +78.3    0        +10.1    0           0         3,246 um2
Top: whole sign-off, first run           f938c9f    bfsync         sign-off      +60.2    0        +12.1    0           29,311    5,060 um2
Top: whole sign-off                      f938c9f    bfsync         sign-off      +61.1    0        +5.8     0           0         5,110 um2
Own checks on the routed levels          f938c9f    both           own checks    +56.2    0        +0.3
=======================================  =========  =============  ============  =======  =======  =======  ==========  ========  ==============

Other records (checks seen to fail on bad inputs, the testbench findings, the two
front ends' readings of the delay line, the mutant scores) decided the design or
the tests rather than a layout, and have no row.
