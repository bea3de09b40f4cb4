=============================
Beardfish-SYNC release 1.6
=============================

Release 1.6 delivers the Beardfish-SYNC block, a top level with four hardened
copies of the lane partition, as GDS and views for chip integration. Its tracker
treats a close maximum like a tie where it places the count, which removes part of
the windows one sample off that noise on the prefix copies let complete. Both
levels were laid out anew, and the top's clock tree gives a stronger cell to a delay
cell that drives SRAM feeds.

Commit
======

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - layouts and figures
     - 5e02878 (the partition's sources and scripts as at 45ad4b6)
   * - RTL
     - b3bdaae, on the RTL of release 1.5
   * - recorded sign-off figures (``runs/signoff.csv``), which the release runs
       compare against
     - 5c9f3e9
   * - the flat check's bad input (``tests/remove_lane_hold_cells.tcl``)
     - runs at 3ec14a9 on the layout of release 1.5; no build step reads it

What changed against 1.5
========================

.. list-table::
   :header-rows: 1

   * - item
     - 1.5
     - 1.6
   * - peak search
     - maximum, plateau, place and age
     - also whether another sample is close to the maximum V: 8 (V - V2) <= -V
   * - lock on a close maximum
     - as on a sole maximum
     - as on a tie: its mark always gets a bad verdict, the count stays untrusted
   * - correction from a close maximum
     - trusts the count
     - leaves the count untrusted
   * - the specification's Probe item
     - positions 29 to 33
     - positions 28 to 33, as built
   * - SRAM feeds of the top
     - half way from the tap's driver to the gate
     - moved towards a gate that stays slow, and a delay cell that drives feeds
       into slow edges takes BUFx6f, BUFx8 or BUFx12
   * - partition bench
     - no case with noise on every prefix
     - the directed case ``noisy_copies`` and its sweep, ``tests/noisy_sweep.py``

The cause of the change, its test, the sweep and the runs that decided the flow
changes are in the run record "Release 1.6: close maxima, noisy copies and early
steps".

Sign-off
========

The partition's whole sign-off run at commit 45ad4b6 gives ``SIGNOFF PASS
bfsync_lane: 27 passed`` and the top's at commit 5e02878 ``SIGNOFF PASS bfsync: 29
passed``, with the own checks 16 of 16. The release runs from commit 5c9f3e9 on the same build give ``SIGNOFF PASS bfsync_lane: 29 passed`` and ``SIGNOFF PASS bfsync: 30 passed``. A clean build of 5e02878
from an empty build folder repeats both levels' layouts and views byte for byte, and
``make handoff`` on it passes 12 of 12 reading sessions. Partition setup +55.5 ps and
hold +12.7 ps; top setup +46.5 ps and hold +8.3 ps; flat setup at SS +52.4 ps and
hold at FF +12.7 ps; block power 114.3 mW; 110,449 placed cells in the block. The
mutant draws caught 26 of 30 at both levels (18 and 16 of 20 in control logic),
against 27 of 30 in release 1.5: the partition's new survivor is the close flag's
quiet guard (argued equivalent), the top's the copy flag of one carrier stuck at 1,
which no top run can show.

Open items
==========

* With noise on the prefix copies a window one sample off can still complete: in
  ``noisy_copies`` over seeds 1 to 3,000, 12 runs pass such a window, all on the
  carriers with 30% noise (18 on release 1.5's tracker). A maximum that is not close
  can place the count a sample off, and a later sole maximum on that prediction
  passes when its own term is a copy by chance or within the window's deficit. The
  close rule costs 5.1% of the ok verdicts in that sweep.
* After a step of one sample earlier whose old prediction's sample equals its
  partner by chance, the samples around the old prediction are those of an aligned
  symbol, and no rule on them can reject the window: in the model 5.8% of
  one-sample and 7.3% of two-sample steps still pass one or two samples late. With
  30% noise on every prefix 30.0% of one-sample steps pass.
* The other open items of release 1.5 stand (Beardfish-SYNC release 1.5, section
  Open items), except the probe's position 28, which the specification now states.
