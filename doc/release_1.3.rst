=============================
Beardfish-SYNC release 1.3
=============================

Release 1.3 delivers the Beardfish-SYNC block, a top level with four hardened
copies of the lane partition, as GDS and views for chip integration. It recovers the
block's workload power: every SRAM now takes its clock through a clock gate of its
own and is clocked only in the cycles with an access, since the macros' model
charges its clock energy on every edge and the SRAMs drew 80 mW of the block's
192.2 mW while they were idle. Both levels' clock trees were reworked around the
gates, ring_clk is balanced again, and the top's hold repair may take the kit's
delay cells, which keeps the window buffer's gather banks on their own trees and the
clock spread within the figure of release 1.2.

Commit
======

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - layouts and figures
     - 668acda
   * - first build, superseded
     - 0b99ee6 (the pending list emptied at b79e427): the late-to-early spread was
       134.9 ps
   * - RTL
     - 7fef42f (the SRAM clock gates), on the RTL of release 1.2
   * - the SRAM idle trace (``make sram-trace``), an own check of the function
     - 057a329, after the layouts; no build step reads it
   * - the SRAM stale-read check (``make sram-stale``), an own check of the
       function
     - 4e65e29 (one model for both SRAMs at 817b994), after the layouts; no build
       step reads it
   * - the own clock check's limit on the late-to-early spread, and the report of
       hold cells by destination (``flow/hold_destinations.py``)
     - f3bf073 and cfbe1ae, after the layouts; the check passes on them (105.0 ps)
       and no build step reads the report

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
   * - the top's hold repair
     - buffers (BUFx2, BUFx4)
     - buffers and the kit's delay cells (HB1xp67 to HB4xp67), which are barred for
       every other step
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
reading that led to them are in the run records "Release 1.3: where the power goes,
and SRAM clocks" and "Release 1.3: hold delay cells and the late-to-early spread".
The first build delayed the gather banks behind BUFx2 delay cells to spare the
pending words' hold buffers, which made them the block's latest registers; this
build repairs that hold with delay cells instead and has no gather delays. The
partition is the first build's, byte for byte, and so are its figures below.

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
     - 113.24 mW
   * - window-buffer SRAMs, Liberty / fixed
     - 23.94 / 48.00 mW
     - 2.09 / 48.00 mW
   * - the top's clock network / registers / combinational
     - 2.14 / 2.01 / 0.65 mW
     - 2.03 / 2.01 / 0.58 mW
   * - deskew / window buffer / scheduler / ring node / registers / clock distribution
     - 0.11 / 72.72 / 1.61 / 0.01 / 0.08 / 2.10 mW
     - 0.11 / 50.87 / 1.60 / 0.01 / 0.08 / 1.99 mW
   * - placed cells (logic, flops, clock tree, hold, repair, taps and ties)
     - 33,642 (10,840, 5,599, 905, 4,261, 1,965, 10,072)
     - 32,316 (10,810, 5,599, 937, 3,002, 1,896, 10,072)
   * - placed cells, the block
     - 106,914
     - 107,368
   * - setup WNS, func SS (sign-off)
     - +60.6 ps
     - +60.4 ps
   * - hold WNS, FF (sign-off)
     - +9.4 ps
     - +10.6 ps
   * - flat setup SS / flat hold FF, func and shift
     - +58.3 / +11.9 and +8.5 ps
     - +62.2 / +11.8 and +11.8 ps
   * - core_clk insertion / block skew
     - 488.8 / 57.9 ps
     - 480.7 / 51.2 ps
   * - latest late to earliest early, shared path removed
     - 108.9 ps
     - 105.0 ps
   * - ring_clk skew
     - 127.2 ps
     - 4.5 ps
   * - worst clock pin at SS, pins over 45 ps
     - 44.7 ps, 0
     - 44.4 ps, 0 at every corner and mode
   * - static IR drop
     - 1.94%
     - 0.99%
   * - mutants, all / control
     - 27 / 16 of 30 / 20
     - 27 / 16 of 30 / 20
   * - coverage, lines / branches
     - 97.9% / 96.0%
     - 97.9% / 96.0%

Sign-off
========

On a clean checkout of commit 668acda whose build started empty (run record
"Release 1.3: hold delay cells and the late-to-early spread", section Release
build):

* one ``make signoff THREADS=4 SIGNOFF_FLAGS=--record``: ``SIGNOFF PASS bfsync_lane: 28
  passed`` and ``SIGNOFF PASS bfsync: 29 passed``; ``make own-checks`` inside it: 16
  passed, 0 open, 0 failed
* ``signoff run --release`` of the partition: ``SIGNOFF PASS bfsync_lane: 29 passed``;
  of the top: ``SIGNOFF PASS bfsync: 30 passed``
* ``make handoff``: all twelve reading sessions pass, and the delivered SDC carries the
  45 ps clock-path limit for every clock; the top's views read 62.0 ps of setup at
  SS and 10.5 ps of hold at FF in func, against the sign-off's 60.4 and 10.6 ps (the
  fft_credit input's budget counts from another reference register in the delivered
  SDC; Beardfish-SYNC integration notes, section Hand-off views)
* the release build and a build of the same scripts in another folder gave the same
  synthesis netlists, DEFs, netlists, GDS and SPEF of both levels and the same
  partition views

Both levels are signed off. The first build of release 1.3 (commit 0b99ee6, its
pending list emptied at b79e427) was signed off too, with the same verdicts, but
missed the late-to-early spread (run record "Release 1.3: where the power goes, and
SRAM clocks", section Release build).

Open items
==========

* The partition's control mutants are 18 of 20 against 19 in release 1.2. The
  new survivor keeps one delay-line SRAM's enable high (grant_any stuck at 1 in the
  logic of ram_ce), so that SRAM is enabled, and now also clocked, in idle cycles,
  and the reads that result reach no output. In release 1.2 the sign-off set this
  mutant aside under its rules for RAMs. In this release its set-aside analysis of
  the mutant ends at the sign-off's 11-second CPU limit without an answer, and an
  undecided mutant stays a survivor under its rules; a repeat with ``patience = 4``
  ran under the same limit with the same result (tool; run record "Release 1.3: the
  set-aside of the control mutant, stale SRAM reads and DRC"). No bench may reach
  inside the design and no port shows the mutant, so no test can catch it, and the
  design and the draw stay as they are. An own check stands in: ``make sram-trace`` runs the partition's
  twelve bench runs on the RTL and with that SRAM enabled and clocked in every cycle
  after reset, and every output is the same in every cycle of every run (a
  simulation of those runs, not a proof; run record "Release 1.3: hold delay cells
  and the late-to-early spread", section The surviving control mutant). With the
  SRAM's writes dropped instead, 11 of the 12 runs differ and the check fails.
* The top's clock distribution moves by tens of picoseconds with the partition's
  views; the release's pair was the only one taken to sign-off.
* The benches' SRAM models return random data on an edge without a read, so that a
  design that uses stale read data fails. With each SRAM clocked only for an
  access there is no such edge between accesses, and the read data holds its last
  value until the next one: a use of stale read data between accesses would no
  longer be caught that way. This was found by reading the models; the locked
  benches were not changed. ``make sram-stale`` stands in: both levels' benches with
  SRAM models whose read data turn random one core cycle after the read pass all 23
  runs, and the check fails on a copy whose tap registers take the read data a
  cycle late. It judges the benches' runs only.
* The kit's delay cells are barred for every step but the top's hold repair, for
  pin access. The router reported no DRC on them, and the sign-off's deck, which
  judges 198 of the top's 989 windows in a run, found none in the release runs' draw
  nor in 29 more draws (``signoff run --only drc --seed 2`` to ``30`` on the
  release build), which together judged 910 of the 989 windows; the other 79 were
  not judged. Every one of the top's 3,202 delay cells lies in judged windows (run
  record "Release 1.3: DRC windows by position, the spread check and errata").
* The other open items of release 1.2 stand (Beardfish-SYNC release 1.2, section
  Open items), except the power goal and ring_clk's spread, which this release
  closes; the rx inputs' hold cells fell from 1,142 to 529 (``flow/hold_destinations.py``
  on the final netlists; 1,131 and 624 in earlier versions of this note, which
  counted every hold cell whose chain ends at a bus pin or an output).
* The locked limits plan 48,000 cells for the partition and 24,000 for the top,
  twice the requirements' estimates, so the sign-off's size check (at most 1.5 times
  the plan) is looser than the requirements. Both netlists would pass the tighter
  check. ``signoff/pending`` lists it as a row of the project's own.
