=============================
Beardfish-SYNC release 1.5
=============================

Release 1.5 delivers the Beardfish-SYNC block, a top level with four hardened
copies of the lane partition, as GDS and views for chip integration. It mends two
faults of the tracker in release 1.4. A window after a timing step to one or two
samples earlier could complete one or two samples late, and after a lock on a tied
maximum the mark of symbol 1 that the probe sends always got a bad verdict. Both
levels were laid out anew. The partition's ECO also delays early free clock leaves,
the top's tree feeds slow SRAM gates, the top's ECO keeps 10 ps of hold, and the own
timing checks now join the top's wire into each partition pin.

Commit
======

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - layouts and figures
     - 3ec14a9
   * - RTL
     - f65fa20, on the RTL of release 1.4
   * - recorded sign-off figures (``runs/signoff.csv``), which the release runs
       compare against
     - 85d9e06
   * - the flat check's bad input (``tests/remove_lane_hold_cells.tcl``)
     - runs at 3ec14a9 on the release layout; no build step reads it

What changed against 1.4
========================

.. list-table::
   :header-rows: 1

   * - item
     - 1.4
     - 1.5
   * - ok verdict
     - a sole maximum at the predicted body end (the last sample at the maximum
       for a prefix predicted long) and the probe failing
     - also the own term of the predicted body end a copy: 8 times
       abs(r(p) - r(p - N))^2 at most the window's deficit -V
   * - tied flag of a lock
     - cleared only by a judgement
     - also cleared when the probe identifies symbol 0
   * - ``lane_corr`` outputs
     - P, E, full and quiet
     - also the newest term's deficit, 7 bits
   * - the partition's ECO, early banks
     - a BUFx4 after each early gate, one round
     - also a BUFx4 ahead of each early free leaf buffer, up to three rounds
   * - SRAM gates of the top
     - a feed half way behind a chain delay cell
     - that delay cell a BUFx4, and a feed for a gate that its sized driver
       leaves over 40 ps
   * - the top's ECO
     - repairs hold under 0 ps
     - repairs hold under 10 ps at every corner
   * - the own timing checks
     - OpenSTA, which gave the top's wire into each partition pin no delay
     - the layout tool's timer, which joins both networks at the pin
   * - pin positions
     - placed on the netlists of release 1.4
     - placed again on the new netlists, on the same edges and layers
       (Beardfish-SYNC integration notes, section Pins)

The cause of each repair, its test and the runs that decided the flow changes are
in the run record "Release 1.5: early timing steps and the tied lock's verdict".

Sign-off
========

On a clean checkout of commit 3ec14a9 whose build started empty: ``SIGNOFF PASS
bfsync_lane: 28 passed`` and ``SIGNOFF PASS bfsync: 29 passed``, own checks 16 of
16. The release runs from commit 85d9e06 on the same build: ``SIGNOFF PASS
bfsync_lane: 29 passed`` and ``SIGNOFF PASS bfsync: 30 passed``. ``make handoff``:
12 of 12 reading sessions pass. Partition setup +59.1 ps and hold +11.3 ps; top
setup +26.3 ps and hold +12.7 ps; flat setup at SS +4.5 ps and hold at FF +11.3 ps;
block power 114.3 mW; 111,781 placed cells in the block.

Open items
==========

* After a step to an earlier sample the own-term test cannot reject a window where
  the sample at the old prediction equals its partner by chance: in the model 5.8%
  of one-sample and 7.3% of two-sample steps still pass one or two samples late
  (40.7% and 30.7% before). With noise on the copies the test passes a single noisy
  term, and 30% noise on every prefix lets 30.0% of one-sample steps pass. This
  remains a miss of the rule that a window which ends without an abort is aligned.
* The test costs 0.34% of aligned windows in the model, where the settling threshold
  quantizes the last body sample unlike its copy.
* The probe takes position 28 of the next symbol as well as positions 29 to 33,
  one sample more than the specification states.
* The other open items of release 1.4 stand (Beardfish-SYNC release 1.4, section
  Open items), except the tied lock's mark of symbol 1, which is repaired.
