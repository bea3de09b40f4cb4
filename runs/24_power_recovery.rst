==================================================
Release 1.3: where the power goes, and SRAM clocks
==================================================

Release 1.2 missed the block's workload power goal, 192.23 mW against at most
190.8 mW. This record breaks that power down, finds the SRAMs' clock energy to be
the largest share by far, and follows the one design change that it led to through
both levels' clock trees.

Where the power goes
====================

``flow/power_breakdown.py`` reads the sign-off's per-instance power table (TT, the
workload run's activity), its group figures and the fixed SRAM power of the limits.
It places every cell of a level in a unit, by its name where it has one and
otherwise through the first named cells that it drives, and it fails where its sums
miss the sign-off's groups by more than 0.5%. On the release 1.2 build (commit
6c55e70, the sign-off run of the release) every group matched within 0.0001 mW at
both levels. With one row taken out of the partition's table it failed, as it
should, on the clock group (1.3793 against 1.4036 mW). Every group below includes
its leakage. The partitions count at the top with their own run's total.

.. list-table:: Release 1.2 by group, mW
   :header-rows: 1

   * - group
     - partition
     - share
     - top
     - share
   * - SRAMs, Liberty model
     - 14.949
     - 51.8%
     - 23.935
     - 12.5%
   * - SRAMs, fixed (2 and 6 mW a macro)
     - 10.000
     - 34.6%
     - 48.000
     - 25.0%
   * - partitions
     - \-
     - \-
     - 115.501
     - 60.1%
   * - clock network
     - 1.404
     - 4.9%
     - 2.136
     - 1.1%
   * - registers
     - 2.110
     - 7.3%
     - 2.009
     - 1.0%
   * - combinational logic
     - 0.412
     - 1.4%
     - 0.653
     - 0.3%
   * - of which leakage
     - 0.649
     -
     - 1.036
     -
   * - total
     - 28.875
     -
     - 192.233
     -

.. list-table:: Release 1.2 by unit, mW
   :header-rows: 1

   * - partition unit
     - total
     - top unit
     - total
   * - lane_rx
     - 0.103
     - deskew
     - 0.111
   * - lane_eb
     - 0.307
     - window buffer
     - 72.715 (71.935 in its SRAMs)
   * - lane_quant
     - 0.316
     - scheduler
     - 1.613
   * - lane_delay
     - 25.555 (24.949 in its SRAMs)
     - ring node
     - 0.010
   * - lane_corr
     - 0.317
     - register file
     - 0.076
   * - lane_track
     - 0.610
     - clock distribution
     - 2.096
   * - lane_regs
     - 0.076
     - partitions, four
     - 115.501 and 0.107 of top cells that feed them
   * - port flops and reset synchronizers
     - 0.217
     - port flops and reset synchronizers
     - 0.005
   * - clock tree
     - 1.376
     -
     -

The instances that switch the most power are all clock buffers, about 0.013 mW
each: at the top the eight window-buffer SRAM clock buffers (``sram_clock4249``
0.0133 mW, ``sram_clock4255`` 0.0132 mW, ...), in the partition the root and leaf
buffers and the five SRAM clock buffers (``clkbuf_leaf_1_core_clk`` 0.0136 mW,
``sram_clock1043`` 0.0133 mW, ``clkbuf_0_core_clk`` 0.0133 mW). No data net comes
near them. The 4,261 hold buffers of the top draw 0.152 mW in all (winbuf 1,818 of
them, scheduler 1,071, the cells that feed the partitions' rx inputs about 1,150),
and the partition's 239 draw 0.007 mW.

So the logic that release 1.2 was thought to spend 104 mW in draws about 20 mW in
the whole block (4 x 3.9 mW in the partitions, 4.8 mW at the top). The rest of the
Liberty share is the SRAMs': each macro's model charges 1.345 pJ on every clock edge,
2.86 mW at 1.0625 GHz, whatever its enables, 80 mW over the 28 macros. The macros
are idle most of the time. In the workload run the delay-line macros' ce_in is high
in 1.2% of cycles and the window-buffer macros' in 4.4%.

The candidates of the plan were tested against this report. Registers clocked every
cycle for data that changes once a sample, logic toggling without a sample, sized-up
cells and hold buffers together are worth at most a few mW, because registers,
combinational logic and hold buffers total 4.5 mW at the top and 2.5 mW in each
partition. The clock network, 7.7 mW, has to keep its 45 ps edges. SRAM enables are
not asserted without an access, but the SRAMs' clocks run without one.

The design: a clock gate for each SRAM
======================================

Each SRAM takes its clock through the project's clock-gate wrapper (ICGx1, its test
enable on scan_en), enabled by its macro enable or the core reset: the registered
ram_ce in the delay line, the combinational macro_ce in the window buffer. The SRAM
gets an edge exactly in the cycles in which it did anything before, so the ports
behave the same cycle for cycle. The top and the partition benches, gate-level runs
and equivalence passed on the change, and a review against the requirements and the
plan found no fault in its logic (design review, section Review of the SRAM clock
gates). The first trial layout put the partition at 14.69 mW against 28.88.

The gate costs about 20 ps at FF in front of the SRAM's clock buffer, and the rest of
this record is about where each level's gates hang.

Partition
---------

The SRAM needs 50 ps of hold on its inputs, and its buffer used to hang on a leaf net
near it that met that by 16 to 21 ps at FF.

* Gates on those leaf nets: hold at the SRAM inputs -3 to -15 ps at FF on estimates,
  and 837 hold buffers in the partition against 239, about 600 of them on the SRAM
  inputs. Four partitions would have taken the block past 108,000 cells.
* Gates on the nets above the leaves: hold +10 to +17 ps, but their load split those
  nets and a root copy, and every register came out about 30 ps later (insertion 302
  against 268.7 ps, skew 75 against 45.6 ps).
* Each gate through a feed buffer on a tree net: the feed cost as much as the level
  gained, -4 to -7 ps.
* Gates moved up a level after the tree where their banks were late: the fetch banks
  came earlier, but hold buffers rose to 818.
* Two lines from the root net, a BUFx24 each half way from the root to the middle of
  its gates: +10 to +15 ps at the clock tree stage, edges of 21 and 18 ps. This is the
  release's design.
* The same lines on the root's input, a level earlier: the partition's hold buffers
  fell to 259 and its cells to 18,455, but the top built on its views came out 30 ps
  worse in skew and 25 ps in setup (spread 131.5 ps, setup +2.5 to +35 ps in three
  runs), so it was not kept.

The partition's skew had grown to 76 ps with any placement of the gates. It came from
the delay line's twelve fetch banks, whose gates each drive 64 registers through two
leaves: a buffer added beside such a gate after the tree, where its net to the
leaves missed its edge, made those banks 30 ps later than the builder had balanced
them. Gates of more than 32 registers now drive a buffer beside them before the tree
is built, so that the builder balances what lies below it. The skew came back to 49
ps and the insertion to 265 ps.

Top
---

The window-buffer SRAMs keep their taps and leads. Where a lead was short the gate
used to move up onto the output of a spine delay cell, whose weak drive gave its
clock pin 127 to 150 ps of slew (found by the review). On such a tap the gate now
takes its clock through a BUFx12 feed half way to it, and the flow stops if any SRAM
gate's clock pin is over 40 ps once the spine drivers are sized.

The top's hold buffers rose from 4,261 to between 5,056 and 6,190 with the new
partition views, most of them on the window buffer's pending words, which take the
eight gather words of their lane whole in one cycle, from a branch of their own. A
pending gate moved onto its gather gates' net made it worse (6,190, skew 88 ps). The
gather gates now drive their banks through delay cells (BUFx2) until the gather
words arrive at FF 15 ps after the pending word they load, at most four cells a gate;
the branch balance on the routed wires leaves those registers out of its means. The
pending banks' hold buffers fell from about 2,400 to 830, and the top's to 3,541.
With a margin of 0 ps instead, the spread stayed at 109.6 ps but the hold buffers
were 3,982 and the block 108,345 cells.

The delayed gather banks are now the latest registers of the block, so the
late-to-early spread is 134.9 ps against 108.9 ps in release 1.2. That target is
missed, in exchange for the cell count. The release build of release 1.3 repairs that hold with
the kit's delay cells instead and has no gather delays (run record "Release 1.3:
hold delay cells and the late-to-early spread").

ring_clk
--------

Its two gates hung on a leaf of its ungated tree, and the builder built and left
their trees unbalanced: 136 ps between the gated and ungated registers at SS. The
gates now take the clock from the root buffer's net, and a chain of delay cells in
front of the ungated leaves brings those registers to them, its last cell sized from
BUFx2 to BUFx5 for the best match, at the clock tree stage and again on the extracted
wires after detailed routing, where the two sides had come out 7 to 12 ps apart. The
own clock check now holds ring_clk's skew to 10 ps; on the release 1.2 layout it
fails with 127.2 ps, as it should.

Hold margins
------------

Both levels' hold margins on estimates fell from 10 (top) and 8 (partition) to 5 ps,
which took 739 hold buffers off the top. Flat hold at FF is held to 5 ps by the own
check.

Release build
=============

One ``make signoff THREADS=4 SIGNOFF_FLAGS=--record`` ran in a clean checkout of
commit 0b99ee6 with an empty build folder. A build of the same scripts in another
folder gave the same synthesis netlists, DEFs, netlists, GDS and SPEF of both levels
and the same partition views.

* The partition: ``SIGNOFF PASS bfsync_lane: 28 passed``; its ``--release`` run
  ``SIGNOFF PASS bfsync_lane: 29 passed``.
* The top: ``SIGNOFF FAIL bfsync (not signed off): 28 passed; failed: goals``, the one
  failed item being ``pending/power_mw: nothing fails under the pending row
  bfsync:goals:power_mw: remove the row``; its figures were recorded. Commit b79e427
  empties ``signoff/pending``, and the top's whole run with ``--record`` and its
  ``--release`` run were repeated on it with the same build (Beardfish-SYNC release
  1.3, section Sign-off).
* A first top ``--release`` run, started while the partition's whole run was still
  going, failed on levels (no run of the partition's own had judged its GDS yet),
  on the stale pending row and on the record of release 1.2's figures, as it should.
* ``make own-checks`` inside ``make signoff``: 16 passed, 0 open, 0 failed, among them flat timing at SS setup +43.2 ps and at FF
  hold +11.8 ps in both modes, ring_clk at 7.8 ps of skew and every clock pin within
  45 ps (44.7 ps at worst, at SS)
* ``make handoff``: all twelve reading sessions of the delivered views pass; the top's read 37.9 ps
  of setup at SS and 6.0 ps of hold at FF in func, against the sign-off's 37.8 and
  6.0 ps, and the delivered SDC carries the 45 ps clock-path limit for every clock

.. list-table:: Power of release 1.3 by group, mW (sign-off, TT, workload)
   :header-rows: 1

   * - group
     - partition
     - top
   * - SRAMs, Liberty model
     - 0.822 (14.949)
     - 2.087 (23.935)
   * - SRAMs, fixed
     - 10.000
     - 48.000
   * - partitions
     - \-
     - 58.538 (115.501)
   * - clock network
     - 1.288 (1.404)
     - 1.994 (2.136)
   * - registers
     - 2.111 (2.110)
     - 2.007 (2.009)
   * - combinational logic
     - 0.413 (0.412)
     - 0.699 (0.653)
   * - total
     - 14.635 (28.875)
     - 113.325 (192.233)

Release 1.2's figures are in parentheses. By unit, the partition's lane_delay fell
from 25.555 to 11.428 mW and its clock tree from 1.376 to 1.259 mW, and every other
unit stayed within 0.003 mW. At the top the window buffer fell from 72.715 to
50.894 mW, all of it in its SRAMs, the scheduler rose from 1.613 to 1.635 mW, and the
clock distribution fell from 2.096 to 1.951 mW. The top's 3,550 hold buffers draw
0.168 mW (winbuf 1,551, scheduler 710, the cells that feed the partitions about
1,156), against 0.152 mW for release 1.2's 4,261.

Not checked
===========

* The SRAMs' power rests on their typical-only Liberty model, in which the clock
  energy is the same on every edge; a real macro with ce low draws some clock power,
  which this model does not state. The figures are estimates.
* The top's clock distribution moves by tens of ps with the partition's views: three
  partitions with equal function gave the top a skew between 55.9 and 92.7 ps. Only
  the release's pair was taken to sign-off.
