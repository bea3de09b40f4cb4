Mutants at both levels
======================

``signoff run ... --only lock,design,bench,coverage,mutants -j 6`` at both levels,
after the bench passed all ten runs. Coverage passed at both levels. The control draw
passed at both, the main draw did not:

===========  ==============  ===========
level        all (30)        control (20)
===========  ==============  ===========
bfsync_lane  23 (76.7%)      17 (85%)
bfsync       22 (73.3%)      passed
===========  ==============  ===========

Survivors of the main draw, lane level: the magnitude approximation of P's compare
(``lane_track.sv`` line 135), carrier 2's mean update enable in the quantizer, the
last stage of the core hold-off synchronizer, the 30 kHz prefix length of carrier 3
in the correlator, the long-prefix test, ``smp_valid``'s reset, and one bit of the
retroactive mark's start index.

Survivors of the main draw, top level: one bit of an L-tap word of lane 0 carrier 2,
the /F/ position check of lane 3, deskew's mask of a disabled lane 2, one bit of a
quantizer mean's reset value, the tracker's lost-lock condition, one bit of the
tracker's strength sum, the top bit of lane 2's fill, and carrier 5's bad-verdict
flag in the scheduler.

The bench then got better tests from the specification, observing only ports and
registers: every run ends with the overrun register at 0; the octets run makes
carrier 5 identify its long prefix, so the window after it must appear; and a new
run, ``+test=lanes``, disables lanes while one sends only /K/, reads the elastic
buffer's fill at 32 through LANE_STATUS, and puts /F/ outside octet 3 in one lane at
a time, each of which must give exactly one realignment with that lane's cause.

===========  ==============  ===========
level        all (30)        control (20)
===========  ==============  ===========
bfsync_lane  23 (76.7%)      17 (85%)
bfsync       27 (90.0%)      18 (90%)
===========  ==============  ===========

At the top these catch survivors 6, 8, 29, 30 and 21. Left at the top: an L-tap bit
of one carrier, whose error builds up in the sums only over many symbols; a
quantizer mean's reset value, which shifts the threshold for the first samples
only; and one bit of the strength sum, which matters only for a peak right at the
threshold.

At the lane level four survivors change nothing that the top's ports show: a
synchronizer that loses a stage (no metastability in simulation), a prefix-length
constant whose case is matched first by another item, ``smp_valid`` raised only
while the window buffer is in reset too, and a start-index bit that matters only
at counter positions that the re-sent mark never has. The other three (the magnitude
approximation's compare, carrier 2's mean update enable, the long-prefix test) are
catchable in principle and wait for tests: a timing jump of more than 34 samples
while locked with the symbol index unknown, checked through CARRIER_STATUS, is the
next one. The lane's score stands in the pending list.
