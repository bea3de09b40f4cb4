===============================================================
Release 1.6: close maxima, noisy copies and early steps
===============================================================

Release 1.6 takes up two misses of the rule that a window which ends without an
abort must be aligned. With noise on the prefix copies a window one sample off
could complete, and after a step to an earlier sample a window one or two samples
late still could where the old prediction's own sample equals its partner by
chance. The first is mended in part, the second cannot be mended with the samples
that the verdict sees, and both stay open. Both levels were laid out once more.

Windows one sample off with noisy copies
========================================

With noise on the copies the samples next to the body end differ from it by single
noisy terms, so the maximum of a search can lie one sample off. A lock on such a
maximum, or a correction at once of an untrusted count from one, placed the count a
sample off, and a later maximum on the wrong prediction passed its mark when its
own term quantized alike or lay within the window's deficit.

The peak search now notes whether another sample lies close to the maximum V, that
is 8 (V - V2) <= -V. Such a sample differs from the maximum by no more than one term
that the own-term test takes as a copy, and an exact copy has none. A lock on a
close maximum is treated as a lock on a tie: its mark always gets a bad verdict and
the count stays untrusted. A correction from a close maximum leaves the count
untrusted, so the next disagreeing peak corrects it at once.

The partition bench's new case ``noisy_copies`` runs four 60 kHz carriers with
Gaussian samples and noise on every prefix sample, 10% of the signal's deviation on
carriers 0 and 1 and 30% on carriers 2 and 3, at offsets 41 and 33, with random
boundary samples, for ten symbols. An ok verdict for a window that is not aligned
fails it. With seed 54 on the tracker of release 1.5 (commit d93f3e0):

::

   ERROR at 91291.1 ns: carrier 3: ok verdict for the mark at sample 4476 (long 0), which is misplaced
   bench: carrier 3: offset 33, noise 30%, first lock on the prefix at sample 1189, 12 locked marks, 1 ok and 11 bad verdicts, 1 misplaced ok

The lock was right. The first judgement's sole maximum lay one sample early (V -112
against -116 at the prediction, a close maximum), corrected the untrusted count at
once and made it trusted, the next peak at the real body end only voted, and two
judgements later a sole maximum at the wrong prediction with an own term of 0
passed. With the close rule the first correction leaves the count untrusted, the
next peak corrects it back, and the case passes.

``tests/noisy_sweep.py --seeds 1-3000 --jobs 4`` over the case, on the tracker of
commit b3bdaae and with ``--tracker-from d93f3e0``:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5 tracker
     - release 1.6 tracker
   * - runs with a misplaced ok verdict
     - 18 of 3,000
     - 12 of 3,000
   * - misplaced ok verdicts, carriers 0 to 3
     - 0, 0, 9, 10
     - 0, 0, 10, 2
   * - ok verdicts, carriers 0 to 3
     - 18,520, 19,244, 17,546, 11,687
     - 17,890, 18,511, 16,081, 11,124
   * - ok and bad verdicts in all
     - 66,997 and 39,841
     - 63,606 and 43,371

Seeds 662, 1041, 1480, 1682, 1711, 1982, 2286, 2538, 2725 and 2868 fail with both
trackers, and 98 and 1922 only with the new one. In seed 98 (carrier 2, 30%) the
lock is on a tie at 1,179 and 1,180 and another tie corrects it one sample late. A
close peak at 3,372 corrects it back and, with the rule, leaves it untrusted, so the
close peak at 4,469 (V -116 against -120 at the real body end) corrects it at once
one sample late, where before it would only have voted. The next judgement's sole
maximum at 5,565 on that wrong prediction (V -136 against -140, own term 0) passes
the mark at 4,470. The rule costs 0.2 to 0.5 ok verdicts per carrier and run (5.1%
of them in all). The sweep did not separate the lock's own window, which the
specification already lets end with an abort, from windows lost while tracking.

At 30% noise -V / 8 is about 17, and a term of other data has a deficit of at most
16 with a probability of 33/64. Rejecting every close maximum at the verdict would
therefore lose most aligned windows of such carriers, so the verdict still passes a
sole maximum that is close, and the case stays open.

Carrier 3 gets fewer ok verdicts than carrier 2 at the same noise in both trackers
(about 42% against 66% of their verdicts). The tracker does not read the offset; the
cause was not looked into.

Early steps where the old prediction's sample equals its partner
================================================================

After a step of one sample earlier whose next prefix's first sample quantizes like
the transition symbol's first body sample (1 in 16 with random data), the copy terms
run over the 72 samples that end at the old prediction and the terms on either side
pair other data, which is what an aligned symbol gives. No test on these samples can
reject that window, and its verdict is due on position 33, before the next symbol's
peak shows the step. A step of two samples leaves one term of other data inside the
window, which the own-term test counts in the window's deficit. The model's figures
of release 1.5 stand (5.8% of one-sample and 7.3% of two-sample steps pass), since
the close rule does not touch a trusted count's verdict, and the case stays open.

Clock tree of the new layout
============================

With the new partition views the top's tree step stopped on the forced feed of
window-buffer macro 0, which hangs on a spine net whose driver lies far from the
gate:

::

   Error: top_cts.tcl, 566 u_winbuf.g_macro\[0\].u_sram_gate.u_icg sees 43.2 ps at its clock pin, on sram_clock_feed4169 from sram_clock_feed4168 (BUFx12_ASAP7_75t_R, 2 pins)

Such a feed now moves towards its gate until the gate's edge is within 40 ps (macro 0:
0.6 of the way, 35.0 ps). The routed layout then failed the own clock-slew check:

::

   clock slew FAIL func SS: 31391 pins, worst 48.9 ps at sram_clock_feed4151/A, limits 45.0 ps (level) and 45.0 ps (partitions), 4 over, 0 unread

The BUFx4 delay cell ``spine_delay_lane1_channel_4059`` drives the next spine cell and
the feeds of macros 2 and 3, 41 um away (47.7 ps on the tree step's estimates).
Moving the feeds back along their lines reached 46.8 ps at best. A delay cell that
drives feeds now takes BUFx6f, BUFx8 or BUFx12, the first that brings its loads within
40 ps, and a delay cell in front of the SRAM's buffer is taken out while the lead
over the write registers is short (macro 2: BUFx6f, 33.2 ps, one delay cell out,
32.1 ps of lead at FF).

Release build
=============

The layouts were built in the working folder's build from an empty folder at the
start of this work, the partition from the sources of commit 45ad4b6 and the top,
after the two clock-tree mends, from those of commit 5e02878 (the partition's sources
and scripts are the same there). A clean checkout of 5e02878 built from an empty
build folder gives the same synthesis netlists, DEF, netlists and GDS at both levels
and the same partition views and SPEF, byte for byte. The partition's whole sign-off
run is the first half of ``make signoff THREADS=4 SIGNOFF_FLAGS=--record`` at commit
45ad4b6, the top's ``signoff run signoff/bfsync.toml -j 10 --record`` at 5e02878, and
then ``make own-checks``:

::

   SIGNOFF PASS bfsync_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bfsync: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   16 passed, 0 open, 0 failed

The release runs from commit 5c9f3e9, which adds the recorded figures, on the same build give ``SIGNOFF PASS bfsync_lane: 29 passed`` and ``SIGNOFF PASS bfsync: 30 passed``. The hand-off (12 of 12 reading sessions pass), the pictures and the
cell classes ran on the clean build.

.. list-table::
   :header-rows: 1

   * - figure
     - partition
     - top
   * - setup WNS at SS, hold WNS at FF
     - +55.5 ps, +12.7 ps
     - +46.5 ps, +8.3 ps
   * - flat setup at SS, hold at FF
     - (top only)
     - +52.4 ps, +12.7 ps
   * - core_clk insertion, skew; late-to-early spread
     - 274.6 ps, 45.5 ps
     - 493.7 ps, 47.6 ps; 101.3 ps
   * - worst clock pin slew at SS
     - 44.2 ps
     - 44.1 ps
   * - mutants caught, all and control
     - 26 of 30, 18 of 20
     - 26 of 30, 16 of 20
   * - placed cells
     - 19,397
     - 32,861 own, 110,449 in the block
   * - workload power
     - 14.9 mW
     - 114.3 mW

Two mutants are new survivors. In the partition the quiet guard of the close flag
stuck at 1 (16) is argued equivalent: a quiet sample can set the flag only while the
search's maximum is itself quiet, which fails the threshold, and a later maximum
sets the flag anew. At the top the copy flag of lane 2's carrier 2 stuck at 1 (19)
survives, since no top run steps a carrier to an earlier sample; the partition's
``correction`` run catches that flag stuck at 1.

Not checked
===========

* The noisy sweep counts ok verdicts, not which of them were the lock's window.
* Carrier 3's low share of ok verdicts in ``noisy_copies`` was not explained.
* A step to an earlier sample where the sample at the old prediction equals its
  partner, and steps with noisy copies: the model's figures, no bench run.
* The top's DRC was judged on the sign-off's draw of its windows; windows that no
  draw judged were not checked on this GDS.
