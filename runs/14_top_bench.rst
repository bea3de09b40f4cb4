Top bench: run time and the checks it lacked
============================================

The eleven runs of the top bench took 41.4 s in the last sign-off run, against the
40 s that gate-level simulation and the mutant runs assume, and they left four
things of the design review and the specification without a test: the 16-cycle mark
latency, the low time of lane_sync_n, two odd window starts in one lane (O4) and a
sweep of every register address. The workload run is now the hand-off run of the
requirements and prints its figures. The runs keep their names, and no run, check or
cycle of the 50,000-cycle workload was dropped.

Run time
--------

We profiled the workload run with a sampling profiler and with call counts. The
reference model and the bench's own per-cycle work take under 1% of the time. The
rest is the simulator's evaluation of the design in each time step, most of it the
trigger and clock-gate evaluation that every step pays whatever changes in it.
Printing and idle phases are not a factor: the idle waits of the runs are the lock
and window times that their checks need.

Cause. The bench made about 4.5 time steps per core cycle. Beside the two core_clk
edges, each of the four rx clocks, the transmitter's frame clock and ring_clk had
falling edges at times of their own, and the transmitter's rising edge was a fifth
rx-rate step. The design uses rising edges only, so these steps carried no work.

Fix. The falling edge of each slower clock is moved onto the next core_clk edge after
45% of its period, and the transmitter's frame clock is in phase with lane 0's
recovered clock. The rising edges keep their periods and random phases, so the lanes
still run at unrelated phases. The call counts show 3.02 time steps per core cycle
after the change, which is the least that two core edges, four rx phases and the
ring clock allow.

Instruction counts (callgrind) are repeatable where wall time on the shared machine
was not, so the table gives instructions, and wall times follow it.

.. list-table::
   :header-rows: 1

   * - run
     - instructions before (10\ :sup:`9`)
     - after
     - change
   * - workload
     - 9.01
     - 7.05
     - -21.8%
   * - numerology
     - 14.87
     - 11.87
     - -20.1%
   * - core_reset
     - 11.46
     - 8.75
     - -23.6%
   * - rx_reset
     - 13.88
     - 10.62
     - -23.5%
   * - ring_reset, free_edges
     - 10.72
     - 8.21
     - -23.4%
   * - reset_min
     - 10.60
     - 8.10
     - -23.6%
   * - credit_gap
     - 13.02
     - 9.97
     - -23.4%
   * - octets
     - 12.63
     - 9.65
     - -23.6%
   * - realign
     - 21.61
     - 16.54
     - -23.5%
   * - config
     - 13.95
     - 10.66
     - -23.6%
   * - lanes
     - 3.41
     - 2.61
     - -23.5%
   * - all runs
     - 135.17
     - 104.03
     - -23.0%

Wall time on this shared machine moved by up to 30% from one run to the next, even
at a low load, which is why the table uses instructions. Measured with the sign-off
command's own build, each run once:

.. list-table::
   :header-rows: 1

   * - conditions
     - before
     - after
   * - load about 1, before and after run in turn (user time)
     - 30.9 s
     - 24.0 s
   * - load 1 to 3, at different times of day (wall time)
     - 26.9 s
     - 18.9 s
   * - the sign-off command's bench check, under load
     - 41.4 s
     - 25.1 s

The transmitter's phase is no longer drawn, but its draw is kept, so that the later
draws of every run stay as they were. Without it the ring_reset run lost the one
counter correction that its random edges gave, and with it coverage of the
tracker's re-sent mark.

Mark latency
------------

The specification bounds a mark at 16 core cycles from its sample's read out of the
elastic buffer to its descriptor at the scheduler. Neither end is at a port of the
top, and the bench does not reach inside the design, so the check is a pair of
concurrent assertions in ``rtl/bfsync.sv``, which sees the shared eb_rd_en net at the
lane pins, each partition's ``smp_`` and ``sym_`` ports and the scheduler's inputs.
They run in every RTL run of the bench.

* Each data word at a partition's ``smp_`` port follows the read enable at the lane
  pins by exactly 4 cycles: the port flop, the two cycles of the buffer read and the
  port flop of ``smp_``. This places each word index at its read.
* Each mark at the scheduler's ports follows its word at the ``smp_`` port by at
  most 9 cycles, which is 12 cycles after the port flop took the read enable. The
  scheduler's input flop and its three cycles of placement make the 16 of the
  specification.
* Marks sent on lock, after a long prefix is found or after a counter correction
  point at least 28 words back (7 samples), and are not timed. A mark that points
  fewer than 28 words back is timed.

The checks are off while core_rst_n is low at the port, because the flops hold
their random start values until a reset has passed the synchronizer. The design
meets the bound with no cycle to spare, as the specification says: with 8 cycles
allowed from the ``smp_`` port to the scheduler's ports instead of 9, the workload
run fails at its first ordinary mark.

Synthesis ignores assertions. ``make top-synth THREADS=4`` before and after the
change gave the same netlist, byte for byte (sha256 ad3f3feb0fac..., 16,686 cells,
5,599 registers), and the same synthesis log.

Failing input: a scratch copy of ``bfsync_lane.sv`` with one more flop on the
``sym_`` outputs fails the workload run at the first ordinary mark::

   [37060000] %Error: bfsync.sv:437: Assertion failed in bfsync_tb.dut.g_mark_latency[3]:
   lane 3: mark for word 8886 reached the scheduler more than 12 cycles after its read

lane_sync_n low time
--------------------

The bench always judged the low time of lane_sync_n at the port against 96 cycles,
but its transmitter model acts on a request only after 8 frames and a two-flop
synchronizer, and each lane's channel delays the /K/ words by its skew, so the lanes
regained code-group sync late and the low time stayed near 96 cycles whatever
deskew did. In the lanes run the transmitter now answers a request at once. Against a scratch copy
of ``deskew.sv`` that holds the request 40 cycles, the lanes run fails at every
event::

   ERROR at 7912000 ns: lane_sync_n was low for 73 core cycles, under 96
   ERROR at 8689000 ns: lane_sync_n was low for 69 core cycles, under 96

The rx_reset run still passes on that copy, because a lane in rx reset regains
code-group sync only after its own reset and hold-off. The old bench passed 10 of
its 11 runs on that copy. Only the octets run failed, with low times of 89 to 93
cycles, because its channels happen to be short.

Odd window starts (O4)
----------------------

The credit_gap run streams lane 0 alone and reads its backlog in runs after each
credit pause. Slots 1 and 2 now start every window on an odd sample and slots 0 and
3 on an even one, and the run fails unless every aligned window of slots 1 and 2
starts odd. Both holding registers of the lane are then in use while their reads
interleave. Against a scratch copy of ``sched.sv`` in which any slot of a lane writes
all of the lane's holding registers::

   ERROR at 63891000 ns: carrier 1: window at sample 2343 differs from sample 2 on
   (got 88cf1bf1, sent 292d0558)

The old bench failed that copy too, in 9 of 11 runs, by the chance of its random
start phases.

Register sweep
--------------

The numerology run sweeps the registers while its 15 kHz carriers acquire. Each of
127 addresses is written and later read back: all eight top registers, seven
unmapped addresses in and beyond the top's space, every word address of lane 0
(0x00 to 0xFC) with three unaligned ones, and in lanes 1 to 3 the registers, 0xFC,
an unaligned address and one beyond 0xFF. The partitions are copies of one module,
so lane 0 stands for the lane's decode and the others for the top's lane select.
RW registers are written with their own value and the unused bits set, RW1C
registers with unused bits only, and other addresses with a value that would disable
lanes or carriers if it reached a register. A frame for another node follows every
access, and each frame starts as soon as the previous one has come back, when the
node has just left its busy state. At the end a frame sent into the busy node must be
dropped without an answer or effect. The carriers must still deliver their windows.

Failing inputs, each a scratch copy of one file, in the numerology run:

.. list-table::
   :header-rows: 1

   * - fault
     - first failing line
   * - ``regs.sv`` takes lane addresses above 0xFF
     - ``register sweep: 2100 reads 0000b504, expected 00000000 under mask ffffffff``
   * - ``lane_regs.sv`` ignores address bits [1:0] of CARRIER_CFG
     - ``register sweep: 1010 reads 00000003, expected 00000100 under mask ffffffff``
   * - ``ring_node.sv`` takes a frame while busy
     - ``ring: frame into a busy node: first access status 0, ID bf5c0003, 0 frames after it``

The hand-off run
----------------

The workload run is the 50,000-cycle run of the requirements: 60 kHz carriers on all
16 contexts, unrelated lane phases, 16 words of skew between the latest lane and the
earliest, and the frame boundary in a random byte lane of each lane. Each carrier's
first whole symbol starts 8 to 400 samples after the data phase begins, with a
random symbol number from 1 to 25, and the samples at the copy boundaries are drawn
unlike their partners, so the lock peak is never tied. By the specification's
acquisition time a carrier then locks D samples after the first body end, at most
1,103 + 400 samples after its restart, and its first window ends with its verdict
about 2,201 + 400 samples after the restart. The run carries about 2,890 samples per
carrier, of which the link start-up takes about 60, so every carrier can deliver an
aligned window. A first whole symbol fewer than D samples after the restart, or
later than about 630, would leave no whole window in the run.

The run reads the lanes' fill through LANE_STATUS while it goes on, and the event
counts and REALIGN_CAUSE at the start of the data phase and at the end. An overflow is
an event of its lane, so no event after the link came up means no overflow. The run
fails on a misplaced window, an event, a cause bit, a realignment or a carrier
without an aligned window.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - windows delivered per carrier
     - 1 (all 16 carriers)
   * - windows aborted
     - 0
   * - windows misplaced
     - 0
   * - highest fill seen, lanes 0 to 3 (skew 16, 3, 0, 13 words)
     - 4, 17, 20, 7 of 32
   * - events after the link came up, overflow causes
     - 0, 0 in every lane
   * - ``FIGURE lane_rate_pct``
     - 100.0

The fill is sampled about once per microsecond per lane, so the highest fill is the
highest one read, not a bound. Against a scratch copy of the bench with 30 words of
skew the earliest lane overflows, the link restarts over and over and the run
fails::

   ERROR at 48326000 ns: lane 2: 244 events after the link came up, overflow cause 1
   ERROR at 48326000 ns: workload: REALIGN_CAUSE reads 00400

The misplaced count adds no failure of its own, because each misplaced window already
fails the window check.

Sign-off checks
---------------

``signoff run signoff/bfsync.toml --only lock,design,bench,coverage,mutants -j 3``
on the changed bench and RTL:

.. list-table::
   :header-rows: 1

   * - check
     - before (last sign-off run)
     - after
   * - bench
     - 11 runs pass, 41.4 s
     - 11 runs pass, 25.1 s
   * - coverage, lines
     - 97.7%
     - 97.9%
   * - coverage, branches
     - 95.5%
     - 95.9%
   * - mutants, all draw
     - 27 of 30
     - 27 of 30
   * - mutants, control draw
     - 18 of 20
     - 18 of 20

Both bench times were taken by the sign-off command on this shared machine under
load, so they are not a quiet figure. The sweep covers two points that were left
before (the read of EVENT_COUNT and a write to a read-only top register), and
nothing that was covered is lost. ``--only gatesim`` passed all 22 gate-level runs
with the new bench.

The survivors are the same five as before. One
of them, an inverted bit 2 of deskew's request counter, makes the counter count in a
different order and reach 96 four cycles late, by our reading, so the request lasts
100 cycles. The low-time check allows that, because the specification gives a least
low time and no exit cycle.

Not checked
-----------

* The assertions do not run in gate-level simulation or in the mutant runs, which
  take the RTL without assertions, so they catch no mutant.
* The scheduler's share of the latency (input flop and three cycles of placement)
  is read from its RTL, not asserted, because the assertions see only the top's
  nets.
* A mark that points 28 words or more back is not timed, so a fault that delays
  ordinary marks by more than about 120 cycles would pass as such a mark; the
  windows would still be checked by the bench.
* The highest fill is sampled through the ring, about once per microsecond per
  lane.
* The full lane address space is swept in lane 0 only.
