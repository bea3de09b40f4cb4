==========================================================================
Release 1.3: the set-aside of the control mutant, stale SRAM reads and DRC
==========================================================================

Three open items of release 1.3 were taken up again on the release build of commit
668acda (build folder of the release runs, layouts unchanged): the partition's
surviving control mutant, the benches' SRAM models under gated SRAM clocks, and the
share of the top's die that the sign-off's deck has judged. Nothing under ``rtl/``,
``tb/``, ``model/``, ``constraints/``, ``flow/`` or ``signoff/`` changed, and no
layout was built, so this record has no row in the run table.

The surviving control mutant
============================

The partition's control mutants are 18 of 20 caught against 19 in release 1.2 (run
record "Release 1.3: hold delay cells and the late-to-early spread", section The
surviving control mutant). That record said that the survivor, number 90 (grant_any
stuck at 1 in the logic of delay-line SRAM 1's ``ram_ce``), is not set aside because
its equivalence proof fails in the first frame. Read again, the logs of the
partition's whole run on the release build (``signoff run signoff/bfsync_lane.toml
--record``) show more, and so do those of its ``--release`` run:

* The equivalence proof cuts the SRAM instance out, so that its pins are outputs of
  the proof; the mutant changes ``ce_in`` and the clock pin, and the proof fails in
  the first frame, as it must for any change at a RAM's pins.
* The sign-off then runs its set-aside analysis, which decides whether the change
  reaches only a RAM's pins while it is idle or reads that no output uses. For
  mutant 90 that analysis runs under a CPU limit of 11 seconds; its log ends at
  10.1 seconds in frame 17 with no answer. The sign-off's rules for mutants say that
  on a large design this analysis may not finish, and that the mutant then stays a
  survivor. Mutants 11 and 96, also on the delay-line SRAMs' pins, were decided in
  under a tenth of a second and set aside.

The survivor is therefore undecided, not shown to reach an output. A repeat of the
mutant check on the same build with ``patience = 4`` added to a copy of the
partition's configuration (``signoff run ... --only mutants``, own output folder,
SIGNOFF PARTIAL with mutants 2 of 2 items passed, 140 s) drew the same 30 and 20
mutants with the same verdicts; its set-aside analysis of mutant 90 ran under the
same 11-second limit and ended the same way, at 9.8 seconds in frame 17. The
setting, which the sign-off's help gives as the multiplier of every tool's time-out,
does not lengthen this limit; the copy was deleted. The item stays a
tool limitation: the design, the draw and the locked bench stay as they are, and
``make sram-trace`` (a simulation of the twelve bench runs, not a proof) stands in.

Stale SRAM reads
================

The benches' SRAM models turn read data random on an edge of the SRAM's own clock
without a read, so that a design that uses read data outside the cycle after the
read fails. Since release 1.3 each SRAM is clocked only for an access, so there is
no such edge between accesses, and a design that used read data later would no
longer fail a bench when the SRAM stays idle in between.

``make sram-stale`` (``tests/sram_stale_read.sh``, models in
``tests/stale_sram.sv``) builds both levels' benches with SRAM models of the
project's own. They behave as the benches' models, and in addition turn the read
data random half a core clock period after the next core clock edge when the SRAM
has had no edge since the read; the core clock period comes from the runs'
``+period_ns``, and the random data from a generator of the model's own, so that the
stimulus does not move. The runs use the sign-off's simulator options (X
initialisation unique, seed 1).

* On the RTL all 23 runs pass (12 of the partition, 11 of the top), in 4.5 minutes.
* With the change ``late_capture`` (a copy of ``lane_delay.sv`` whose tap registers
  take the read data one cycle after the read return), 21 of the 23 runs fail, and
  the check fails, as it should.

Both bad inputs that were tried, ``late_capture`` and a copy whose read returns come
one cycle later throughout, fail 11 of the partition's 12 runs with the benches' own
models as well: they change which word the taps hold, not only when the read data
are taken. No change was found that only the new check catches, so this run shows
that the check fails on a stale use, not that the locked benches would miss one.
The locked benches are unchanged, and their weakness stays listed; ``make
sram-stale`` runs in ``make ci``.

DRC windows of the top
======================

The sign-off's deck judges 198 of the top's 989 windows in a run, drawn by the seed.
On the release GDS of the top, the release runs' draw and a second draw (``--seed
2``) found no violation. Twelve more draws ran on the same GDS, each with ``signoff
run signoff/bfsync.toml --only drc --seed N`` into its own output folder, three at a
time:

.. list-table::
   :header-rows: 1

   * - draw
     - run
     - windows judged
     - violations
     - stock markers, not judged
   * - release runs (whole and ``--release``)
     - the top's release runs of 26 December
     - 198 (the same 198 in both)
     - 0
     - 186,123
   * - ``--seed 2``
     - 27 December, ``--only drc``, 1,410 s
     - 198
     - 0
     - 186,080
   * - ``--seed 3``
     - 27 December, ``--only drc``, 2,148 s
     - 198
     - 0
     - 185,149
   * - ``--seed 4``
     - 27 December, ``--only drc``, 2,132 s
     - 198
     - 0
     - 186,869
   * - ``--seed 5``
     - 27 December, ``--only drc``, 2,147 s
     - 198
     - 0
     - 187,598
   * - ``--seed 6``
     - 27 December, ``--only drc``, 1,828 s
     - 198
     - 0
     - 188,060
   * - ``--seed 7``
     - 27 December, ``--only drc``, 1,867 s
     - 198
     - 0
     - 184,804
   * - ``--seed 8``
     - 27 December, ``--only drc``, 1,830 s
     - 198
     - 0
     - 182,812
   * - ``--seed 9``
     - 27 December, ``--only drc``, 1,830 s
     - 198
     - 0
     - 191,412
   * - ``--seed 10``
     - 27 December, ``--only drc``, 1,773 s
     - 198
     - 0
     - 186,624
   * - ``--seed 11``
     - 27 December, ``--only drc``, 1,800 s
     - 198
     - 0
     - 183,520
   * - ``--seed 12``
     - 27 December, ``--only drc``, 1,825 s
     - 198
     - 0
     - 184,870
   * - ``--seed 13``
     - 27 December, ``--only drc``, 1,830 s
     - 198
     - 0
     - 186,378
   * - ``--seed 14``
     - 27 December, ``--only drc``, 1,816 s
     - 198
     - 0
     - 186,488

The windows were counted by a scratch script that reads each window's GDS clip and
keys it by the extents of every layer in it, so that a window drawn twice counts
once. Any two of the fourteen draws share 97 to 117 windows, so about half of each
draw recurs in every draw. The fourteen draws together judged 744 distinct windows
of the 989, 75% of the die's windows, with no violation (456 after the first five,
578 after eight). A first
start of seeds 3 to 10 side by side oversubscribed the machine, since each run starts
its own deck processes, and was stopped before any finished; those runs are not
counted here.

Not checked
===========

* Mutant 90 is neither caught nor proved harmless: the set-aside analysis did not
  finish, and ``make sram-trace`` simulates the twelve bench runs only.
* ``make sram-stale`` judges the twelve and eleven runs of the benches; a stale use
  that those runs do not reach is not seen, and no bad input was found that the
  benches' own models pass and this check fails.
* The deck has not judged 245 of the top's 989 windows on the release GDS; the
  partition's GDS was judged in its own sign-off runs' draws only.
