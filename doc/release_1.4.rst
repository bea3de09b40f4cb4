=============================
Beardfish-SYNC release 1.4
=============================

Release 1.4 delivers the Beardfish-SYNC block, a top level with four hardened
copies of the lane partition, as GDS and views for chip integration. It mends nine
faults of release 1.3 found against the requirements and the documents. The tracker
judges every window it marks, probes for a long prefix after every predicted body
end, rejects constant input and locks only on a body end that lies at least D
samples after its search start. The link restart drops every sample in flight, the
scheduler keeps two transfers of one carrier at least 4 cycles apart, and the top's
constraints count the lane inputs from the rx clock at the block's pin, budget the
scan ports as the specification does and deliver the partitions' crossing bounds
for flat timing. Both levels were laid out anew, and the partition's ECO stage now
also mends slow clock nets and early gated banks.

Commit
======

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - layouts and figures
     - 9f2fa7e
   * - first build, superseded
     - 6ee6bd1: both levels passed the sign-off, but the own clock checks failed on
       the late-to-early spread (113.4 ps) and 12 clock pins over 45 ps
   * - RTL
     - f50fce6 (link restart), 0317ea0 (scheduler) and 28683c4 (tracker), on the RTL
       of release 1.3
   * - recorded sign-off figures (``runs/signoff.csv``), which the release runs
       compare against
     - 2b53498
   * - the flat check's bad input (``tests/remove_lane_hold_cells.tcl``)
     - runs at 9f2fa7e on the release layout; no build step reads it

What changed against 1.3
========================

.. list-table::
   :header-rows: 1

   * - item
     - 1.3
     - 1.4
   * - verdicts
     - only for marks sent while the index was unknown or the count untrusted; a
       tie that held the prediction passed under a trusted count
     - for every locked mark, on position 33 of the next symbol; ok only for a sole
       maximum at the prediction with the probe failing; sym_known always 0
   * - long prefix
     - suspected when the search was still rising at the judgement
     - a probe 32 +- 2 samples after each predicted body end, within E/4, E/8 or
       E/16 of the maximum (60, 30, 15 kHz)
   * - constant input
     - an exact copy at every position, passing the threshold
     - a sample is quiet from the 16th of a run of equal quantized samples until
       L - 1 samples after the run, fails the threshold and is never a maximum
   * - lock
     - the last sample at the maximum at least D after the search start
     - the body end as taken at least D after the search start, with a plateau of
       0, 1 or 16 to 34
   * - realignment and carrier clear
     - a word read in the two cycles before could enter the new stream
     - every stage from the buffer read to the tracker drops its sample in the
       clear cycle
   * - transfers of one carrier
     - an abort could follow the carrier's pair by 3 cycles
     - at least 4 cycles apart for reads, aborts and replays
   * - lane-input budgets at the top
     - counted from the partitions' rx registers
     - counted from rx_clkL at the block's pin, repaired with 20 ps of hold margin
   * - scan port budgets
     - 20% of the period in both modes
     - in shift 40% for rx chains and 60% for core and ring chains
   * - the partitions' crossing bounds
     - only in the own flat check's constraints
     - delivered beside the top's SDC (``bfsync_flat.sdc``)
   * - the partition's ECO stage
     - repairs of violations only
     - first splits clock nets whose loads exceed 44.5 ps and delays gated banks
       clocked more than 86 ps before the latest register
   * - the top registers' lead on the partition's latest register
     - 25 ps
     - 17 ps
   * - pin positions
     - placed on the netlists of release 1.3
     - placed again on the new netlists, on the same edges and layers; the top's lane
       pins lie up to about 10 um higher and its FFT pins moved by a few um
       (Beardfish-SYNC integration notes, section Pins)

The cause of each repair, its test and the runs that decided the clock changes are
in the run record "Release 1.4: repairs of the tracker, the scheduler and the link".

.. list-table:: The partition, release 1.3 against 1.4
   :header-rows: 1

   * - figure
     - 1.3
     - 1.4
   * - workload power (estimate)
     - 14.63 mW
     - 14.76 mW
   * - placed cells (logic, flops, clock tree, hold, repair, taps and ties)
     - 18,763 (11,097, 4,980, 461, 485, 957, 783)
     - 19,272 (11,718, 5,063, 470, 481, 756, 784)
   * - synthesized cells
     - 16,258
     - 17,000
   * - setup WNS, func SS (sign-off)
     - +45.9 ps
     - +41.7 ps
   * - hold WNS, FF (sign-off)
     - +11.8 ps
     - +12.0 ps
   * - core_clk insertion from the pin / skew
     - 264.6 / 49.3 ps
     - 274.7 / 45.9 ps
   * - core_clk registers, earliest early to latest late
     - 175.9 to 264.6 ps
     - 188.5 to 274.7 ps
   * - rx_clk insertion from the pin / skew
     - 229.2 / 18.0 ps
     - 229.5 / 31.8 ps
   * - static IR drop
     - 0.26%
     - 0.24%
   * - mutants, all / control
     - 28 / 18 of 30 / 20
     - 27 / 18 of 30 / 20
   * - coverage, lines / branches
     - 98.4% / 96.6%
     - 97.5% / 96.6%

.. list-table:: The top, release 1.3 against 1.4
   :header-rows: 1

   * - figure
     - 1.3
     - 1.4
   * - workload power of the block (estimate)
     - 113.24 mW
     - 113.85 mW
   * - placed cells (logic, flops, clock tree, hold, repair, taps and ties)
     - 32,316 (10,810, 5,599, 937, 3,002, 1,896, 10,072)
     - 32,536 (10,873, 5,615, 966, 3,145, 1,865, 10,072)
   * - hold cells on the lane inputs
     - 529
     - 625
   * - placed cells, the block
     - 107,368
     - 109,624
   * - setup WNS, func SS (sign-off)
     - +60.4 ps
     - +40.5 ps, at the fft_credit input
   * - hold WNS, FF (sign-off)
     - +10.6 ps
     - +12.0 ps
   * - flat setup SS / flat hold FF, func and shift
     - +62.2 / +11.8 and +11.8 ps
     - +45.5 / +5.4 and +5.4 ps
   * - core_clk insertion / block skew
     - 480.7 / 51.2 ps
     - 490.2 / 47.1 ps
   * - latest late to earliest early, shared path removed
     - 105.0 ps
     - 102.2 ps
   * - ring_clk skew
     - 4.5 ps
     - 2.5 ps
   * - worst clock pin at SS, pins over 45 ps
     - 44.4 ps, 0
     - 44.4 ps, 0 at every corner and mode
   * - static IR drop
     - 0.99%
     - 1.00%
   * - mutants, all / control
     - 27 / 16 of 30 / 20
     - 27 / 17 of 30 / 20
   * - coverage, lines / branches
     - 97.9% / 96.0%
     - 96.8% / 95.3%

The flat hold at FF fell from +11.8 to +5.4 ps, 0.4 ps over its floor, because the
top's registers now lead the partition's latest register by 17 ps instead of 25.
The lane inputs take 625 hold cells against 529, for the 20 ps of hold margin that
the flow now gives them.

Sign-off
========

On a clean checkout of commit 9f2fa7e whose build started empty (run record
"Release 1.4: repairs of the tracker, the scheduler and the link", section Release
build):

* one ``make signoff THREADS=4 SIGNOFF_FLAGS=--record``: ``SIGNOFF PASS bfsync_lane: 28
  passed`` and ``SIGNOFF PASS bfsync: 29 passed``; ``make own-checks`` inside it: 16
  passed, 0 open, 0 failed
* ``signoff run --release`` from commit 2b53498 on the same build, of the
  partition: ``SIGNOFF PASS bfsync_lane: 29 passed``; of the top: ``SIGNOFF PASS
  bfsync: 30 passed``
* ``make handoff``: all twelve reading sessions pass; the top's views read 38.1 ps of
  setup at SS and 12.0 ps of hold at FF in func, against the sign-off's 40.5 and
  12.0 ps, and ``bfsync_flat.sdc`` is delivered beside the top's SDC
* the flat check fails on the release layout without its 625 lane-input hold cells
  (``tests/remove_lane_hold_cells.tcl``): hold -93.8 ps at FF in func
* the release build and a build of the same scripts in another folder gave the same
  synthesis netlists, DEFs, netlists and GDS of both levels and the same partition
  views and SPEF

Both levels are signed off. The first build of the repaired design (commit 6ee6bd1)
was signed off too at both levels, but failed the own clock checks.

Open items
==========

* A timing step to one sample earlier (a prefix of 71 samples) can still pass one
  window one sample late. At the judgement of the symbol that moves, the old and the
  new body end differ by one term of the data, so with random data the old
  prediction stays the sole maximum about 45% of the time. This is a miss of the
  rule that a window which ends without an abort is aligned; it was found by
  reasoning and a model of the tracker, and no bench run draws that symbol's
  boundary at random.
* No tie gets an ok verdict, so with random boundary data about one window in 8 is
  aborted while tracking.
* The long-prefix probe can take a body end moved by about 16 to 18 samples for a
  long prefix, and its margin at 15 kHz is the narrowest. The quiet detector takes
  any signal that holds one 2-bit value for 16 samples as idle, does not catch other
  periodic exact copies, and an idle stretch shorter than four symbols keeps the
  lock.
* sym_known is 0 on every mark, so the scheduler's path for windows that need no
  verdict is unreachable; it stays in the RTL.
* The five repair runs of the partition are directed cases outside the sign-off's
  twelve bench runs, and the replay case of the transfer spacing rests on reading
  the RTL.
* The top's mutant 11 (the quantizer's sample held through a carrier clear) shows
  only when the clear falls in the cycle of its carrier's read, which no top run
  sets; the partition's directed case ``realign_flush`` is the repair's test.
* The other open items of release 1.3 stand (Beardfish-SYNC release 1.3, section
  Open items), except the locked cell plan, which now is each level's estimate.
