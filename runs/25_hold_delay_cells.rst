==========================================================
Release 1.3: hold delay cells and the late-to-early spread
==========================================================

The first build of release 1.3 (commit 0b99ee6, run record "Release 1.3: where the
power goes, and SRAM clocks") met the block's power goal but missed one figure of
release 1.2 that it was to keep: core_clk's late-to-early spread was 134.9 ps
against at most 109.2 ps. Its block held 107,999 placed cells, one under the
108,000 of the requirements' estimate, so the cause of the spread could not be
removed by more hold buffers. This record reads where the spread came from, tries
three designs, and follows the one kept to the release build.

The reading
===========

Arrivals at SS, from the own clock check's timing session (both netlists, the
hand-off SPEF) on the first build, with every register's early and late arrival
dumped by a scratch script:

* The earliest early arrivals are the partitions' delay-line registers (358.5 ps),
  with their tracker, correlator and register file within 2.2 ps; the top's
  earliest are the pending words (361.2 ps) and the scheduler (368.6 ps).
* The latest late arrivals are the window buffer's gather banks, up to 505.3 ps
  (lane 0, position 1). Without them the latest are the scheduler (477.9 ps), the
  partitions' elastic buffers (475.0 ps) and the pending words (474.1 ps).
* That bank's gate has its clock pin at 289.8 / 337.3 ps (early / late) and its
  registers at 432.9 / 505.3 ps: behind the gate, two BUFx2 delay cells, the
  gate's buffer and the leaves take 143 ps early and 168 ps late. The 24 gates of
  gather banks (two of them gate copies) had two or three delay cells each, 52 in
  all, and made their banks up to 27 ps later at SS than the latest register
  without them.

The delay cells were there for hold: each pending word loads its lane's gather
words whole in one cycle, from a branch of its own, and without them the pending
banks needed about 2,400 hold buffers; with them about 830 (run record "Release
1.3: where the power goes, and SRAM clocks", section Top). The top's 3,550 hold
buffers of the first build ended, by their last load: 1,142 at the partitions'
rx inputs, 833 at the pending words' data, 525 in the scheduler, 123 and 47 at the
window buffer's input stage (scan inputs), 100 at the gather words' data, the rest
spread. They were 2,836 BUFx2, 694 BUFx4 and 20 larger buffers: at FF, with a 10 ps
input edge, a BUFx2 gives 14 to 21 ps into 1.4 to 5.8 fF and a BUFx4 19 to 27 ps
into 2.9 to 11.5 fF.

The kit's delay cells, HB1xp67 to HB4xp67, are barred with the other
fractional-drive cells for pin access. At FF, with a 10 ps input edge into 0.4 to
1.4 fF, HB4xp67 gives 35 to 42 ps for the area of a BUFx4, HB3xp67 27 to 33 ps, and
HB1xp67 13 to 18 ps for less area than a BUFx2 (the kit's RVT Liberty); into
1.44 fF a BUFx2 gives 14 ps. A hold repair that may take them needs fewer cells for
each picosecond.

Three designs
=============

Each was built from synthesis at both levels in a folder of its own, on the scripts
of the first build with only the change named. Hold repair may take the delay cells
where a level's setting allows it (``repair_hold`` in ``flow/platform.tcl``), and
they are barred again after it. Figures are the flow's own at SS and FF (func) and,
for the clock figures, the own clock check.

.. list-table:: The designs, against the first build of release 1.3
   :header-rows: 1

   * - figure
     - first build
     - A: delay cells at the top, gather delays kept
     - B: delay cells at the top, no gather delays
     - C: delay cells at both levels, gather delays kept
   * - partition placed cells (hold buffers)
     - 18,763 (485)
     - 18,763 (485)
     - 18,763 (485)
     - 18,505 (320)
   * - top placed cells (hold buffers)
     - 32,947 (3,550)
     - 32,143 (2,728)
     - 32,316 (3,002)
     - 32,579 (3,278)
   * - block placed cells
     - 107,999
     - 107,195
     - 107,368
     - 106,599
   * - top setup SS / hold FF
     - +40.8 / +6.2 ps
     - +65.4 / +5.6 ps
     - +61.7 / +6.3 ps
     - +36.2 / +8.0 ps
   * - core_clk insertion / block skew
     - 505.3 / 79.6 ps
     - 509.1 / 78.6 ps
     - 480.7 / 51.2 ps
     - 532.2 / 102.3 ps
   * - late-to-early spread, shared path removed
     - 134.9 ps
     - 133.9 ps
     - 105.0 ps
     - 159.3 ps
   * - block workload power (sign-off, TT)
     - 113.325 mW
     - 113.233 mW
     - 113.241 mW
     - 113.249 mW
   * - partition: clock network / registers / combinational
     - 1.288 / 2.111 / 0.413 mW
     - as first build
     - as first build
     - 1.288 / 2.112 / 0.406 mW
   * - partition: lane_delay / whole
     - 11.428 / 14.635 mW
     - as first build
     - as first build
     - 11.427 / 14.628 mW
   * - top: clock network / registers / combinational
     - 1.994 / 2.007 / 0.699 mW
     - 2.023 / 2.004 / 0.581 mW
     - 2.033 / 2.007 / 0.577 mW
     - 2.059 / 2.005 / 0.589 mW
   * - top: window buffer / scheduler / clock distribution
     - 50.894 / 1.635 / 1.951 mW
     - 50.872 / 1.605 / 1.980 mW
     - 50.872 / 1.604 / 1.990 mW
     - 50.878 / 1.607 / 2.016 mW

* A: the delay cells took 822 hold cells off the top (804 placed cells), 628 of
  them on the rx inputs (514 against 1,142), but the gather banks stayed the latest
  registers and the spread stayed.
* B: without the gather delays the pending words' data took 1,260 hold cells
  instead of 833, but the rx inputs took 529 instead of 1,142 and the block still
  came out 631 cells under the first build. The latest register is now a
  partition's elastic buffer (u_lane0/u_eb.rd_data[1]), against a delay-line
  register of u_lane3. The top's setup rose by 21 ps.
  This is the release's design.
* C: in the partition the delay cells took 165 hold buffers off, but its setup at
  SS fell from +50.5 to +35.3 ps, one clock pin reached 45.3 ps, and the top built
  on its views came out with 102.3 ps of block skew, over the 90 ps to keep. The
  partition therefore keeps buffers alone, and its layout is release 1.3's first
  build's, byte for byte.

The power rows are the sign-off's power check on each build (``--only power`` with
its own output folder; for C after a whole run of its partition, which ended
``SIGNOFF PASS bfsync_lane: 29 passed``, since the top counts a partition with its
own run's power), broken down by ``flow/power_breakdown.py``, which matched every
group. The three designs differ by less than 0.02 mW: the hold cells draw a few
hundredths of a milliwatt, none of the designs moves the SRAMs, and C's partition
draws 0.007 mW less than the others. The deskew, ring node and register file stay
at 0.111, 0.009 to 0.010 and 0.076 mW in all four. B's figures are the release build's, below.

On B, before any sign-off run, ``make own-checks`` passed 16 of 16: flat timing at
SS setup +62.2 ps, at FF hold +11.8 ps in both modes, every clock pin within 45 ps,
ring_clk's skew within 10 ps. The router reported no DRC. The hold cells of B's top
were 2,079 HB1xp67, 361 HB4xp67, 319 HB3xp67, 232 HB2xp67 and 11 buffers. Hold
repair also resized some setup, slew and port buffers to delay cells; the cell
classes count those as repair cells, as before.

Release build
=============

One ``make signoff THREADS=4 SIGNOFF_FLAGS=--record`` ran in a clean checkout of
commit 668acda with an empty build folder (5,162 s). The build of design B above,
from the same scripts in another folder, gave the same synthesis netlists, DEFs,
netlists, databases, GDS and SPEF of both levels and the same partition views. The
partition is the first build's, byte for byte.

* The partition: ``SIGNOFF PASS bfsync_lane: 28 passed``; its ``--release`` run
  ``SIGNOFF PASS bfsync_lane: 29 passed``.
* The top: ``SIGNOFF PASS bfsync: 29 passed``, setup at SS in func +60.4 ps (on the
  fft_credit input), hold at FF +10.6 ps, the deck's DRC 0 (198 of 989 windows), IR
  drop 0.99%; its ``--release`` run: ``SIGNOFF PASS bfsync: 30 passed``.
* ``make own-checks`` inside ``make signoff``: 16 passed, 0 open, 0 failed; flat
  timing at SS setup +62.2 ps and at FF hold +11.8 ps in both modes; core_clk
  insertion 480.7 ps, block skew 51.2 ps, late-to-early spread 105.0 ps; ring_clk
  4.5 ps of skew; every clock pin within 45 ps (44.4 ps at worst, at SS).
* ``make handoff``: all twelve reading sessions pass. The top's views read 62.0 ps
  of setup at SS and 10.5 ps of hold at FF in func, against the sign-off's 60.4 and
  10.6 ps: the worst setup path starts at fft_credit, whose budget counts from a
  reference register, and the delivered SDC names another one at SS
  (u_winbuf.g_pending[0].data_q[11]) than the sign-off does over all corners
  (u_sched.g_carrier[6].queued_last_q[8]). The partition's read 45.8 and 11.8 ps
  against 45.9 and 11.8 ps.

.. list-table:: The top's power by group, mW (sign-off, TT, workload)
   :header-rows: 1

   * - group
     - release 1.2
     - first build of 1.3
     - release 1.3
   * - SRAMs, Liberty model
     - 23.935
     - 2.087
     - 2.087
   * - SRAMs, fixed
     - 48.000
     - 48.000
     - 48.000
   * - partitions
     - 115.501
     - 58.538
     - 58.538
   * - clock network
     - 2.136
     - 1.994
     - 2.033
   * - registers
     - 2.009
     - 2.007
     - 2.007
   * - combinational logic
     - 0.653
     - 0.699
     - 0.577
   * - total
     - 192.233
     - 113.325
     - 113.241

By unit (``flow/power_breakdown.py``, every group matched within 0.0001 mW): the
window buffer 50.872 mW (50.894 in the first build), the scheduler 1.604 (1.635),
the clock distribution 1.990 (1.951), deskew 0.111, the ring node 0.009, the
register file 0.076, and the top's cells that feed each partition 0.008 to 0.010 mW
(0.025 to 0.027). The hold cells draw 0.052 mW (0.168 mW for the first build's
3,550 buffers): 1,802 in the window buffer, 564 in the scheduler, 537 feeding the
partitions, 99 elsewhere. The clock network rose by 0.039 mW, with 48 fewer clock
cells; the partitions are unchanged at 14.635 mW each.

.. list-table:: Placed cells by class at the top
   :header-rows: 1

   * - class
     - first build of 1.3
     - release 1.3
   * - logic
     - 10,820
     - 10,810
   * - flops
     - 5,599
     - 5,599
   * - clock tree
     - 985
     - 937
   * - hold cells
     - 3,550
     - 3,002
   * - repair buffers
     - 1,921
     - 1,896
   * - taps and ties
     - 10,072
     - 10,072
   * - all placed
     - 32,947
     - 32,316
   * - the block, with four partitions of 18,763
     - 107,999
     - 107,368

The surviving control mutant
============================

The partition's control mutants are 18 of 20 caught against 19 in release 1.2. The
survivor, number 90 of the sign-off's draw, holds grant_any at 1 in the logic of
delay-line SRAM 1's registered enable (``ram_ce``), so that the SRAM is enabled,
and through its clock gate clocked, in every cycle after reset. In release 1.2 the
sign-off set the same mutant aside (its mutants table gives it as "set aside",
under its rules for RAMs); in release 1.3 its equivalence proof fails in the first
frame, it is not set aside, and it stays a survivor. The only change on that mutant's
logic between the two releases is the clock gate, which the enable now also drives.
(A later reading of the logs found why it is not set aside: the set-aside analysis
of this mutant ends at its 11-second CPU limit without an answer; run record
"Release 1.3: the set-aside of the control mutant, stale SRAM reads and DRC".)

``make sram-trace`` (``tests/sram_idle_trace.sh``) stands in for the set-aside. It
builds the partition's bench twice, on the RTL and on a copy of ``lane_delay.sv``
whose line ``ram_ce <= grant_any;`` reads ``ram_ce <= (m == 1) ? 1'b1 :
grant_any;``, binds a monitor that prints every output of the partition at each
core clock edge, runs the twelve runs of the bench on both and compares the
traces. A first version used the bench's SRAM model, whose random read data draw
from the same ``$urandom`` as the stimulus: SRAM 1 drew 511 times instead of 512
with the change, which moved the stimulus, and the workload run's traces differed
from cycle 881 on for that reason alone. The check's own model draws from a
generator of its own. Then:

* with the survivor's change, all twelve runs have the same outputs in every
  cycle (7,865 to 587,024 traced cycles a run), and each run of the RTL passes
* with SRAM 1's writes dropped instead (``lost_write``), eleven runs differ, the
  first at traced cycles 20,118 to 39,934, and the check fails, as it should

This is a simulation of the bench's runs, not a proof that no input shows the
mutant. The reads that it adds return the word at the address of the last access,
and the partition takes read data only in the cycle after a read that it asked for,
which is why no output changes.

Not checked
===========

* The delay cells were barred for pin access. The router reported no DRC on their
  pins, and the sign-off's deck judged the release GDS in 198 of its 989 windows
  with none; a second draw on the same GDS (``signoff run --only drc --seed 2``, own
  output folder) judged the 198 windows of another draw, which may share some with
  the first, with none
  (``SIGNOFF PARTIAL``, drc 3 of 3 passed, 0 violations). The rest of the die was
  not judged by the deck, and no other layout with the delay cells was taken to it.
* The top's clock distribution still moves with the partition's views (design C);
  the partition is unchanged from the first build, so its views are too.

Correction
==========

The hold cells at the partitions' rx inputs were first given here as 1,131 for the
first build, 609 for design A and 624 for design B. Those counts followed each
chain to its first load and took every chain that ended at a bus pin or a top-level
output as an rx input. ``flow/hold_destinations.py``, which follows every load of a
chain of buffers and delay cells to its destinations, gives 1,142 (1,018 on
rx_data, 124 on rx_ctrl), 514 and 529 on the final netlists of those builds, and
563 for design C; the first build also had 87 hold cells in front of the FFT
outputs, and the release none. The figures above are corrected. By the same script
1,299 hold cells of design B and 893 of the first build end at the pending words'
registers, where the first-load count above gives 1,260 and 833 at their data.
