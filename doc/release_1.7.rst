=============================
Beardfish-SYNC release 1.7
=============================

Release 1.7 delivers the Beardfish-SYNC block, a top level with four hardened
copies of the lane partition, as GDS and views for chip integration. Its tracker
gives a bad verdict to the mark that it sends again after a tied or close maximum
corrected an untrusted count at once, as it does to the mark of a lock on such a
peak. That removes most of the windows one or two samples off that noise on the
prefix copies still let complete. Both levels were laid out anew.

Commit
======

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - layouts and figures
     - b823790
   * - RTL
     - 04bf3b2, on the RTL of release 1.6
   * - recorded sign-off figures (``runs/signoff.csv``), which the release runs
       compare against
     - 6954a31

What changed against 1.6
========================

.. list-table::
   :header-rows: 1

   * - item
     - 1.6
     - 1.7
   * - mark sent again after a correction at once from a tied or close maximum
     - judged like any other mark
     - always a bad verdict, as the mark of a lock on such a peak
   * - partition bench, ``noisy_copies``
     - the same symbols for every seed
     - ``+data_seed`` draws other symbols; the sweep passes it with each seed and
       counts the marks sent on a lock
   * - directed cases
     - outside the sign-off
     - also run by the sign-off as a second bench of the same top, counted for the
       mutants and coverage of a whole run (not of a release run)
   * - partition bench, directed cases
     - ``noisy_copies`` (seed 54)
     - also ``noisy_copies_resent`` (seed 1170 with its own symbols)
   * - partition ECO, slow clock buffer behind a clock gate
     - split by a copy on the gate's net
     - sized up one step (BUFx8 to BUFx12), since a copy there slowed the gate's
       edge to 56.3 ps

The cause of the change, its test, the sweeps and the rules that were tried and not
taken are in the run record "Release 1.7: the mark sent again after a tied or close
peak", which also gives the first build of commit 04bf3b2, whose own clock-slew
check failed.

Sign-off
========

The whole sign-off runs at commit b823790 give ``SIGNOFF PASS bfsync_lane: 28
passed`` and ``SIGNOFF PASS bfsync: 29 passed``, with the own checks 16 of 16. The
release runs from commit 6954a31 on the same build give ``SIGNOFF PASS bfsync_lane: 29 passed`` and ``SIGNOFF PASS bfsync: 30
passed``. A clean
build of b823790 from an empty build folder repeats both levels' layouts and views
byte for byte, and ``make handoff`` on it passes 12 of 12 reading sessions.
Partition setup +38.3 ps and hold +11.0 ps; top setup +44.3 ps and hold +13.8 ps;
flat setup at SS +36.8 ps and hold at FF +11.0 ps; block power 114.4 mW; 110,758
placed cells in the block. The mutant draws caught 26 of 30 at both levels (18 and 16
of 20 in control logic), with the same survivors as release 1.6.

Open items
==========

* With noise on the prefix copies a window one or two samples off can still
  complete: ``noisy_copies`` over seeds 1 to 3,000, each with its own symbols,
  passes such a window in 21 runs (22 windows, 3 of them on the 10% carriers),
  against 50 on release 1.6's tracker and 85 on release 1.5's; none is a lock's own
  window. In each, a lock or a correction placed the count off and later sole
  maxima at the wrong prediction, nearly all of them close, passed. The rules of
  releases 1.6 and 1.7 cost 6.4% of the ok verdicts in that sweep. Release 1.6's
  figures (12 runs of 3,000) came from a sweep that sent the same symbols for every
  seed.
* After a step of one sample earlier whose old prediction's sample equals its
  partner by chance, the samples around the old prediction are those of an aligned
  symbol, and no rule on them can reject the window: in the model 5.8% of
  one-sample and 7.3% of two-sample steps still pass one or two samples late. With
  30% noise on every prefix 30.0% of one-sample steps pass.
* The other seed sweeps (``make seed-sweep``, and the sweeps of the run record
  "Free symbol edges: lost verdicts and misplaced windows") draw each symbol from a
  data seed that counts the carriers' timing changes, not from the seed, so a
  carrier's symbols repeat from seed to seed where the timing changes do; the seed
  moves their phases and first symbol numbers. Their figures judged fewer distinct
  symbol edges than their run counts suggest.
* The other open items of release 1.6 stand (Beardfish-SYNC release 1.6, section
  Open items), except carrier 3's lower ok rate in ``noisy_copies``, which came from
  the bench's fixed symbols.
