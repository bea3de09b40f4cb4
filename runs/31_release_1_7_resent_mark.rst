==============================================================
Release 1.7: the mark sent again after a tied or close peak
==============================================================

Release 1.7 takes up the miss of release 1.6 that stays open in part: with noise on
the prefix copies a window one sample off can complete. A sweep of the partition's
``noisy_copies`` case in which each seed draws its own symbols showed the miss about
four times as often as release 1.6's sweep, and most of it on one path: a tied or
close maximum corrects an untrusted count at once, and the mark that the correction
sends again passes on the next sole maximum at the new prediction. That mark now
gets a bad verdict, like the mark of a lock on such a peak. Both levels were laid
out once more. The step to an earlier sample with a chance copy is unchanged and
stays open.

The sweep's symbols
===================

The partition bench draws each body sample from a hash of the carrier, the symbol's
half subframe and number, the sample's place and a data seed. That data seed counts
the carriers' timing changes from 1, so it does not follow ``+seed``: in
``noisy_copies`` every seed sent the same symbols, and the seed only moved the
carriers' phases, their first symbol numbers and the noise. The sweep of release 1.6
over seeds 1 to 3,000 therefore judged few distinct symbol edges.

That is also why carrier 3 got fewer ok verdicts than carrier 2 at the same noise.
Swapping the two carriers' offsets left the rates with the carriers (carrier 3 40.4%
and carrier 2 59.9% of their verdicts over 400 seeds), and with 30% noise on all four
carriers, offsets swapped as well, carriers 0 to 3 got 49%, 57%, 60% and 41% over 300
seeds. A probe bound into the
tracker showed its metric equal to the bench's model metric at every sample of every
carrier (seed 54), so the RTL forms the metric right. Over 200 seeds the term after
the body end, a sample of the next prefix against the body's first sample, was an
exact copy in 10.5% of carrier 3's symbols and 3.2% of carrier 2's, where random data
gives 1 in 16; with each seed's own symbols it was 6.7% for carrier 3 and 7.9% for
carrier 2, and the body end was the sole maximum of 66.8% and 67.0% of their symbols.

``noisy_copies`` now takes ``+data_seed``, which sets the data seed, and
``tests/noisy_sweep.py`` passes it with the seed unless ``--fixed-data``. Without it
the case runs as before: seed 54 gives the same 18 ok and 21 bad verdicts. The bench
also counts the marks sent on a lock, their ok verdicts and their misplaced ones.

Sweeps over seeds 1 to 3,000, each with its own symbols, on the tracker of each
release (``--tracker-from d93f3e0`` for release 1.5's, ``--tracker-from fbc03a8``
for release 1.6's):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5
     - release 1.6
     - release 1.7
   * - runs with a misplaced ok verdict
     - 85
     - 50
     - 21
   * - misplaced ok verdicts, carriers 0 to 3
     - 1, 5, 38, 50
     - 0, 4, 21, 30
     - 0, 3, 7, 12
   * - ok verdicts, carriers 0 to 3
     - 18,167, 18,190, 14,731, 14,665
     - 17,524, 17,546, 13,904, 13,816
     - 17,383, 17,413, 13,402, 13,358
   * - ok verdicts in all
     - 65,753
     - 62,790
     - 61,556
   * - marks sent on a lock, their ok verdicts, misplaced ok
     - 12,029, 7,042, 12
     - 12,029, 3,119, 0
     - 12,029, 3,119, 0

With fixed symbols release 1.6's sweep had found 12 runs, and release 1.5's 18.

Where the windows of release 1.6 came from
==========================================

A second probe bound into the tracker printed each judgement's flags (sole, close,
tied, copy, trusted before and after, votes, whether the count moved) and each lock.
For each of the 55 misplaced ok verdicts of release 1.6's sweep the last lock or
correction before it was found:

.. list-table::
   :header-rows: 1

   * - what placed the count
     - judgements between it and the ok verdict
     - misplaced ok verdicts
   * - a correction at once from a tied or close maximum
     - 0
     - 33
   * - a correction after votes from a close maximum
     - 0
     - 1
   * - a lock on a tied or close maximum
     - 1 to 6
     - 13
   * - a correction at once from a tied or close maximum
     - 1 to 4
     - 5
   * - a lock or a correction at once from a sole maximum that was not close
     - 2 to 5
     - 3

In all but one of them the judgement that passed the mark had a close maximum.

Seed 1170, carrier 3 (30% noise, offset 33), shows the first path. The lock is on a
close maximum, and its mark at sample 1,164 gets a bad verdict. The next judgement is
a tie at the prediction. At the one after, a close maximum one sample after the real
body end 3,355 corrects the untrusted count at once, sends a bad verdict for the mark
at 3,356 and sends it again at 3,357. The next judgement's sole maximum is the wrong
prediction 4,452 (V -96, against -104 at the real body end 4,451, and an own term of
0), a close maximum, and the mark at 3,357 passes:

::

   ERROR at 73077.1 ns: carrier 3: ok verdict for the mark at sample 3357 (long 0), which is misplaced
   bench: carrier 3: offset 33, noise 30%, first lock on the prefix at sample 1164, 12 locked marks, 2 ok and 9 bad verdicts, 1 misplaced ok; marks sent on a lock: 1, 0 ok verdicts, 0 misplaced ok

The mend
========

A correction at once of an untrusted count is placed by its one peak, as a lock is.
Where that peak is tied or close, the mark that the correction sends again now gets a
bad verdict: the correction sets the flag that a lock on such a peak sets, and the
next judgement cannot pass the mark. A correction after votes is left as it was,
since three judgements agreed on its direction. The directed case
``noisy_copies_resent`` (``+test=noisy_copies +seed=1170 +noise_seed=1170
+data_seed=1170``) fails on release 1.6's tracker as above and passes.

With the mend the sweep passes a misplaced window in 21 runs (22 windows), 3 of them
on the 10% carriers and none a lock's own window, for 2.0% of the ok verdicts
(61,556 against 62,790). The flag changes nothing but the verdict of the next
judged mark, which is the mark sent again. On clean data the
body end is an exact copy, which has no close sample, so there the rule costs little
more than the mark sent again after a tied correction at once.

Two other rules were tried in simulation only, on the same sweep:

* every mark judged after a tied or close placement, until a sole maximum at the
  prediction that is not close: 5 runs, but 52,504 ok verdicts, 31% fewer on the 30%
  carriers than with the mend (9,285 and 9,251). At 30% noise the body end is a
  sole maximum that is not close in only about 15% of the symbols. Not taken.
* rejecting every close maximum at the verdict, as considered in release 1.6: most
  aligned windows at 30% noise are close. Not taken.

The remaining runs have a count placed off by a lock or a correction and then one or
more later sole maxima at the wrong prediction, in nearly all of them close: the
data favoured the wrong sample in each of those judgements. They stay open.

First build and the partition's gate buffers
============================================

Both levels were built from an empty build folder at commit 04bf3b2, with four
threads, and run through the whole sign-off with ``--record``. The partition's run
ended ``SIGNOFF PASS bfsync_lane: 28 passed``. The top's first run, started beside
the partition's, failed one check, since no partition run had yet judged the
partition's GDS:

::

   FAIL  levels       0 of 1 items passed, 0 s
           fail bfsync_lane: no run of its own has judged this GDS; see 'signoff help levels'

It also read the block's power as 54.8 mW, without the partitions' own runs.
Repeated after the partition's run it passed (29 checks, 114.4 mW). The own checks
then failed on the clock slew at SS, in both modes:

::

   over the limit: 24 pins, partition buffer
   over the limit: 8 pins, partition gate
   clock slew FAIL func SS: 31783 pins, worst 56.4 ps at u_lane0/clkbuf_split_0/A, limits 45.0 ps (level) and 45.0 ps (partitions), 32 over, 0 unread

The partition's ECO had split four slow clock buffers of the delay line's fetch
gates, each by a copy of the buffer on the same input net, placed at the centre of
its slow loads. Two of those nets are driven by a clock gate itself. The kit's only
usable gate, ICGx1, there drove three BUFx8 inputs, one of them 8 um away, and its own
edge rose to 56.3 ps (carrier 1, tap 2) and 49.9 ps (carrier 0, tap 0), against about
36 ps on the gates that drive two buffers. The sign-off's own clock check, whose limit
is 60 ps at the registers, passed. A copy placed half way between the buffer and its
loads, tried on the partition alone, left the gate at 49.6 ps and its far registers
at 46.0 ps.

Commit b823790 sizes such a buffer up one step of the tree's buffers instead of
splitting it, where a clock gate drives its input. Both buffers went from BUFx8 to
BUFx12; the gates then read 36.5 and 36.3 ps, and the partition alone 44.3 ps at
worst, at a register of carrier 1's tap 0 that a split copy drives. The layouts of
release 1.7 are those of commit b823790.

Release build
=============

The layouts were built at commit b823790 from an empty build folder in the working
folder's build, with four threads, and again in a clean checkout of that commit from
an empty build folder: the synthesis netlists, DEF, netlists, databases and GDS of
both levels, the partition's views and the SPEF are the same byte for byte. Whole
sign-off runs with ``--record``, the partition's first, then ``make own-checks``:

::

   SIGNOFF PASS bfsync_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bfsync: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   clock slew pass func SS: 31755 pins, worst 44.3 ps at u_lane0/u_delay.g_carrier[1].g_tap[0].lower[30]$_DFF_P_/CLK, limits 45.0 ps (level) and 45.0 ps (partitions), 0 over, 0 unread
   16 passed, 0 open, 0 failed

Partition setup +38.3 ps and hold +11.0 ps, top setup +44.3 ps and hold +13.8 ps,
flat setup at SS +36.8 ps and hold at FF +11.0 ps in both modes, block power
114.4 mW, IR drop 0.29% and 1.02%. The top's tree: 495.0 ps of insertion, 45.5 ps of
block skew, 99.4 ps from the latest late to the earliest early arrival, ring_clk
3.2 ps. The partition's ECO sized up two gate buffers, made two split copies and
nine delay buffers. The directed cases, now run by the whole runs as a second bench,
caught none of the mutant survivors at either level; with them the partition's
branch coverage is 97.4% (97.1% from the twelve runs) and the top's lines and
branches 98.3% and 96.3% (98.2% and 96.2%). The partition's control mutant 90 is
again a survivor and not set aside, also in a run of the mutant check alone on the
layouts of release 1.6 at the start of this work. ``make handoff`` on the
clean build passes 12 of 12 reading sessions; the pictures and the cell classes come
from it. The release runs from commit 6954a31, which records the figures, on the same
build:

::

   SIGNOFF PASS bfsync_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS bfsync: 30 passed; not applicable: frozen, antenna, rebuilt, faults
