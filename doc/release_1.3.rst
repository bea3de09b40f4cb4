=============================
Beardfish-SYNC release 1.3
=============================

Release 1.3 delivers the Beardfish-SYNC block, a top level with four hardened
copies of the lane partition, as GDS and views for chip integration. It recovers the
block's workload power: every SRAM now takes its clock through a clock gate of its
own and is clocked only in the cycles with an access, since the macros' model
charges its clock energy on every edge and the SRAMs drew 80 mW of the block's
192.2 mW while they were idle. Both levels' clock trees were reworked around the
gates, the window buffer's gather banks are delayed behind their gates to spare
the pending words' hold buffers, and ring_clk is balanced again.

Commit
======

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - layouts and figures
     - 0b99ee6 (the pending list emptied at b79e427)
   * - RTL
     - 7fef42f (the SRAM clock gates), on the RTL of release 1.2

What changed against 1.2
========================

.. list-table::
   :header-rows: 1

   * - item
     - 1.2
     - 1.3
   * - SRAM clocks
     - core_clk at every edge
     - a clock gate per SRAM (ICGx1, test enable on scan_en), enabled by the macro
       enable or the core reset
   * - the partition's SRAM clock taps
     - a BUFx16f below each SRAM on a leaf net near it
     - the gate below a BUFx12 below each SRAM, the gates on two lines (BUFx24) from
       the root net
   * - the partition's clock gates
     - a buffer beside a gate whose net to its leaves missed its edge, after the tree
     - a BUFx8 beside each gate of more than 32 registers before the tree, balanced
       by the builder
   * - the top's SRAM clock taps
     - the buffer on the write registers' gate's net or above
     - the gate there, through a BUFx12 feed where that net is a spine delay cell's
   * - the window buffer's gather banks
     - on their gates' trees
     - behind up to four BUFx2 delay cells each, 15 ps after their pending word at FF
   * - ring_clk
     - the builder's trees, gates on a leaf
     - gates on the root net, a delay chain before the ungated leaves, sized again
       after detailed routing
   * - hold margin on estimates
     - 8 ps (partition), 10 ps (top)
     - 5 ps at both levels
   * - own checks
     - no limit on ring_clk
     - ring_clk skew held to 10 ps

The cause of each change, the designs that were tried and dropped, and the power
reading that led to them are in the run record "Release 1.3: where the power goes,
and SRAM clocks".

.. list-table:: The partition, release 1.2 against 1.3
   :header-rows: 1

   * - figure
     - 1.2
     - 1.3
   * - workload power (estimate)
     - 28.88 mW
     - 14.63 mW
   * - SRAMs, Liberty / fixed
     - 14.95 / 10.00 mW
     - 0.82 / 10.00 mW
   * - clock network / registers / combinational
     - 1.40 / 2.11 / 0.41 mW
     - 1.29 / 2.11 / 0.41 mW
   * - lane_delay / other units / clock tree
     - 25.56 / 1.95 / 1.38 mW
     - 11.43 / 1.95 / 1.26 mW
   * - placed cells (logic, flops, clock tree, hold, repair, taps and ties)
     - 18,318 (11,145, 4,980, 359, 239, 812, 783)
     - 18,763 (11,097, 4,980, 461, 485, 957, 783)
   * - setup WNS, func SS (sign-off)
     - +38.2 ps
     - +45.9 ps
   * - hold WNS, FF (sign-off)
     - +12.8 ps
     - +11.8 ps
   * - core_clk insertion from the pin / skew
     - 268.7 / 45.6 ps
     - 264.6 / 49.3 ps
   * - rx_clk insertion from the pin / skew
     - 212.5 / 38.5 ps
     - 229.2 / 18.0 ps
   * - static IR drop
     - 0.26%
     - 0.26%
   * - mutants, all / control
     - 28 / 19 of 30 / 20
     - 28 / 18 of 30 / 20
   * - coverage, lines / branches
     - 98.4% / 96.6%
     - 98.4% / 96.6%

.. list-table:: The top, release 1.2 against 1.3
   :header-rows: 1

   * - figure
     - 1.2
     - 1.3
   * - workload power of the block (estimate)
     - 192.23 mW
     - 113.33 mW
   * - window-buffer SRAMs, Liberty / fixed
     - 23.94 / 48.00 mW
     - 2.09 / 48.00 mW
   * - the top's clock network / registers / combinational
     - 2.14 / 2.01 / 0.65 mW
     - 1.99 / 2.01 / 0.70 mW
   * - placed cells (logic, flops, clock tree, hold, repair, taps and ties)
     - 33,642 (10,840, 5,599, 905, 4,261, 1,965, 10,072)
     - 32,947 (10,820, 5,599, 985, 3,550, 1,921, 10,072)
   * - placed cells, the block
     - 106,914
     - 107,999
   * - setup WNS, func SS (sign-off)
     - +60.6 ps
     - +37.8 ps
   * - hold WNS, FF (sign-off)
     - +9.4 ps
     - +6.0 ps
   * - flat setup SS / flat hold FF, func and shift
     - +58.3 / +11.9 and +8.5 ps
     - +43.2 / +11.8 and +11.8 ps
   * - core_clk insertion / block skew
     - 488.8 / 57.9 ps
     - 505.3 / 79.6 ps
   * - latest late to earliest early, shared path removed
     - 108.9 ps
     - 134.9 ps
   * - ring_clk skew
     - 127.2 ps
     - 7.8 ps
   * - worst clock pin at SS, pins over 45 ps
     - 44.7 ps, 0
     - 44.7 ps, 0 at every corner and mode
   * - static IR drop
     - 1.94%
     - 1.05%
   * - mutants, all / control
     - 27 / 16 of 30 / 20
     - 27 / 16 of 30 / 20
   * - coverage, lines / branches
     - 97.9% / 96.0%
     - 97.9% / 96.0%

Sign-off
========

On a clean checkout of commit 0b99ee6 whose build started empty, and on commit
b79e427 with the same build (run record "Release 1.3: where the power goes, and
SRAM clocks", section Release build):

* one ``make signoff`` with ``--record``: ``SIGNOFF PASS bfsync_lane: 28 passed``, and
  ``SIGNOFF FAIL bfsync (not signed off): 28 passed; failed: goals``, whose one failed
  item was the pending row of release 1.2, under which nothing failed any more: the
  block's workload power was 113.32 mW against at most 190.8; ``make own-checks``
  inside it: 16 passed, 0 open, 0 failed
* on b79e427, which empties ``signoff/pending``: the top's whole run with
  ``--record``: ``SIGNOFF PASS bfsync: 29 passed``; its ``--release`` run: ``SIGNOFF PASS bfsync: 30 passed``
* ``signoff run --release`` of the partition: ``SIGNOFF PASS bfsync_lane: 29 passed``
* ``make handoff``: all twelve reading sessions pass, and the delivered SDC carries the
  45 ps clock-path limit for every clock; the top's views read 37.9 ps of setup at SS
  and 6.0 ps of hold at FF in func, against the sign-off's 37.8 and 6.0 ps
* the release build and a build of the same scripts in another folder gave the same
  synthesis netlists, DEFs, netlists, GDS and SPEF of both levels and the same
  partition views

Both levels are signed off.

Open items
==========

* The late-to-early spread of core_clk is 134.9 ps against 108.9 ps in release 1.2
  and the 109.2 ps of release 1.1 that the release was to keep. The delayed gather
  banks are the block's latest registers. With the delay cells aimed 0 ps after the
  pending words instead of 15 ps, the spread was 109.6 ps, the top took 432 more hold
  buffers and the block 108,345 cells, over its 108,000.
* The partition's control mutants are 18 of 20 against 19 in release 1.2. The
  mutant that keeps one delay-line SRAM's enable high (grant_any stuck at 1) now
  also keeps its clock running; it changes no output, and the sign-off sets such a
  mutant aside only where it changes a RAM's pins alone, which the gate in between
  hides. The locked testbench has no check that sees it.
* The block holds 107,999 placed cells, one under the 108,000 of the requirements'
  estimate: the gates' lines and buffers and the partition's SRAM hold buffers
  came on top of release 1.2's.
* The top's clock distribution moves by tens of picoseconds with the partition's
  views; the release's pair was the only one taken to sign-off.
* The other open items of release 1.2 stand (Beardfish-SYNC release 1.2, section
  Open items), except the power goal and ring_clk's spread, which this release
  closes.
