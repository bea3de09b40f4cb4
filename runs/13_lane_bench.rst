A bench of the lane partition's own
===================================

Until now ``bfsync_lane`` was judged through the top bench, with the partition as
``dut.u_lane0``. Its mutants could only fail at the FFT and ring ports, where a lane
fault shows only if it moves a window, and four of the seven survivors in the run
record "Mutants at both levels" change nothing there. We wrote a bench of the
partition's own, ``tb/lane/bfsync_lane_tb.sv``, from the specification and the
interface note, with a lane-level reference in ``model/bfsync_lane_model.sv``. It is
now the bench of ``designs/bfsync_lane.json``. The top keeps ``tb/bfsync_tb.sv``.

The bench
---------

The bench drives the ports as the top does, and checks every output in every cycle.

* A transmitter and PHY model on their own rx_clk, at a random phase to core_clk,
  send /K/, the ILAS and the data phase of one lane, with the frame boundary in any
  byte lane. The carriers' samples come from the lane classes of the reference
  model.
* A link controller on core_clk stands in for ``deskew``. It holds the sync request
  for 96 cycles, releases reads on eb_ready, drives eb_rd_en from eb_level_ok as the
  release flop does, and pulses eb_realign two cycles after a lane event outside
  SYNC. Tests can stop the reads, force them or pause them after a given word.
* Register accesses are driven on the cfg\_ port and answered by a register model.

.. list-table::
   :header-rows: 1

   * - output
     - check
   * - eb\_, smp_valid, sym_valid, cfg_ack
     - 0 from the second cycle of the partition's core reset until it ends
   * - cfg_ack, cfg_rdata
     - an acknowledge exactly 4 cycles after each request and none otherwise, with
       read data as the register model gives it (LANE_STATUS and the counts against
       the port values in the cycles of the access)
   * - smp\_
     - every data-phase word in order, with its index, at a constant 3 cycles after
       its read-enable port flop
   * - eb\_
     - fill at most 32, eb_level_ok equal to fill at least 4 one cycle later, ready
       and sync rising only after /R/ and four /K/, falling only on a clear, each
       event pulse expected by the test and each expected pulse seen
   * - sym\_ marks
     - numerology and offset in force, carrier on, a known mark placed on a prefix
       start with the right length flag, latency against the sample's read
   * - sym\_ verdicts
     - exactly one per locked mark that owes one, no later than 12 cycles after the
       judgement sample's read, ok only for a placed mark, bad ones for every owed
       mark at a carrier clear
   * - symbols
     - after each restart every symbol from the first one the tracker must catch has
       a good mark (known, or with an ok verdict)

The mark latency assertion (the partition's share of the specification's
16-cycle bound) measures each mark that continues its carrier's count against the
read of its own sample, and every other mark (lock, long prefix, re-sent) against
the carrier's last read. The specification's table puts the sym\_ port flops at
cycle 12 from the read-enable port flop, and every mark of every run left exactly
12 cycles after it::

    bench: marks left 12 to 12 cycles after their sample's read-enable port flop (retroactive marks up to 12)

With the bound set to 11 the workload fails at once, so the assertion is seen to fail
on a bad input::

    ERROR at 19824.0 ns: carrier 2: mark of word 4638 left 12 cycles after the carrier's last read, over 11

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - what it does
     - seconds
   * - workload
     - four 60 kHz carriers for 150,000 core cycles, ``FIGURE lane_rate_pct 100.0``
     - 0.84
   * - numerology
     - 15 and 30 kHz set before the link, a change to 30 kHz with the transmitter,
       carrier 2 off and on again at 15 kHz
     - 1.01
   * - config
     - offset changes while a verdict is owed, a same-value write, disable and enable
     - 0.44
   * - core_reset
     - core reset in mid-traffic, requests in its last cycle and the first after it
     - 0.59
   * - rx_reset
     - rx reset in mid-traffic with accesses during it, then at 4 rx_clk cycles in
       eight core-clock phases
     - 0.63
   * - reset_min
     - from a random start, both resets at their minimum, the core reset begun in
       each core cycle of an rx word's crossing, rx resets in four phases
     - 0.37
   * - realign
     - overflow, underflow, /F/ in octets 0 to 2, /A/ off the count, /R/ in the data
       phase, a flagged bad octet, /K/ in each octet, /K/ with /Q/ later in the frame,
       octet slip, rx clock pause, a pulse from another lane, rx reset
     - 0.79
   * - registers
     - every address read and written, unmapped ones included, back-to-back reads
     - 0.31
   * - holdoff
     - 32 realignments, each with one word of four /K/ placed around the end of the
       hold-off
     - 0.05
   * - long_prefix
     - long prefix identified before the index is known, prefixes stretched by 36 and
       40 samples, the next symbol 0 half a subframe later
     - 2.90
   * - threshold
     - carrier 2 cleared while reads pause after one of its words, signal 1,024 times
       weaker from just before
     - 0.39
   * - correction
     - symbol edges moved by 1 or 2 samples before and after the count is trusted
     - 1.37
   * - total
     -
     - 9.69

The times are one sequential pass of the built bench with a load average of about
3.5 on 15 cores, so they are not from a quiet machine. The sign-off's own figure
(``rtl_simulation_s``) for the same runs was 8.6 to 13.0 s over our sign-off runs, at
load averages of 3 to 7. Every run also passed with six
other seeds, and from all-ones and random starts. The workload, config, registers and
holdoff runs pass in the four-state simulator through ``tools/sim.sh``, with the
plusarg in the file list.

We also built the bench on the flattened synthesized netlist of the last landed
build (our own Verilator build, not the sign-off's gate-level check). All twelve runs
passed from all ones and from a random start, in 38 s for the twelve, of which the
long_prefix run takes 9 to 14 s.

Results
-------

``signoff run signoff/bfsync_lane.toml --only lock,design,bench,coverage,mutants -j 4``,
default seed::

    PASS  bench        16 of 16 items passed, 72 s
    PASS  coverage     3 of 3 items passed, 74 s
    all pass 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent, 1 set aside)
    control pass 95 % (at least 70), 19 of 20 caught (0 others proved equivalent, 2 set aside)
    pending/all fail nothing fails under the pending row bfsync_lane:mutants:all: remove the row

The last line asks for the pending row of the lane's mutant score to go, which closes
the mutants check.


.. list-table::
   :header-rows: 1

   * - figure
     - top bench (before)
     - lane bench (after)
   * - mutants, all
     - 23 of 30 (76.7%)
     - 28 of 30 (93.3%)
   * - mutants, control
     - 17 of 20 (85%)
     - 19 of 20 (95%)
   * - line coverage
     - 96.6% (913 of 945)
     - 98.4% (930 of 945)
   * - branch coverage
     - 94.2% (327 of 347)
     - 96.8% (336 of 347)
   * - runs
     - 11, the whole block
     - 12, the partition alone

The seven survivors of the lane draw and the tests that now catch five of them:

.. list-table::
   :header-rows: 1

   * - survivor
     - run
     - how it fails
   * - smp_valid's reset
     - every run
     - smp_valid high during core reset
   * - the hold-off synchronizer's depth
     - holdoff
     - a word of four /K/ sampled on the first rx_clk edge after the hold ends gives
       sync
   * - carrier 2's mean update
     - threshold
     - the stale update restores the mean after the clear, and the first symbol after
       it does not lock
   * - the magnitude compare
     - numerology
     - carrier 0 at 15 kHz has Re P just above 4,096 at its peak, and the mutant locks
       off the body end
   * - the long-prefix test
     - long_prefix
     - a prefix 36 samples long passes as the long one, and CARRIER_STATUS shows
       symbol 1 while the carrier sends symbol 17
   * - the re-sent mark's start index
     - none
     - see below
   * - the prefix-length item
     - none
     - see below

The hold-off check needs figures that the documents do not give. We measured them
on the RTL: after the cycle in which the partition samples eb_realign, the rx side
takes words again from the second or third rx_clk edge after core cycle 28,
depending on the rx phase. The run therefore requires a word sampled on the first
edge to be refused and one on the third to be taken. The design meets this from ten
seeds, and a copy with a one-stage synchronizer takes the word on the first edge in
12 to 15 of the 16 trials on each of five seeds.

Survivors
---------

* The re-sent mark's start index (bit 6 of ``~{1'b0, read_position, 2'b11}`` at
  1). The bit is the complement of position bit 4, so the mutant differs only for a
  re-sent mark sent at position 16 or later. A correction sets the position to
  9 - error with error from -4 to 3, and the mark goes one or two samples later, so
  it is never later than position 15. The correction run sends re-sent marks from
  both directions and checks their placement. We believe the mutant equivalent, but
  the command did not prove it.
* The 30 kHz prefix length of carrier 3 in the correlator (code bit 0 at 1 in the
  NUM_30K item). For code 0 the NUM_15K item matches first, and codes 2 and 3 do
  not match, so no code changes its length. We believe it equivalent. The numerology
  run has no carrier 3 at 15 kHz, and the top bench ran one there without a failure.
* Control: the lock field of a verdict (``current.run && r_wrap`` at 1 as the
  condition that sets event_lock). It changes sym_lock only in verdict events, where
  the interface gives the field no meaning, so no bench may judge it.

Miss found
----------

``+test=core_reset +free_edges`` fails on the current RTL (it is not in the
sign-off list, which must pass):

::

    ERROR at 38284.6 ns: carrier 2: no verdict for the mark at word 4786 (judgement word 9206)

The carrier locked on a peak tied over two samples. The mark sent on lock carries
sym_lock 1 and sym_known 0, and never gets a verdict, against the interface's rule
that such a mark gets exactly one. Reading ``lane_track`` for the cause: the counter
resumes at position 7 plus the plateau's extra samples, so after a tie it resumes at
position 8 or later, skips the decision at position 8 of that symbol, and the next
symbol's mark overwrites the owed index. At the top the window of that mark waits
for its verdict until it ends as an overrun. The fix is an RTL change after freeze,
with this run as its reason, or a listed miss.

Weaknesses
----------

* The hold-off figures and the smp\_ latency of 3 cycles are measured, not taken
  from the documents. eb_fill is bounded and tied to eb_level_ok, but not compared
  with an exact fill.
* Event pulses are checked for cause and count, not for latency. LANE_STATUS,
  EVENT_COUNT and the mark count of CARRIER_STATUS are accepted if they match the
  ports in any cycle of the access. The lock bit is checked only against a locked
  mark sent since the last clear, and the symbol number only while the index is
  known.
* cfg_rdata is not judged on writes, and no output is judged in a cycle where the
  interface gives it no meaning (smp_data without smp_valid, the fields of a verdict).
* The first word after an rx reset is shown only by the link coming up from a
  stream of /K/ that starts in that cycle. The hold-off run places single words only
  after a realignment.
* Free symbol edges are not in the sign-off list because of the miss above, so
  lock on a tied peak is exercised only by the correction run.
