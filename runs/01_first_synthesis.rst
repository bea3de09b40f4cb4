First synthesis and the carrier count
=====================================

Run at commit 43ae27a (all lane units in), slow corner libraries, RVT and LVT, func
constraints at 941 ps. The plan sizes the lane by ``CARRIERS`` in ``bfsync_pkg``, within
2 to 4, to come nearest 24,000 cells per lane.

=========  ===========  =========  ===============
CARRIERS   lane cells   flops      area (um2)
=========  ===========  =========  ===============
4          15,539       4,900      5,927
3          13,965       4,244      4,941
2          11,105       3,588      3,845
=========  ===========  =========  ===============

Areas include the five delay-line SRAMs (3,494 um2). ``CARRIERS`` stays at 4, the
largest value allowed and the nearest to the estimate. The lane is still about 35% under
the 24,000-cell estimate with it set. Nothing was added to close the gap.

The top's own logic came to 16,686 cells (5,599 flops, the four lanes as black boxes),
about 39% over its 12,000-cell estimate. Most of it is the window buffer's gather and
pending-write registers (about 2,000 flops, which design review finding O2 calls for)
and the scheduler's per-carrier state with its holding registers (about 2,700 flops).

The trial counts at 3 and 2 were made on copies of the RTL with the package constant
changed and are not part of the build.
