================================================================
Release 1.5: early timing steps and the tied lock's verdict
================================================================

Release 1.5 mends two faults of the tracker in release 1.4, both found against the
rule that a window which ends without an abort must be aligned and the verdict rules
of the specification. Each has a directed case of the partition's testbench that
fails on the RTL of release 1.4 (commit 91b7aef) and passes on the repaired RTL, and
two of the sign-off's bench runs now meet both cases. Both levels were laid out once
more. The new netlists moved the partition's free clock leaves, a window-buffer SRAM
gate and the top's hold margin, and the own checks showed that their timer had
left out the top's wire into every partition pin. Each was mended in the flow or the
checks before the release build.

Faults and repairs
==================

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - fault
     - cause
     - repair
   * - after a timing step to one or two samples earlier (a prefix of 71 or 70
       samples), the transition symbol's window completed one or two samples late
     - the verdict took a sole maximum at the predicted body end as proof of
       alignment, but after such a step the old prediction holds as many copy
       terms as the real body end and stays the sole maximum in about 40% of
       steps with random data
     - ``lane_corr`` passes the deficit abs(r(n) - r(n - N))^2 of its newest term
       with the sums, and an ok verdict also needs 8 times that deficit at the
       predicted body end to be at most the window's deficit -V. For a clean
       signal that is an exact copy
   * - after a lock on a tied maximum, the mark of symbol 1 that a probe
       identification sends always got a bad verdict
     - the lock set the tied flag, which only a judgement cleared, and the
       probe identification skips the judgement of that symbol
     - the probe identification clears the flag

Tests
=====

``timing_step_early`` (``make cases``) steps four clean 60 kHz carriers at offset 61,
each with a trusted count, by one sample (carriers 0 and 2) or two (1 and 3). Its
data make the old prediction the sole maximum of its search with an own term of 4
(Q at 1 against 3), which the bench's model of the quantizer and the metric checks
before the step is judged. On the RTL of release 1.4:

::

   bench: carrier 0: step of -1 at sample 4441, predicted body end 5536 has metric -24, its own term 4, best other -72
   ERROR at 198301.6 ns: carrier 0: ok verdict for the mark at sample 4441, whose prefix moved by -1
   ERROR at 198301.6 ns: carrier 1: ok verdict for the mark at sample 4456, whose prefix moved by -2

and the same for carriers 2 and 3. On the repaired RTL every such mark gets a bad
verdict, and the carriers are tracked again within six symbols.

``tied_lock_probe`` restarts four 60 kHz carriers 60 samples before symbol 0, whose
long prefix has one sample unlike its body original (carriers 0 and 1) or 30% noise
(carriers 2 and 3, Gaussian samples, with the first noise seed that gives the
sequence). Each locks on the tie at 1,155 and 1,156, the probe marks symbol 0, and
the mark of symbol 1 at 1,188 must get an ok verdict. On release 1.4:

::

   bench: carrier 0: lock on the prefix at sample 1156, bad verdict at sample 1190, mark of symbol 1 at sample 1188
   ERROR at 56724.4 ns: carrier 0: bad verdict for the mark of symbol 1 at sample 1188 after a lock on a tie and the probe

The sign-off run ``correction`` gives its steps of -2 and -1 the same data and checks
the transition mark's bad verdict, and carrier 0 of ``long_prefix`` follows the tied
lock's sequence. Both fail on release 1.4's RTL (2 errors each) and pass now, and a
copy flag stuck at 1 or a flag clear left out fails them. The sign-off's draw caught
27 of 30 mutants and 18 of 20 in control logic, with the survivors of release 1.4
(9, 24, 27, 90, 101). Mutant 90's set-aside was tried again and again ended without an
answer.

The model
=========

``tests/step_model.py --trials 20000 --seed 1`` draws symbols of uniform random
samples, quantizes them as ``lane_quant`` does, forms the sums and the metric as the
partition does and applies both verdict rules at one judgement. A run in a scratch
bench matched the quantizer and the metric of the RTL on 10,000 samples each.

.. list-table::
   :header-rows: 1

   * - case
     - ok, sole maximum alone
     - ok, with the own-term test
   * - aligned, uniform samples
     - 86.5% (13.0% lost to ties)
     - 86.1% (0.34% more lost to the test)
   * - prefix of 71 samples, uniform
     - 40.7%
     - 5.8% (1,101 of the 1,152 with the sample at p equal to its partner)
   * - prefix of 70 samples, uniform
     - 30.7%
     - 7.3%
   * - aligned, Gaussian with 30% noise on every prefix
     - 68.7%
     - 68.7%
   * - prefix of 71 samples, Gaussian, 30% noise
     - 34.8%
     - 30.0%

The test cannot reject a step where the sample at the old prediction equals its
partner by chance, and noise on the copies raises the window's deficit, so that a
single noisy term passes. Both stay open.

Clock changes of the new layout
===============================

The first layout of the repaired netlists (commit f65fa20, with the flow of release
1.4, in a build folder of the working tree) failed the own clock check:

::

   core_clk: latest late to earliest early arrival, common path removed, 118.6 ps (u_winbuf.g_input[3].data_q[30]$_SDFF_PP0_/CLK late, u_lane2/u_quant.step_ceil[18]$_DFFE_PP_/CLK early, apart after trunk_south3626)
   core_clk late-to-early spread                   118.6 ps  limit  109.2  FAIL

The partition's free leaves came 167 to 187 ps after its pin, where release 1.4 had
them at about 188 ps, and its gated banks at 275 ps. The ECO's early-bank round now
also gives a free leaf buffer that early a BUFx4 ahead of its input and repeats up to
three times. One round took 28 leaves and 11 gates, and the partition's registers
then span 190.0 to 275.1 ps.

With the new partition views the top's tree step stopped:

::

   Error: top_cts.tcl, 509 u_winbuf.g_macro\[2\].u_sram_gate.u_icg sees 47.6 ps at its clock pin, on spine_driver_lane1_channel_12_3856 from spine_driver_lane1_channel_12_3855 (BUFx16f_ASAP7_75t_R, 4 pins)

Such a gate now takes a feed half way, and its lead is restored by taking out delay
cells or by moving the gate up the tree (macro 2: 30.7 ps of lead at FF). The gates
of macros 0, 1, 6 and 7 hang on chain delay cells through feeds. Their BUFx2 drove
two feeds and the next chain cell, and the routed feeds saw 63.4 ps at SS (49.7 ps
with the feeds a quarter of the way, and a feed beside the cell left 43.3 ps at a far
gate as a BUFx12 and 40.5 ps as a BUFx16f). A delay cell that drives a feed is now a
BUFx4, with the feeds half way again: every clock pin of the block within 45 ps
(44.1 ps worst at SS), and 103.6 ps of spread.

The own checks' timer
=====================

On that layout the flat check failed at FF:

::

   flat timing FAIL func FF: setup WNS 177.5 ps, hold WNS -15.6 ps (floor 5.0 ps), 4 partitions

on scan_in[0] into lane 0. The top's route from its port buffer to the partition pin
is 5.4 kOhm and 13.5 fF, but OpenSTA gave it no delay and the lane's first buffer the
driver's 17 ps edge. Its reading of a partition's SPEF under the instance does not
join the top's network at the pin. laypnr does (36.4 ps of wire, a 123 ps edge, and
+43 ps of hold on that path), so every own timing check now runs under it
(``tools/tools.mk``). With the wires joined the flat check read +2.4 ps of hold at FF
inside the scheduler, under its 5 ps floor, and flat setup at SS fell from +58.7 to
+18.1 ps. The sign-off's parasitics read those hold paths about 4 ps below the flow's
extraction (2.3 against 6.4 ps), so the top's ECO now repairs hold under 10 ps
(``eco_hold_floor``). It took 683 cells and gives +11.3 ps flat at FF, with +4.5 ps of
flat setup at SS.

The bad input of the flat check, ``tests/remove_lane_hold_cells.tcl``, removed 623
cells on the 144 lane inputs of this layout (commit 3ec14a9):

::

   flat timing FAIL func FF: setup WNS 158.8 ps, hold WNS -86.8 ps (floor 5.0 ps), 4 partitions

Release build
=============

A clean checkout of commit 3ec14a9 whose build folder started empty, with one ``make
signoff THREADS=4 SIGNOFF_FLAGS=--record``:

::

   SIGNOFF PASS bfsync_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bfsync: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   16 passed, 0 open, 0 failed

The release runs on the same build (commit 85d9e06 adds the recorded figures) give
``SIGNOFF PASS bfsync_lane: 29 passed`` and ``SIGNOFF PASS bfsync: 30 passed``. The
partition's release run started from the recorded figures of this build before they
were committed, with the same content. The hand-off (12 of 12 reading sessions
pass), the pictures, the cell classes and the flat check's bad input ran on a build
of the same scripts in the working folder whose GDS, DEF, netlists, synthesis
netlists, partition views and SPEF equal the release build's byte for byte.

Not checked
===========

* A step to an earlier sample where the sample at the old prediction equals its
  partner, and steps with noisy copies: the model's figures above, no bench run.
* The probe takes position 28 of the next symbol as well as 29 to 33, one sample
  more than the specification's Probe item states; seen in simulation of the
  partition's bench, not repaired in this release.
* A noisy variant of ``timing_step_early`` (30% noise on the stepped prefix) was run
  in a scratch copy of the bench: all four marks got ok verdicts one or two samples
  late. It is not a case of the project, since ``make cases`` runs in CI; the README
  lists the miss.
* The top's DRC was judged on the sign-off's draw of its windows; windows that no
  draw judged were not checked on this GDS.
