===============================================================
Release 1.4: repairs of the tracker, the scheduler and the link
===============================================================

Release 1.4 mends nine faults found against the requirements and the documents in
release 1.3: four in the tracker's rules, one in the link restart, one in the
scheduler's arbitration and three in the top's constraints and own flat check. Each
RTL fault has a run of the project's own testbench that fails on the RTL of release
1.3 (commit c4045ab) and passes on the repaired RTL. The first build of the repaired
design failed two own clock checks, which a clock ECO on the partition and a smaller
lead of the top's registers mended. The design was then laid out once more, from an
empty build folder, and signed off at both levels.

Faults and repairs
==================

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - fault
     - cause
     - repair
   * - a long prefix with one noisy sample (or 10% noise on its copies) passed as
       a good window 32 samples early while the symbol index was unknown
     - long-prefix suspicion needed an exact plateau still rising at the
       judgement, and a sole maximum at the prediction passed
     - a probe 32 +- 2 samples after every predicted body end: the body end
       must pass the threshold and positions 29 to 33 of the next symbol stay
       within E/4, E/8 or E/16 (60, 30, 15 kHz) of the maximum. Verdicts wait
       for it, on position 33. A passing probe makes the verdict bad and, while
       the index is unknown, identifies symbol 0
   * - idle input (all-zero samples) locked as a long prefix, and windows then
       completed one sample off
     - a constant input is an exact copy everywhere, passes the threshold, and
       any plateau of 16 or more was taken as a long prefix
     - ``lane_corr`` marks a sample quiet from the 16th of a run of equal
       quantized samples until L - 1 samples after the run ends; a quiet sample
       fails the threshold and is never a maximum. A lock needs a plateau of 0,
       1 or 16 to 34
   * - a timing step of a trusted carrier (a prefix of 73 or 71 samples, two
       extra samples) let windows one or two samples off complete
     - marks with sym_known at 1 owed no verdict, a tie holding the prediction
       passed under a trusted count, and the count was corrected only after 3
       votes
     - every locked mark owes a verdict and carries sym_known at 0, and only a
       sole maximum at the prediction is ok. Trust now sets only how soon the
       count is corrected
   * - a lock whose body end lay less than D after j0 came about five symbols
       late
     - lock used the place of the last sample at the maximum, while the body end
       of a short plateau is its first sample
     - a lock needs the body end as taken at least D after the search start.
       Plateaus of 2 to 15 do not lock, because the settling threshold cuts a
       long prefix's plateau to a few samples that start after j0
   * - after a realignment one or two words of the old data phase entered the
       new stream
     - ``lane_quant`` kept out_valid through a clear, and ``lane_eb`` cleared
       rd_valid only from read_hold, a cycle late
     - every stage from the buffer read to the tracker drops, in the clear
       cycle, the sample of a cleared carrier and every sample on a realignment
       (``lane_eb``, ``lane_quant``, ``lane_delay``, ``lane_corr``)
   * - an abort 3 cycles after the same carrier's pair, and a first pair 3
       cycles after an abort
     - the scheduler kept a carrier's request out only in the cycle of its
       grant and the next, and issued_q held back reads but not aborts
     - a flop per carrier holds its request low while its transfer sits in the
       transfer register, so two transfers of one carrier reach the port at
       least 4 cycles apart, for reads, priming reads, aborts and replays
   * - the delivered top constraints lacked the partitions' crossing bounds
     - the bounds were only in ``constraints/bfsync_flat.sdc``, which only the
       own flat check read
     - the hand-off delivers ``bfsync_flat.sdc`` beside the top's SDC, and the
       integration notes say to read it after the mode's SDC when timing flat
   * - the flat check counted lane-input hold from the partitions' rx registers
     - the lane budgets referenced ``at_mean_arrival rx_clkL``, which read flat
       is a register about 250 ps after the pin
     - the lane inputs and the rx chains' scan inputs count from rx_clkL at the
       pin in both top SDCs; the flow repairs them with 20 ps of hold margin,
       because the views read their hold up to 18 ps later than flat timing
   * - scan ports were budgeted at 20% of the shift period against the
       specification's 40% (rx chains) and 60% (core and ring chains)
     - the SDCs and the sign-off configuration used one share for all chains
     - shift budgets by chain clock in both top SDCs and in
       ``signoff/bfsync.toml``; functional mode keeps 20% of each chain's
       period, since the specification's budgets are for shift

Tests
=====

The five partition runs are directed cases (``tests/cases/lane``, ``make cases``),
because the sign-off allows the partition's bench twelve runs and has them all
already. The top's ``pick_gap`` run is the twelfth of the top bench's sign-off runs,
and the top bench now checks the pick spacing at the FFT port in every run. Each
run was built with the final benches on the RTL of release 1.3 (commit c4045ab) and
failed there; the first line that names the fault:

::

   long_prefix_noise  ERROR at 36866.5 ns: carrier 1: ok verdict for the mark at sample 1157 (long 0), which is misplaced
   idle_input         ERROR at 19665.0 ns: carrier 0: locked at sample 1205 on idle input (mark at sample 1198), no lock before sample 2301
   timing_step        ERROR at 91273.2 ns: carrier 2: mark at sample 5604 (long 0) is sent as known but is misplaced
   early_peak         ERROR at 55844.6 ns: carrier 0: first lock on the prefix 1097 samples after the restart, expected 2201
   realign_flush      ERROR at 40914.7 ns: realignment 1 cycle  after a read: carrier 0 first locked on the prefix 1103 samples after the restart, expected 2199
   pick_gap           ERROR at 50536000 ns: carrier 3: abort in cycle 53704, 3 cycles after its pair

On release 1.3's RTL the partition runs also report ok verdicts before the judgement
word, because the final benches expect them on position 33. The runs were first
written against release 1.3's verdict timing and failed there with the same faults.
On the repaired RTL all eleven directed cases pass, and the sign-off's bench runs
pass at both levels (12 and 12).

Two bench rules followed the repaired tracker. With random boundary samples
(``+free_edges``) a tie never gets an ok verdict now, so the benches leave out of
their must-have windows only those whose body end can tie, which needs a term next
to the body end whose two samples agree in both signs (the model's
``edge_may_tie``). The top's ``ring_reset +free_edges`` run failed without it (the
symbol of carrier 15 at sample 2311) and passes with 7 windows that had to appear,
none missing. The partition's ``core_reset +free_edges`` case waited 60,000 cycles
for a good mark after a configuration write; the repaired acquisition may take the
table's 58,110 cycles and a symbol each for a tied lock and a tied body end, so it
waits 100,000.

Surviving mutants of the repaired partition
===========================================

The first build's partition sign-off (commit 6ee6bd1) caught 26 of 30 mutants and 16
of 20 in control logic, against 28 and 18 in release 1.3. Five survivors were new,
in the quiet detector and the repaired tracker. The partition bench's sign-off runs
were extended, without new runs, so that three of them fail:

* ``+test=numerology`` and ``+test=threshold``: the first symbol that a carrier
  must catch after a restart carries 16 zero samples at the start of its prefix and
  at their copies in the body. The copy stays exact, but the metric is quiet from
  the last zero until 16 samples after the body end, so that symbol's mark must get
  a bad verdict. Numerology covers all four carriers at 15, 30 and 60 kHz, and
  threshold carriers 0, 1 and 3 at 60 kHz. This catches 94 (a carrier's quiet flag
  stuck at 0) and 102 (a 15 kHz quiet hold cut to 31 samples).
* ``+test=reset_min``: after the last pair of resets each carrier's first whole
  symbol starts 7 samples after the restart, and its first lock must come on the
  prefix two symbols later. This catches 26 (the lock rule's place test stuck at 1).

The two others cannot be caught at the ports. Mutant 27 sets carrier 3's quiet flag
for the first 8 samples after a restart, when no sum is full and the counter is
stopped, so no output changes; a trace of every output in all twelve runs matched the
RTL's. Mutant 101 changes only the lock field of a verdict, to which the interface
gives no meaning; no sign-off run differs at the ports, and the idle_input case
differs in one verdict's lock bit. Each new check failed with its mutant applied by
hand to a copy of the RTL. The numerology run now waits up to 450,000 cycles, since
on some seeds a 15 kHz quiet symbol falls just before a symbol 0 and costs two more
15 kHz symbols. The quiet-symbol check catches only a hold cut short by more than 16
samples (hold bit 8 at 15 kHz, bit 7 at 30 kHz, bit 6 at 60 kHz).

Clock checks of the first build
===============================

The first build from an empty folder (commit 6ee6bd1) passed both levels' sign-off,
but two own checks failed:

::

   core_clk: latest late to earliest early arrival, common path removed, 113.4 ps (u_lane1/u_regs.rdata[5]$_SDFF_PP0_/CLK late, u_lane3/u_delay.g_carrier[2].g_tap[2].upper[6]$_DFF_P_/CLK early, apart after trunk_centre3683)
   core_clk late-to-early spread                   113.4 ps  limit  109.2  FAIL
   over the limit: u_lane0/clkbuf_copy1153/A 47.0 ps, limit 45.0 ps
   clock slew FAIL func SS: 31491 pins, worst 47.0 ps at u_lane0/clkbuf_copy1153/A, limits 45.0 ps (level) and 45.0 ps (partitions), 12 over, 0 unread

Both lie in the partition's tree. Its registers spanned 184.1 to 279.1 ps at SS
(88.7 ps in release 1.3), and the two earliest banks, 64 delay-line tap registers
behind clock gates, came 5 to 8 ps ahead of the next. The root net's three farthest
loads, buffers of the tree, saw 45.8 to 47.0 ps through the wire.

The partition's ECO stage (``flow/eco.tcl``) now runs two clock rounds on the routed
database before its repair, each legalized, routed incrementally and extracted. A
clock net whose loads exceed 44.5 ps at SS gives them to a copy of its driver on the
same input net, at their centre; this split the root net and one leaf net of a
gather bank. A clock gate whose registers' earliest early arrival lies more than 86
ps before the latest late arrival drives them through a BUFx4 beside it, and hold
into them is repaired; this took seven tap banks' gates. The partition's range fell
from 95.0 to 86.3 ps on the router's extraction, with hold at FF back from +1.5 to
+11.9 ps after 142 hold buffers.

The top built on that partition then clocked its own pending-write registers
(u_winbuf.g_pending) 9 ps ahead of every partition register, and the spread was
112.4 ps between them and a partition's latest. The top's registers had led the
partition's latest register by 25 ps. With the partition's early banks raised by
about 8 ps, the lead fell to 17 ps, which gave 102.2 ps of spread, between two
partitions' registers again, and flat hold at FF of +5.4 ps against the 5 ps floor.
These figures come from a build of commit c27e0f6 in a folder that kept the first
build's earlier stages; the release build below repeats them.

Surviving mutants of the top
============================

The top's draw on the repaired RTL caught 26 of 30 and 17 of 20 in control logic.
Two survivors were new. Mutant 0 inverts the 15 kHz case of the probe's margin in
lane 2 (E/4 instead of E/16). The ``+test=numerology`` run already read the status of
the five 15 kHz carriers; it now also checks the symbol-index bit, which must be 1
after a lock on a long prefix and 0 after a lock on a normal prefix until a long
prefix has begun, since a normal prefix decays at the probe positions and must fail
E/16. With the mutant the run fails on carrier 8 (``symbol index known is 1,
expected 0``). The run reads no more registers than before.

Mutant 11 holds lane_quant's out_valid through a carrier clear in lane 2. It can show
at the ports: the sample in the quantizer's output stage in the clear cycle becomes
the first sample of the new stream, and a carrier whose first whole symbol ends
exactly D - 1 samples after its sums fill then locks one symbol early. The clear must
fall in the cycle in which that lane reads the carrier's own slot (about one cycle
in 17), or a realignment in a cycle with a read in flight, and neither cycle is set
by the interface, since the read enable follows the latest lane across the rx-to-core
synchronizer. Over all twelve top runs one realignment let a sample through, and that
run checks no lock. A test left to chance would need about 20 us of relock a try at
roughly one hit in four, so none was added. The repair's own test is the partition's
``realign_flush`` case, which sets that cycle at the partition's ports; it was not
run with this mutant. The older survivors (3, 31, 95, 102, 105) are those of release
1.3.

The top bench does not check that a carrier's first window after a restart comes no
earlier than the lock rule allows, and no top run completes a 15 kHz window, so the
top judges no 15 kHz verdict.

Release build
=============

The release build is a clean checkout of commit 9f2fa7e whose build folder started
empty, with one ``make signoff THREADS=4 SIGNOFF_FLAGS=--record``:

::

   SIGNOFF PASS bfsync_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bfsync: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   core_clk late-to-early spread                   102.2 ps  limit  109.2  pass
   clock slew pass func SS: 31593 pins, worst 44.4 ps at sram_clock4194/Y, limits 45.0 ps (level) and 45.0 ps (partitions), 0 over, 0 unread
   flat timing pass func FF: setup WNS 168.6 ps, hold WNS 5.4 ps (floor 5.0 ps), 4 partitions
   16 passed, 0 open, 0 failed

Its layouts equal, byte for byte, those of commit c27e0f6 built in another folder
(synthesis netlists, DEFs, netlists, GDS, partition views and SPEF), on which the
hand-off, the pictures, the cell classes and the flat check's bad input were run.
The release runs (``signoff run --release``, own output folders) ran on the same
build from commit 2b53498, which adds the recorded figures of this build, and give
``SIGNOFF PASS bfsync_lane: 29 passed`` and ``SIGNOFF PASS bfsync: 30
passed``. A first release run of the top from commit 9f2fa7e compared
the build against release 1.3's recorded figures and failed its record check:

::

   FAIL  record       20 of 21 items passed, 0 s
           fail setup_slack_ns: 0.040497, recorded as 0.060396 (within 0.0188)

.. list-table:: Figures of the three builds
   :header-rows: 1

   * - figure
     - 1.3 (668acda)
     - 1.4 first build (6ee6bd1)
     - 1.4 (9f2fa7e)
   * - partition setup / hold, sign-off
     - +45.9 / +11.8 ps
     - +47.7 / +12.2 ps
     - +41.7 / +12.0 ps
   * - top setup / hold, sign-off
     - +60.4 / +10.6 ps
     - +36.6 / +12.1 ps
     - +40.5 / +12.0 ps
   * - flat setup SS / hold FF, func
     - +62.2 / +11.8 ps
     - +36.6 / +12.2 ps
     - +45.5 / +5.4 ps
   * - partition core_clk registers at SS
     - 175.9 to 264.6 ps
     - 184.1 to 279.1 ps
     - 188.5 to 274.7 ps
   * - late-to-early spread (limit 109.2 ps)
     - 105.0 ps
     - 113.4 ps
     - 102.2 ps
   * - worst clock pin at SS (limit 45 ps)
     - 44.4 ps
     - 47.0 ps
     - 44.4 ps
   * - workload power of the block
     - 113.24 mW
     - 113.81 mW
     - 113.85 mW
   * - placed cells, partition / top
     - 18,763 / 32,316
     - 19,132 / 32,273
     - 19,272 / 32,536
   * - own checks passed
     - 16 of 16
     - 14 of 16
     - 16 of 16

The first build's figures are from its whole sign-off runs and own checks (build of
commit 6ee6bd1, kept until this record was written); its placed cells are the
flow's stage figures.

The bad input of the flat check
-------------------------------

``tests/remove_lane_hold_cells.tcl`` removed 625 cells on the 144 lane inputs of the
release layout and joined each partition pin to its port buffer. Read flat in place
of the routed netlist with the routed SPEF:

::

   flat timing FAIL func FF: setup WNS 168.6 ps, hold WNS -93.8 ps (floor 5.0 ps), 4 partitions

With the cells in place the same check reads +5.4 ps.

Not checked
===========

* The flat check's bad input, the hand-off and the cell classes were run on the
  build of commit c27e0f6, whose layouts equal the release build's, and not again
  on the release build.
* A step of a carrier's timing to one sample earlier with random data at the
  boundary: found by reasoning and a model, not by a bench run (README, Open).
* The replay case of the scheduler's transfer spacing, by reading the RTL only.
* The top's DRC was judged on the sign-off's draw of 198 of its 989 windows; no
  other draw was run on this GDS.
* The partition's directed repair cases run in ``make cases`` and CI, not in the
  sign-off, so their mutants and coverage are not counted.
