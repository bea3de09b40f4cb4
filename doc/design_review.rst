==============================
Beardfish-SYNC design review
==============================

The plan was reviewed before design work by readers who had only the
requirements and the plan, each working concrete cases through it for one
kind of failure. A second reading covered the tracker, the link restart and
the FFT port in more depth. Every finding below held for the plan, and the
specification was changed as the fix column says. Tests are runs of the top
testbench, named by their plusargs, unless the partition bench is named. Layout checks are recorded in the run
table once run.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - O1
     - The first /R/ lands in byte lane 2. Taking each PHY word as a frame
       splits each sample over two words and puts /A/ in the wrong octet,
       so 3 start-ups of 4 fail.
     - serious
     - ``lane_rx`` takes the byte lane of the first /R/ and shifts each
       later word by it, before character replacement and the buffer write.
     - ``+test=octets`` (frame boundary moved through all byte lanes of
       all lanes, with resync), ``+test=workload``
   * - O2
     - After a credit pause the scheduler reads one lane's backlog in runs. A
       gathered word waiting behind a read of its macro is overwritten by the
       next lane word, and a window gets a wrong sample.
     - serious
     - a 256-bit pending-write register per lane beside the gather register,
       and a write forced in its 18th cycle of waiting, announced to the
       scheduler one cycle ahead
     - ``+test=credit_gap`` (pauses of about 100 cycles, then back-to-back
       reads of one lane while its words complete)
   * - O3
     - A counter started 500 samples late at 60 kHz opens a window across
       two symbols, and its first correction opens the next window inside
       the open one.
     - serious
     - marks carry lock, windows open only on locked marks, and a window that
       would overlap the open one is skipped. Acquisition time stated in the
       Beardfish-SYNC specification, section Acquisition time.
     - ``+test=workload`` (random start phases with the first whole symbol
       8 to 400 samples into the data phase, one aligned window per
       carrier, checker for overlapping windows of one carrier)
   * - O4
     - Two slots of one lane with odd window starts share one holding
       register and overwrite each other's held sample.
     - minor
     - a 32-bit holding register per carrier, loaded by the first read of
       each odd window before it is used
     - ``+test=credit_gap`` (slots 1 and 2 of lane 0 start every window on
       an odd sample, slots 0 and 3 on an even one, while credit pauses make
       their reads interleave)
   * - E1
     - rx_rst_n2 alone stops reads in all lanes. No transmitter sends a new
       ILAS, the earliest lane overflows and all 16 carriers stop for good.
       A core reset alone fails the same way.
     - serious
     - the lane_sync_n output, low from reset until all enabled lanes have
       fresh code-group sync, and again after each realignment event
     - ``+test=rx_reset``, ``+test=core_reset`` (transmitter model that
       obeys lane_sync_n, aligned windows after each reset), ``+test=lanes``
       (transmitter that answers at once, lane_sync_n low for at least 96
       cycles at the port after each event)
   * - E2
     - A one-octet comma slip in lane 1, or rx_clk1 stopping for 20 cycles,
       leaves the lanes misaligned for good while windows go out as good.
     - serious
     - overflow, underflow, /A/ off the multiframe count and loss of
       code-group sync in an enabled lane are realignment events
     - ``+test=realign`` (octet slip, rx clock pause, each followed by
       resync and aligned windows)
   * - E3
     - After a core reset alone the credit count restarts while the engine
       still holds pairs, or none, and a window cut by the reset looks
       complete.
     - serious
     - fft_abort, and core_rst_n also resets this block's port in the FFT
       engine, so both ends restart with 32 credits
     - ``+test=core_reset`` (reset in mid-window, engine model reset with
       core_rst_n, credits and windows resume)
   * - E4
     - A credit gap longer than the buffer lets new samples overwrite the
       unread part of a window, which is then sent as good.
     - serious
     - overrun detection per carrier ends the window with an abort and sets
       a sticky bit. The longest tolerated gap is stated in the
       Beardfish-SYNC specification, section Credit gap.
     - ``+test=credit_gap`` (gaps of 17,400 and 17,800 core cycles)
   * - E5
     - Changing a carrier from 15 to 60 kHz leaves 216 products in the sums
       that are never subtracted, and an open window measured against the
       new N never ends.
     - serious
     - such a write clears the carrier's timing state, each descriptor
       carries its own N, L and offset, and a window still waiting for a
       verdict gets a bad verdict from the clear
     - ``+test=config`` (numerology and offset writes with windows
       open)
   * - E6
     - A pointer cleared in the same edge as its hold-off flag rises can be
       sampled half changed and gives a false overflow.
     - minor
     - the flag rises more than two cycles of the other clock before the
       pointer clears, and no overflow or underflow counts while either flag
       is set
     - ``+test=rx_reset`` (rx reset asserted in each phase of core_clk, no
       false overflow), ``+test=reset_min``
   * - B1
     - At 1.3 W/mm\ :sup:`2` average and 1.9 W/mm\ :sup:`2` over a
       partition, one source point per bump gives 2.1 to 3.3% in the top,
       over its share.
     - serious
     - each bump modelled by its pad footprint as several source points, and
       the limit split as 0.5% in a partition and 2.0% in the top
     - sign-off IR check at both levels: 0.22% in the partition and 0.67%
       in the top (run records "Lane partition: whole sign-off" and "Top:
       whole sign-off")
   * - B2
     - The window-buffer macros have their supply pins on M4 under an
       obstruction, and the top had no grid below M7, so neither the macros
       nor the top's cells were reached.
     - minor
     - M1 and M2 rails in the top's rows, and M5 and M6 straps over each
       window-buffer macro
     - sign-off grid and macros checks at the top pass (run record "Top:
       whole sign-off")

The review found these budgets to close: the partition and top outlines,
the 16 um logic channel, macro pin escape, the release path, the FFT read
path, the mark latency, the elastic-buffer peak fill, port load and payload
rates, and clock insertion.

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 2.1
     - A locked 60 kHz carrier loses at least 160 lane words of samples to a
       realignment caused by another lane. Its counter resumes where it
       stopped, 40 samples late, and its still-set lock opens windows that
       end in the next symbol without an abort.
     - serious
     - each realignment event clears all carriers' sums, peak search,
       lock and counter, drops the window buffer's pending writes and
       restarts its committed count
     - ``+test=realign`` (no window opens before the carrier locks again)
   * - 2.2
     - An overflow or a core reset alone leaves the rx-side code-group sync
       set, so the sync request may last a cycle or two, too short for the
       transmitter. Data goes on, the buffers wait for an /R/ that never
       comes, and the link hangs.
     - serious
     - each event and core reset clears code-group sync in all lanes, an
       /R/ counts only after a fresh /K/ word, and lane_sync_n stays low for
       at least 96 core cycles
     - ``+test=realign``, ``+test=core_reset`` (transmitter model that
       ignores requests shorter than five frames and nine octets)
   * - 2.3
     - A carrier locking in mid half subframe cannot tell which symbol has
       the long prefix, so the first long one is streamed 32 samples early
       as good.
     - serious
     - the scheduler holds every window's last pair for the tracker's
       verdict, and a bad verdict aborts the window. The verdict waits for a
       probe 32 +- 2 samples after the predicted body end, which a long
       prefix passes also with noise on its copies, and the probe or the real
       peak sets the index. The verdict is ok only for a sole maximum at the
       prediction, which also catches a lock one sample off on a tied peak
       and a timing step of one sample.
     - ``+test=realign`` and ``+test=octets`` (carriers that lock one or
       two symbols before the long prefix), and the partition bench's
       ``+test=long_prefix_noise`` and ``+test=timing_step``
   * - 2.4
     - Lock comes after the next prefix start has passed, so a run of 50,000
       cycles completes no window even from the best start phase.
     - serious
     - on lock the tracker sends a mark for the prefix that has just begun,
       pointing back at its first sample. A first whole symbol that starts
       fewer than 8 samples after the restart still locks one symbol late,
       because the body end as taken must lie at least 8 samples after the
       search start, and its carrier completes no window in 50,000 cycles. So does a carrier whose lock
       peak is tied (about 7%), whose first window is aborted.
     - ``+test=workload`` (first whole symbol 8 samples after the data phase
       on one carrier per lane, its first window within the acquisition
       bound), and the partition bench's ``+test=early_peak`` and
       ``+test=realign_flush`` (body ends 7 to 15 samples after the first full
       sum, locked one symbol later)
   * - 2.5
     - An overrun abort is due while the scheduler holds no credit. Whether
       the abort uses a credit was open, and either reading at the engine
       overflows its buffer or loses a credit per abort. A realignment can
       need 16 aborts at once.
     - serious
     - an abort is a transfer with fft_valid that takes one credit, which
       the engine returns. It waits per carrier for a credit and goes before
       the carrier's next window.
     - ``+test=credit_gap``, ``+test=realign`` (event with 16 open windows
       and credits withheld)
   * - 2.6
     - A time-advance write clears the sums but not the delay line. For the
       next L samples the sums subtract terms they never held, and E stays
       near zero or negative for good. The unknown SRAM contents after
       power-up do the same.
     - serious
     - after each restart a term enters only if its N-delayed sample was
       written since the restart, and leaves only if it entered
     - ``+test=config``, ``+test=realign``, and all runs from the
       random start states of the gate-level simulation

Review of the SRAM clock gates
==============================

Release 1.3 gives every SRAM a clock gate of its own, which changes the plan's
clocks. A reader with only the requirements and the specification worked the change
through reset entry and exit, the first access after reset, writes, read data in and
after the cycle of a read, scan shift and capture, the enable against the gate's
latch, equivalence and mutants, and built a trial layout of it. The logic held in
every case. The layout findings below were fixed before the release, and run record
"Release 1.3: where the power goes, and SRAM clocks" follows each.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - At the top a short lead moves an SRAM gate up onto the output of a spine
       delay cell, a BUFx2, whose wire to the gate gives its clock pin 127 ps of
       edge at SS; the slew check fails at every corner, and the loaded chain makes
       the block's skew 97.9 ps.
     - serious
     - such a tap feeds the gate through a BUFx12 half way to it, and the flow stops
       when an SRAM gate's clock pin is over 40 ps on estimates
     - ``make check-clock-slew``, ``make check-clock-top``
   * - G2
     - The gate's setup on the window buffer's combinational enable becomes the
       block's worst path, +41.3 ps at SS, behind a 113 ps clock edge.
     - minor
     - follows from G1, whose fix restores the edge
     - sign-off slack
   * - G3
     - In the partition the gate's 14 to 20 ps at FF leaves no leaf net beside an
       SRAM that meets its 50 ps hold, and hold repair puts buffers on the SRAM
       inputs.
     - minor
     - the gates hang on two lines of their own from the root net
     - 9_cts log, sign-off slack, cell count
   * - G4
     - The net from a gate to its SRAM buffer is under no edge control: up to 50 ps
       on estimates where the gate stood 6 um from the buffer.
     - minor
     - the gate stands one row below its buffer, and the buffer is a BUFx12, whose
       input edges the gate's output less
     - ``make check-clock-slew``
   * - G5
     - The region-tree distribution's upsizing looks for SRAM clock buffers among
       its loads, which now sit behind the gates.
     - minor
     - it looks for the SRAM gates
     - not run: that distribution is not the release's
   * - G6
     - The specification's clock trees and power table do not state the gates.
     - minor
     - both sections state them, the power table with measured shares as estimates
     - this review

Other runs
==========

``+test=numerology`` runs carriers at all three spacings side by side.
``+test=ring_reset +free_edges`` covers a ring reset alone in mid-access, with
an access in the first cycle after it, on carriers whose symbol edges may give
tied peaks. ``+test=reset_min`` applies each reset at its
minimum length, alone and together, from a random state and in each cycle of
a transfer between clocks. Register reads and writes through the ring, with
hop forwarding, run in ``+test=ring_reset`` and ``+test=config``.
``+test=numerology`` writes and reads back every top register, every word
address of lane 0, the registers of lanes 1 to 3 and unmapped addresses, with a
frame for another node after each access, and sends a frame into the busy node,
which must be dropped. The mark latency of the Beardfish-SYNC specification,
section Mark latency, is checked in every run by assertions in the top's RTL
(run record "Top bench: run time and the checks it lacked").
