Free symbol edges: lost verdicts and misplaced windows
======================================================

The top bench normally draws the two samples at each copy boundary unlike their
partners, so that the correlation peak of a clean symbol is never tied. With
``+free_edges`` those samples are random like all others, as in a real signal. We
swept seeds with free edges on the RTL of commit f938c9f to find the misplaced
window that the testbench findings left open, and to count locks and windows.

``tests/seed_sweep.py`` builds the bench with a lock counter bound into each tracker
(``tests/lock_monitor.sv``), runs every test and seed three at a time and writes the
table below. A temporary monitor, not kept, also compared each lock's mark with the
stimulus and printed every verdict, which gave the lock figures and the traces.

Findings
--------

Three faults showed on the frozen RTL.

* A lost verdict after a tied lock. On lock the tracker resumes its symbol counter at
  position 7 plus the plateau length. With a plateau of two samples or more that is
  past position 8, where the decision moves the new mark into the judge slot, so the
  next mark overwrote the lock's mark and that mark never got a verdict. Its window held its last pair until the overrun check aborted it
  and set the overrun bit. The interface rule that every mark with sym_known at 0
  gets exactly one verdict was broken. 86 of 200 reset_min seeds end like this:

  ::

    ERROR at 74420000 ns: end of run: register 0014 reads 00000002, expected 00000000 under mask 0000ffff

* A misplaced window sent as good after a tied lock (reset_min seed 25, carrier 7).
  The lock peak was a tie of two samples, both one sample late, and the tracker sent
  the mark one late. The next peak was a sole maximum one sample late as well, so the
  fresh count passed the mark with an ok verdict. The testbench findings had listed
  this lock as unique, but the tracker saw a plateau of one sample.

  ::

    ERROR at 54801000 ns: carrier 7: window of 1024 samples matches no aligned window (its first sample was sent as sample 2328, in the symbol whose prefix starts at 2255 with length 72, whose window starts at 2327)

* A misplaced window sent as good after a unique lock (realign seed 21, carrier 1).
  After the second realignment the lock peak was a sole maximum one sample late,
  and the next peak confirmed it in the same way.

  ::

    ERROR at 132050000 ns: carrier 1: window of 1024 samples matches no aligned window (its first sample was sent as sample 7074, in the symbol whose prefix starts at 7001 with length 72, whose window starts at 7073)

Both misplaced windows need a wrong lock and then a judgement that is wrong in the
same direction. Of 8,801 judgements of correctly placed marks, 39 (0.44%) found their
peak elsewhere, so about 1 in 450 is wrong in a given direction. Most unique wrong locks were one sample
late, because the quantizer's threshold started at 0 after a restart and took about
100 samples to settle. A prefix near the restart was then quantized against a lower
threshold than its copy at the body end, and the peak moved late. Of the locks, 85 in
3,200 in reset_min and 39 in 3,200 in the workload run were unique and wrong.

Fix
---

* ``lane_track``: a lock or a long-prefix identification puts its mark straight into
  the judge slot, so no resume position can skip the move.
* ``lane_track``: the mark of a lock on a tied maximum (plateau of 1 to 15 samples)
  always gets a bad verdict. The specification's acquisition section and the review
  (finding 2.4) already stated that the first window after a tied lock is aborted,
  but the tracker judged it like any other mark. Of the tied locks, 40 to 45% are
  wrong.
* ``lane_quant``: after a restart the mean takes each new sample with a weight of 1,
  1/2, 1/4, 1/8 and 1/16 over its first 1, 1, 2, 4 and 8 samples, and 1/32 after that,
  so the threshold starts near the signal's mean magnitude. This is a separate change
  from the first two and can be taken or left on its own.

Locks by kind, from the temporary monitor, 200 seeds of each run:

=========  =======  ============  ============  ==========  ==========
run        RTL      unique right  unique wrong  tied right  tied wrong
=========  =======  ============  ============  ==========  ==========
reset_min  before   2,624         85            277         214
reset_min  after    2,794         28            190         188
workload   before   2,773         39            232         156
workload   after    2,798         19            223         160
=========  =======  ============  ============  ==========  ==========

The bench requires every window after the first of an epoch to appear. With free
edges the specification allows more to be lost: an untrusted count passes no tied
maximum, a count two samples off is judged as missed peaks, and a count that one peak
confirmed wrongly needs three votes to correct. The sweep and the cases therefore run
with ``+count_missing``, which counts the missing windows and fails only when none
arrived. Every delivered window must still be aligned, and every run must end with the
overrun register at 0. The regular runs keep the full rule. Their seeds meet it, and
it catches a mutant of an L-tap bit that the counting rule let survive.

Results
-------

``tests/seed_sweep.py --tests reset_min,workload --seeds 1-200``, with the same bench
for both rows. The before rows replace the two RTL files by those of f938c9f
(``--replace``). Windows are counted over all seeds, and a seed fails on a misplaced
window, an overrun bit left set or no window arriving.

=========  ======  =======  =====  =========  =======  =================  ==============  ============  =======
run        RTL     passing  locks  delivered  aborted  aborted misplaced  sent misplaced  overrun runs  missing
=========  ======  =======  =====  =========  =======  =================  ==============  ============  =======
reset_min  before  114      3200   5429       760      312                1               86            46
reset_min  after   200      3200   5394       806      227                0               0             36
workload   before  0        3200   2613       554      184                0               0             0
workload   after   0        3200   2452       748      179                0               0             0
=========  ======  =======  =====  =========  =======  =================  ==============  ============  =======

The workload run fails with free edges before and after, on its own rule that every
carrier delivers an aligned window in 50,000 cycles. The specification's acquisition
section says that a tied lock leaves no aligned window inside such a run. The tied
rule costs the workload run 6% of its delivered windows.

The aborted column counts every abort, those of realignments and resets included.

The other runs with free edges, seeds 1 to 30 and ``+watchdog_us=400``, on the fixed
RTL:

==========  =======  =====  =========  =======  =================  ==============  ============  =======
run         passing  locks  delivered  aborted  aborted misplaced  sent misplaced  overrun runs  missing
==========  =======  =====  =========  =======  =================  ==============  ============  =======
core_reset  30       960    915        180      58                 0               0             27
rx_reset    30       960    809        631      92                 0               0             14
ring_reset  30       500    774        146      43                 0               0             14
octets      30       480    1216       662      168                0               0             23
config      24       600    1562       325      127                0               0             28
realign     30       1440   1606       1753     648                0               0             40
==========  =======  =====  =========  =======  =================  ==============  ============  =======

The six config seeds that fail end before the windows they wait for, because that run
allows a fixed number of cycles for them. On the frozen RTL, with the bench as it was
and 30 seeds each, the overrun bit was left set in 10 core_reset, 10 rx_reset,
6 ring_reset, 24 octets and 7 config seeds, and realign seed 21 sent its misplaced
window. The lanes run streams no carriers and numerology was not swept.

On the fixed RTL, ``signoff run signoff/bfsync.toml --only design,bench,coverage``
passes the eleven runs of the top bench, and coverage holds at 97.7% of lines and 95.6%
of branches (97.7% and 95.5% before), with the same points uncovered:

::

  PASS  bench        19 of 19 items passed, 97 s
  PASS  coverage     3 of 3 items passed, 100 s

The partition's own bench, which came later, judges the lane's mutants at its ports
(run record "A bench of the lane partition's own"). Its whole sign-off run on this RTL
passes, with 28 of 30 caught.

Directed cases
--------------

``tests/cases/top`` and ``tests/cases/lane`` hold one file of plusargs per failing
seed of the top and the lane bench, and ``tests/run_cases.sh`` (``make cases``, also in
CI) builds both benches and runs each case. The top bench's clock edges were moved
afterwards to shorten its runs (run record "Top bench: run time and the checks it
lacked"), which changed the interleaving of the clocks, and the first four seeds
(reset_min 25 and 3, ring_reset 10, realign 21) no longer failed on the frozen RTL.
The top cases were therefore drawn again from a sweep of the frozen RTL with the
bench as it now stands (reset_min, ring_reset and core_reset, seeds 1 to 200 of
reset_min and 1 to 60 of the others), which sent misplaced windows in reset_min seeds
95 and 129 and left the overrun bit set in 53 others. The lane case is the free-edge
core_reset run of the lane bench, which found the lost verdict at the partition's
ports. On the frozen RTL ``make cases`` reports ``cases: 0 of 6 passed``, and on the
fixed RTL ``cases: 6 of 6 passed``.

=============================  ==============================  =========================================
case                           fault                           failing line on the frozen RTL
=============================  ==============================  =========================================
top/reset_min_free_edges_95    misplaced window sent as good   carrier 7: window of 1024 samples matches
                                                               no aligned window (first sample sent as
                                                               sample 2326)
top/reset_min_free_edges_129   misplaced window sent as good   carrier 7, first sample sent as 2335
top/reset_min_free_edges_61    lost verdict                    register 0014 reads 00004000
top/ring_reset_free_edges_2    lost verdict                    register 0014 reads 00002000
top/core_reset_free_edges_1    lost verdict                    register 0014 reads 00008000
lane/core_reset_free_edges     lost verdict                    carrier 2: no verdict for the mark at word
                                                               4474
=============================  ==============================  =========================================

Open
----

* A wrong unique lock that the next peak confirms by chance still sends a misplaced
  window as good. None was seen after the fix. From the rates above (0.9% unique wrong
  locks in reset_min, 0.6% in the workload run, 1 in 450 judgements wrong in one
  direction) we expect about one in 50,000 locks in reset_min and one in 75,000 in the
  workload run. The verdict cannot wait for a second judgement, because the window
  buffer overwrites the held pair before it comes.
* A case shows that its seed no longer fails, not that the same lock was handled. The
  quantizer change alters the locks themselves, and after the first windows the
  stimulus depends on the design, because the credit delays come from the same random
  stream as the symbol timing (realign seed 21 takes another path on the fixed RTL).
  The two lane_track changes alone were checked on the failing locks themselves: in
  reset_min seed 25 the tied lock of carrier 7 got a bad verdict and no window was
  misplaced, and the plateau-2 lock of carrier 6 got its verdict with no overrun.
* With ``+count_missing`` the bench no longer checks that later windows arrive, and only
  the sweep's figures show delivery. numerology
  and realign need ``+watchdog_us`` because their waits assume the first window, and
  credit_gap expects overrun bits on carriers whose first window was aborted.
* No run reached a long-prefix identification often enough to judge the marks sent
  with sym_known at 1 under free edges.
* Both levels were laid out again from this RTL, and their sign-off runs are in the
  run record "Sign-off of both levels".
