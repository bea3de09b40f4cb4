Mutants at both levels
======================

``signoff run ... --only lock,design,bench,coverage,mutants -j 6`` at both levels,
after the bench passed all ten runs. Coverage passed at both levels. The control draw
passed at both (85%), the main draw did not.

===========  ==============  ===========
level        all (30)        control (20)
===========  ==============  ===========
bfsync_lane  23 (76.7%)      17 (85%)
bfsync       22 (73.3%)      passed
===========  ==============  ===========

Survivors of the main draw, lane level: the |P| approximation's compare
(``lane_track.sv`` line 135), carrier 2's mean update enable in the quantizer, the
last stage of the core hold-off synchronizer, the 30 kHz prefix length of carrier 3
in the correlator, the long-prefix test, ``smp_valid``'s reset, and one bit of the
retroactive mark's start index.

Survivors of the main draw, top level: one bit of an L-tap word of lane 0 carrier 2,
the /F/ position check of lane 3, deskew's mask of a disabled lane 2, one bit of a
quantizer mean's reset value, the tracker's lost-lock condition, one bit of the
tracker's strength sum, the top bit of lane 2's fill, and carrier 5's bad-verdict
flag in the scheduler.

Most of them change the correlation sums or the tracker slowly, which the runs of
50,000 cycles at most do not expose, or sit on paths that no run drives (a disabled
lane, a full buffer read through the register). A synchronizer that loses a stage
changes nothing that a simulation without metastability can see. Better tests are
being written; until they land both scores stand in the pending list.
