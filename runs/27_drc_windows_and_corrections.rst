=================================================================
Release 1.3: DRC windows by position, the spread check and errata
=================================================================

We went over the release build of commit 668acda again (build folder of the
release runs, layouts unchanged). The sign-off's deck judged more windows of the
top's GDS, the surviving mutants of the top's control draw were read, the own clock
check now judges the late-to-early spread, and the documents were read against the
build's reports, which corrected several figures.
Nothing under ``rtl/``, ``tb/``, ``model/``, ``constraints/`` or the flow's stage
scripts changed and no layout was built, so this record has no row in the run
table.

The control mutant again
========================

The partition's mutant check was run again on the same build (``signoff run
signoff/bfsync_lane.toml --only mutants``, own output folder, sign-off version 1.6d
as before; SIGNOFF PARTIAL, mutants 2 of 2 items passed, 167 s). It drew the same
mutants with the same verdicts. The equivalence proof of mutant 90 fails in the
first frame, as it must for a change at a RAM's pins, and the set-aside analysis
again ran under ``prlimit --cpu=11`` and stopped at 9.7 seconds in frame 17 with no
answer:

::

   17 : 0 17 12 34 47 63 94 83 82 82 72 135 138 308 319 206 121 327   98   231   9.71 sec

The partition's control draw holds two survivors: mutant 90, on delay-line SRAM
1's enable, and mutant 100, the lock field of a verdict, to which the interface
gives no meaning (run record "A bench of the lane partition's own"). Mutant 100
also survived in the earlier releases whose reports are kept. The earlier documents spoke of one survivor; they now
name both.

The top's survivors in control logic
------------------------------------

The top's control draw caught 16 of 20. Its four survivors were read against the RTL,
the specification and the top bench, and the bench's compiled runs were repeated
with and without each change, comparing the windows and aborts that they print (a
comparison of those lines, not of every port in every cycle). None of the verdicts
below rests on a proof; the sign-off's proof logs for these mutants are empty.

* 95, a delay-line tap's fetch flag inverted (lane 2, carrier 1, tap 2): the tap
  asks again for the word that it already holds, about one cycle in three, so each
  return loads the same data. The extra reads only delay another carrier's reads on
  that macro by a few cycles against a deadline of at least 28. After a restart a
  read in flight no longer blocks the first fetch, which changes only taps that the
  correlator ignores until its sums are full. Believed equivalent.
* 100, the tie rule of a verdict held off (lane 1): after a lock on a tied maximum
  whose next peak is the sole maximum, the lock mark gets an ok verdict instead of
  the bad one that the specification requires, and its window ends with its last
  pair instead of an abort. Tied peaks occur only in the run with free symbol edges
  (ring_reset), and none of lane 1's carriers locked on one there. It can show: a
  carrier whose first prefix sample of the symbol after the lock equals its
  N-delayed partner, and a check that the lock mark's window ends with an abort.
* 103, one bit of the deskew controller's sync counter inverted: the count takes
  another sequence, so lane_sync_n rises 4 core cycles late (up to 8 when code-group
  sync comes late); a simulation of the deskew controller alone gave 101 cycles low
  after a realignment against 97. The specification asks only for at least 96
  cycles, and the bench checks that bound, so the change stays within the
  specification's words. A test would need the specification to state the exact
  cycle of the rise.
* 106, the quantizer's sum-valid condition inverted for its weight shift (lane 1):
  each mean update takes the previous word's shift, which differs from the right one
  only in the first 16 samples of a slot. After a clear of one carrier, its
  neighbour's threshold rises to 2.5 to 3.2 times its value for about 40 samples.
  The bench clears a lane-1 carrier mid-stream only once, in the config run, where
  the neighbour was in a symbol body and no peak used those samples. It can show: a
  clear of carrier 5 shortly before carrier 6's next prefix, with carrier 6 locked
  and its index not yet known, makes that peak fail the threshold and its window
  abort.

The locked bench stays as it is, so these remain survivors and the stimuli are
recorded for a later bench.

DRC windows by position
=======================

The sign-off cuts the top's die into 23 by 43 windows of about 10 um and runs the
deck on 198 of them in a run. A draw favours windows with more wiring, so the same
dense windows come back in every draw, and sparse ones seldom come up. Sixteen more
draws ran on the release GDS, one command each (``signoff run signoff/bfsync.toml
--only drc --seed N``, own output folder), seeds 15 to 17 side by side and seeds 18
to 30 one after the other (seed 18 beside a CI run). Each ended SIGNOFF PARTIAL with
drc 3 of 3 items passed:

.. list-table::
   :header-rows: 1

   * - draw
     - time
     - violations
     - stock markers, not judged
     - windows judged so far
   * - release runs and seeds 2 to 14
     - (run record "Release 1.3: the set-aside of the control mutant, stale SRAM
       reads and DRC")
     - 0
     - 182,812 to 191,412
     - 744
   * - ``--seed 15``
     - 1,899 s
     - 0
     - 186,618
     - 760
   * - ``--seed 16``
     - 1,860 s
     - 0
     - 186,649
     - 779
   * - ``--seed 17``
     - 1,897 s
     - 0
     - 188,440
     - 795
   * - ``--seed 18``
     - 1,085 s
     - 0
     - 185,036
     - 809
   * - ``--seed 19``
     - 662 s
     - 0
     - 186,960
     - 821
   * - ``--seed 20``
     - 664 s
     - 0
     - 186,899
     - 830
   * - ``--seed 21``
     - 757 s
     - 0
     - 183,528
     - 842
   * - ``--seed 22``
     - 776 s
     - 0
     - 182,643
     - 856
   * - ``--seed 23``
     - 715 s
     - 0
     - 187,001
     - 865
   * - ``--seed 24``
     - 788 s
     - 0
     - 184,631
     - 875
   * - ``--seed 25``
     - 749 s
     - 0
     - 186,630
     - 882
   * - ``--seed 26``
     - 717 s
     - 0
     - 187,114
     - 890
   * - ``--seed 27``
     - 687 s
     - 0
     - 179,450
     - 898
   * - ``--seed 28``
     - 746 s
     - 0
     - 188,872
     - 903
   * - ``--seed 29``
     - 751 s
     - 0
     - 183,889
     - 907
   * - ``--seed 30``
     - 726 s
     - 0
     - 185,236
     - 910

A scratch script placed each window's GDS clip on the grid: a clip holds every
shape that touches its window enlarged by 0.6 um, so the window is the square whose
enlarged box touches the most shapes of the clip (at least 97.5% of them in every
clip). Each draw then gives 198 distinct squares, and the release runs' draw with
seeds 2 to 14 gives the 744 windows that the earlier record counted by content. New
windows per draw fell from 99 for the second draw to 3 for the thirtieth. The
thirty draws judged 910 of the 989 windows with no violation; 79 were never drawn.

The question that matters for the layout is where the kit's delay cells stand,
since they are barred elsewhere for pin access. The top holds 3,202 of them: the
2,991 of the hold class, and 211 port and repair buffers that the hold repair
resized into delay cells (158 on inputs, 48 on outputs, 5 others; the routing
stage's log gives ``[INFO RSZ-0132] Resized 220 instances.``). Every one of them
lies wholly inside windows that some draw judged: taking each cell's outline from
the final DEF and the kit's LEF, 3,198 did after seed 14, 3,201 after seed 17, and
all 3,202 after seed 30. The last to be drawn was the input buffer of
``scan_in[16]``, a HB2xp67 at the West edge (1.2, 53.5 um).

The spread check
================

The own clock check printed the core_clk late-to-early spread but did not judge
it. It now fails above 109.2 ps, the figure of release 1.1 that the later releases
keep. On the release build (``make check-clock-top``, 2.6 minutes) it passes:

::

   core_clk late-to-early spread                   105.0 ps  limit  109.2  pass

On the first build of release 1.3 (commit 0b99ee6, its final netlists and hand-off
parasitics read directly with the same script) it fails, as it should:

::

   core_clk late-to-early spread                   134.9 ps  limit  109.2  FAIL
   clock tree FAIL: 1 over the limit

Errata
======

A reading of the documents against the release build's reports found these
figures wrong, and they are corrected:

* The integration notes' pin tables and Gray-bus table were those of earlier
  builds. The pins now come from the release build's hand-off abstracts (for
  example fft_credit at 238.6 um, not 232.1) and the Gray buses from its reports
  (SS 21.7 / 7.0 / 530.3 ps, FF 9.8 / 3.1 / 258.6 ps, the worst crossing at
  ``u_eb.data_index[3]``). The shift SDC frees the SE pins of 82 clock gates in the
  partition and 116 at the top (77 and 107 before the SRAM gates). The insertion
  table gives the views' entries at 0 ps transition, not 10 ps, the block's drop is
  1.24%, and the fft_credit reference registers differ between the views and the
  sign-off at every corner, since each session chooses its own.
* The hold cells at the partitions' rx inputs were given as 624 (1,131 in the
  first build). Those counts followed each chain to its first load and took every
  chain that ended at a bus pin or an output. ``flow/hold_destinations.py`` follows
  every load past the chain and gives 529 (473 on rx_data, 56 on rx_ctrl) and
  1,142; the release holds no hold cell in front of the FFT outputs, the first
  build 87.

  ::

       1299  u_winbuf.g_pending
        473  partition rx_data
        395  u_sched
        186  top-level cells
        ...
         56  partition rx_ctrl
          7  partition scan_in
       3002  all hold cells

* The README said that the sign-off's cell figures, 48,000 for the partition and
  24,000 for the top, are ceilings that its size check holds each netlist to. They
  are the locked limits' plan, twice the requirements' estimates, and the check
  allows 1.5 times the plan (``16249 cells (at most 72000), buffers and ties aside;
  48000 planned``). The check is therefore looser than the requirements. Both
  netlists would also pass a check held to the estimates (at most 36,000 and
  18,000). ``signoff/pending`` lists the item as a row of the project's own
  (``cell_estimates``), which the sign-off does not read, so its verdicts stay as
  they were.
* The README's hand-off run table named commit 6c55e70; its figures are those of
  the top's whole run at commit 668acda, which gives the same values.

Not checked
===========

* Mutant 90 is still neither caught nor proved harmless.
* The deck never judged 79 of the top's 989 windows on the release GDS. 56 of them
  lie over the partitions, whose wiring is the partition's own, and 23 in the top's
  own area, where the top's DEF has almost no signal wiring. No delay cell lies in
  them. The partition's GDS was judged in its own sign-off runs' draws and in the
  top's windows over the partitions only.
* The windows were placed on the grid and the delay cells matched to them by
  scratch scripts, which are not part of the repository.
* The clock check's spread limit was seen to fail on the first build's layout only;
  no other bad input was tried.
* The own checks other than the clock check were not run again; nothing that they
  read changed.
