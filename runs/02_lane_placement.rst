Lane partition through placement
================================

``make lane-place``, 8 threads, slow corner with 5% OCV, placement parasitics and ideal
clocks. The core is sized from 54% utilization of the rows left after the SRAM band
and its pin channels, with scan flops counted before the swap.

======================================  =====================
figure                                  value
======================================  =====================
die                                     105.786 x 96.120 um
utilization at floorplan                54.3%
utilization after detailed placement    55.8%
placed instances                        17,037
func setup WNS / TNS                    +74.2 ps / 0
shift setup WNS                         +416.2 ps
hold WNS (ideal clocks)                 +20.3 ps
scan chains, rx_clk                     645, 645
scan chains, core_clk                   601 to 602, six chains
======================================  =====================

The die is smaller than the plan's "about 110 by 110 um" because the lane has fewer
cells than estimated (see the first synthesis record). The worst func paths are in the
tracker's metric stage and the quantizer's mean update, 13 to 14 levels, all meeting.

Checks run on this database: the floorplan and scan target check (33 passed), the
placement checks in both modes (no unconstrained endpoint, no constraint that matches
nothing, macros fixed and apart, every supply pin connected), and the early sign-off of
constraints and taps (SIGNOFF PARTIAL, nothing failed).
