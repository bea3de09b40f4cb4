Sign-off of both levels
=======================

Both levels were laid out again from the RTL of commit fbe138c with the flow of
commit 55f4aad (SRAM clock lead, scan chains stitched again by clock leaf,
the ECO stage, the partition's scan-input hold budget, the delayed partition clock
pins at the top), and judged by whole runs of the sign-off command, each level once
with ``--record`` and once with ``--release``, and by ``make own-checks``.

Runs
----

==================  ===========================================  ===============
level               run                                          verdict
==================  ===========================================  ===============
bfsync_lane         ``signoff run signoff/bfsync_lane.toml``     SIGNOFF PASS, 28 passed
                    ``-j 8 --record``
bfsync_lane         ``signoff run signoff/bfsync_lane.toml``     SIGNOFF PASS, 29 passed
                    ``-j 6 --release``
bfsync              ``signoff run signoff/bfsync.toml``          SIGNOFF PASS, 29 passed
                    ``-j 8 --record``
bfsync              ``signoff run signoff/bfsync.toml``          SIGNOFF PASS, 30 passed
                    ``-j 8 --release``
both                ``make own-checks``                          15 passed, 0 failed
==================  ===========================================  ===============

The partition's run (excerpt):

::

  PASS  slack        36 of 36 items passed
  PASS  clocks       16 of 16 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  mutants      2 of 2 items passed
        all: 93.333 % (at least 85), 28 of 30 caught
        control: 95 % (at least 70), 19 of 20 caught
  PASS  ir           drop/VSS 0.20257 % (at most 0.5)
  PASS  goals        die_area_um2 10282 (at most 10283)
  figures: setup_slack_ns=0.063118 hold_slack_ns=0.013206 power_mw=28.6
  SIGNOFF PASS bfsync_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The top's run (excerpt):

::

  PASS  slack        36 of 36 items passed
  PASS  clocks       16 of 16 items passed
  PASS  gatesim      22 of 22 items passed
  PASS  mutants      all: 90 % (at least 85), 27 of 30 caught
                     control: 80 % (at least 70), 16 of 20 caught
  PASS  ir           drop/VSS 1.9189 % (at most 2), 13.4 mV at u_lane3
  PASS  power        190.9 mW on the run test=workload, mode func, corner TT
  PASS  levels       build/signoff/bfsync_lane/report.json says PASS
  PASS  goals        die_area_um2 96480 (at most 96481)
  figures: bench_windows_delivered_least=1 bench_windows_aborted=0
           bench_windows_misplaced=0 bench_eb_fill_highest=20
           bench_eb_events_after_link=0 setup_slack_ns=0.048264 hold_slack_ns=0.014384
  SIGNOFF PASS bfsync: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The release runs apply the release bars and compare every figure with
``runs/signoff.csv``:

::

  SIGNOFF PASS bfsync_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  PASS  record       21 of 21 items passed
  SIGNOFF PASS bfsync: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The own checks (excerpt):

::

  core_clk: 20220 flops, latency 399.2 to 558.3 ps, skew 93.5 ps
  core_clk insertion                              558.3 ps  limit  595.0  pass
  core_clk skew across the block                   93.5 ps  limit  100.0  pass
  flat timing pass func SS: setup WNS 31.1 ps, hold WNS 37.4 ps (floor 5.0 ps), 4 partitions
  flat timing pass func FF: setup WNS 165.3 ps, hold WNS 13.4 ps (floor 5.0 ps), 4 partitions
  flat timing pass shift FF: setup WNS 760.8 ps, hold WNS 13.4 ps (floor 5.0 ps), 4 partitions
  release path func SS u_deskew.eb_rd_en$_SDFF_PP0_ through u_lane0/eb_rd_en, setup slack 243.0 ps, hold slack 465.4 ps
  release path func FF u_deskew.eb_rd_en$_SDFF_PP0_ through u_lane2/eb_rd_en, setup slack 650.9 ps, hold slack 149.2 ps
  15 passed, 0 failed

What changed on the way
-----------------------

* The first whole run of the partition failed gate-level simulation on the routed
  netlist: every run but one ended on ``cfg_ack with no request 4 cycles before``.
  The lane bench changed its inputs on the clock edge and checked the variables it
  drove. In the routed netlist the edge reaches the flops through the clock tree, so
  they sampled the new value one cycle early. The equivalence checker proved the
  routed netlist equal to the RTL (``make lane-equiv EQUIV_NETLIST=build/bfsync_lane/final.v``,
  exit 0), so the bench was at fault: it now drives every input 50 ps after the edge
  and its checks watch the delayed copies, and the 24 gate-level items pass. The
  same run failed the die-area goal (10,340 um2 against 10,283), because the
  floorplan derived the outline from the larger netlist; the partition now keeps its
  frozen outline at 54.8% utilization.
* The new partition's placement left one delay-line SRAM's write registers on the
  earliest leaves, where even the root net led them by 2.3 ps. The clock-tree stage
  may now hang an SRAM buffer on the port net ahead of the root buffer, and moves an
  SRAM only to an earlier net while its lead falls short.
* At the top, the leaf-ordered chains started on their latest leaf, which put a
  register 58 ps after the mean of core_clk on a scan-input port path and failed
  ``port_skew/func/SS/core_clk``. Each top chain now starts and ends on its flops
  clocked nearest the mean.
* With the crosstalk cures of the router-stage repair turned off at the top, its
  routed core_clk insertion was 601.2 ps (limit 595) and the block skew 155.5 ps.
  With them on it was 551.9 ps and 121.1 ps, so they stay on at the top and off in
  the partition. That keeps about 6,400 repair buffers at the top.
* The tree builder balances the top's registers against a partition's latest
  register, while most of the partition's registers come 40 to 55 ps earlier. The
  block spread over 121.1 ps and the partitions' outputs into the window buffer had
  -3.1 ps of flat hold at FF. Two BUFx4 in front of each partition's core_clk pin
  bring the skew to 93.5 ps, the insertion to 558.3 ps and flat hold to 13.4 ps.

=============================  =========  =========  =========
own check, top                 before     cures on   delayed
                                          (top)      partition pins
=============================  =========  =========  =========
core_clk insertion             601.2 ps   551.9 ps   558.3 ps
block skew                     155.5 ps   121.1 ps   93.5 ps
flat hold, func FF             -14.0 ps   -3.1 ps    +13.4 ps
flat hold, shift FF                       +3.5 ps    +13.4 ps
=============================  =========  =========  =========

Not checked
-----------

* The recorded runs judged the build folder that ``make`` kept from the committed
  files at THREADS=4. A clean checkout of commit 315b25b, built by ``make signoff
  THREADS=4``, gave byte-identical DEFs and netlists at both levels. Its partition
  run ended ``SIGNOFF PASS bfsync_lane: 28 passed``. Its top run was started by hand
  with ``-j 12`` after the partition's, in place of the make target's ``-j 4``, to
  finish in time, and ended ``SIGNOFF PASS bfsync: 29 passed`` with every figure
  within its record. Its own checks passed 15 of 15. The lock check had nothing to
  compare there, because that checkout lies outside the project's usual place.
* Skew is judged at the midpoint of early and late arrival. The block's earliest
  early to latest late arrival spans more than 100 ps.
