Top through placement
=====================

``make top-place`` with the lane's placed views, 4 threads, slow corner with 5% OCV.

The die came to 228.5 x 417.4 um, against the plan's 240 x 485, because it is built
around the placed lane outline. The four partitions stand in a column with 10.26 um
channels, the window-buffer columns beside them with the west column mirrored, and the
scheduler, deskew and register units in the East strip.

The first run stitched the top's 5,460 core_clk flops into five chains of 1,092, over
the 1,000-flop limit, and the floorplan check failed them. The top now has six core_clk
chains and one ring_clk chain (``TOP_SCAN`` = 7, 39 scan ports in all), and each core
chain holds 910 flops.

Two fixes came from reading the paths of earlier runs:

- The flow leaves ``scan_en`` free so that shift paths are repaired too. Its path into
  the partitions' scan-enable pins then took all of the repair (func WNS -135.9 ps). The
  placement repair now gives that path a flow-only false path; each mode's own
  constraints hold ``scan_en`` at sign-off.
- Legalization pulled about 58 buffers up to 86 um back into the East strip, and one
  ``cfg_`` path fell to +5.7 ps. Cells are now assigned to the unit regions by location
  before legalizing.

==========================================  ==================
figure                                      value
==========================================  ==================
func setup WNS / TNS                        +65.0 ps / 0
shift setup WNS                             +447.5 ps
hold WNS (ideal clocks)                     +18.2 ps
release flop to eb_rd_en, lanes 0 to 3      549, 426, 361, 462 ps arrival
worst FFT output slack                      +158.5 ps
floorplan and scan target check             65 passed, 0 failed
==========================================  ==================

Timing at the top rests on the lane's placed timing view, so it is an estimate until
the routed views are used.
