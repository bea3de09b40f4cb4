==============================
Beardfish-SYNC specification
==============================

Beardfish-SYNC is the uplink OFDM symbol synchronizer of the analog-fronthaul
baseband chip. One block takes four JESD204B-style lanes, each carrying up to
four interleaved carriers of 16-bit I/Q at 61.44 Msps. It aligns the lanes,
finds the symbol timing of each carrier by cyclic-prefix correlation, and
streams prefix-free FFT windows to the shared FFT engine at two samples per
core cycle. The chip holds four such blocks for its 16 lanes.

We build it in ASAP7 at a core clock of 1.0625 GHz, as a top level that holds
four placed copies of one hardened lane partition.

.. list-table::
   :header-rows: 1

   * - level
     - module
     - copies
     - own cells, estimate
     - own cells, synthesized (release 1.4)
     - locked cell plan
     - macros
   * - top
     - ``bfsync``
     - 1
     - 12,000
     - 16,751
     - 12,000
     - 8 fakeram7_256x256 (window buffer)
   * - lane partition
     - ``bfsync_lane``
     - 4 (``u_lane0`` to ``u_lane3``)
     - 24,000 each
     - 17,000 each
     - 24,000 each
     - 5 fakeram_256x64 (delay line)

The synthesized counts are those of release 1.4's RTL with ``CARRIERS`` = 4. The
outlines were derived from those of the frozen RTL (15,788 and 16,674 cells) and
stay fixed. The partition comes out 29% under its estimate and the top's own logic
40% over it, mostly in
the window buffer's gather and pending-write registers and the scheduler's
per-carrier state. The locked cell plan is each level's estimate, and the
sign-off's size check allows 1.5 times the plan (36,000 and 18,000 synthesized
cells).

``CARRIERS`` in ``bfsync_pkg`` is the number of carrier contexts per lane. It
is 4, and may drop to 2 or 3 if the first synthesis shows that this brings the
lane nearer its estimate. It is a package constant and never a parameter
override on an instance. SRAMs, clock gates and synchronizers are
instantiated through its wrapper (``bfsync_sram_256x64``,
``bfsync_sram_256x256``, ``bfsync_clock_gate``, ``bfsync_sync``).

Data flow
=========

Lane input and elastic buffer
-----------------------------

The PHY delivers one 32-bit word and four control flags per rx_clk cycle,
aligned to octets but not to frames. A frame is four octets holding one
sample, and a multiframe is K = 32 frames. ``lane_rx`` gains code-group sync
on a word of four /K/ characters. The first /R/ after that fixes the frame
boundary at its byte lane, and from then on ``lane_rx`` outputs one frame per
word, one word later. The /R/ frame starts the ILAS, which lasts four
multiframes (128 frames), and the data phase follows. In the data phase
``lane_rx`` restores /F/ and /A/ in octet 3 from the previous frame, as
JESD204B character replacement requires, and checks that each /A/ falls on
the last frame of a multiframe.

Every aligned frame from the /R/ on is written to the elastic buffer
(``lane_eb``), 32 entries in flops (the frame and its ILAS-start and
data-phase flags), written in rx_clk and read in core_clk. ``deskew`` in the
top releases reads in all four lanes at once, and the 128 ILAS words are read
and dropped, so the data phase begins on the same word index in all lanes.
Data-phase word i belongs to carrier slot i mod 4 and is sample i div 4 of
that slot.

Numerology
----------

Each carrier runs one numerology, set in its configuration register. A half
subframe is 30,720 samples of a carrier at all spacings, and its first symbol
has the long prefix.

.. list-table::
   :header-rows: 1

   * - spacing
     - code
     - N
     - prefix L
     - long prefix
     - symbols per half subframe
   * - 15 kHz
     - 0
     - 4096
     - 288
     - 320
     - 7
   * - 30 kHz
     - 1
     - 2048
     - 144
     - 176
     - 14
   * - 60 kHz
     - 2
     - 1024
     - 72
     - 104
     - 28

Code 3 turns the carrier off.

Correlation and tracking
------------------------

In core_clk each data-phase word passes through four units of its lane, each
keeping one context per carrier.

* ``lane_quant`` reduces I and Q to a sign and a magnitude bit each. The
  magnitude bit is set when abs(x) exceeds the threshold T = floor(m / 64),
  where the carrier's mean m (22 bits, 6 of them fraction) is 0 after a
  restart and is updated after each sample as
  m + floor((32 (abs(I) + abs(Q)) - m) / 2^s). Each sample is compared with
  the threshold before its own update, so the first sample after a restart
  meets T = 0. The shift s is 0 for the
  first sample after the restart, 1 for the second, 2, 3 and 4 for the next
  2, 4 and 8 samples, and 5 from the 17th sample on. T therefore starts at
  the first sample's (abs(I) + abs(Q)) / 2, close to a running average over
  the first 16 samples, and then follows that mean with a weight of 1/32 per
  sample. A threshold that started at 0 would quantize the prefix of a
  symbol near a restart against a lower threshold than its copy, which moves
  the lock peak late. The values are then +-1 and +-3,
  with sign 0 for plus and magnitude 1 for 3.
* ``lane_delay`` keeps 5,120 quantized samples per carrier in five 256x64
  macros, 16 samples of one carrier per word, and returns the samples N, L
  and N + L back. The longest need is N plus the long prefix at 15 kHz, 4,416
  samples. Carrier c owns words 320c to 320c + 319 of the flat address
  space, so each macro serves at most two carriers. Per 16 samples a
  carrier makes one write and three tap reads, and an arbiter per macro
  takes writes first and then reads in fixed order. A read waits at most 7
  cycles against a deadline of 7 samples, and the macros are idle more than
  95% of the time.
* ``lane_corr`` forms the correlation P as the sum of r(n) r*(n - N) and the
  energy E as the sum of abs(r(n))^2 + abs(r(n - N))^2, both over the last L
  samples, as moving sums, and passes on with them the deficit of the newest
  term, abs(r(n) - r(n - N))^2, which is 0 for a copy. It also marks a sample quiet from the 16th of a
  run of equal quantized samples of its carrier until L - 1 samples after the
  run ends, when the run has left the sums. A constant input (an idling
  converter quantizes to +1+j throughout) is an exact copy at every distance,
  and a signal practically never repeats one 2-bit I/Q value 16 times.
* ``lane_track`` forms the timing metric, searches for its peak, runs the
  symbol counter and emits symbol events on the ``sym_`` port.

The moving sums restart after a reset, a realignment event or a clear of the
carrier. After a restart a term enters the sums only if its N-delayed sample
was written since the restart, and the term leaving the window is subtracted
only if it was added. The metric counts only once the sums hold L terms, so
neither the delay line's old contents nor the unknown contents of the SRAMs
after power-up can leave an error in P or E.

The tracker works on each carrier's sample stream, and D = 8 samples
throughout.

* Metric. abs(P) is approximated as A, the larger of mx and
  mx - mx/8 + mn/2, where mx and mn are the larger and smaller of abs(Re P)
  and abs(Im P) taken as one's complement, with the shifts rounding down.
  The metric is V = 2A - E, which is 0 for an exact copy and negative
  otherwise. The threshold abs(P) / (E / 2) >= 3/4 is tested as 4V + E >= 0.
  A quiet sample fails the threshold and is never a maximum.
* Peak search. The search keeps the maximum of V, the samples since the last
  sample at the maximum (age), the plateau, which is the last minus the first
  sample at the maximum (0 for a sole maximum, 32 for a clean long prefix) and
  saturates at 63, and the place of the last sample at the maximum counted
  from the search start. A sample equal to the maximum after lower ones
  extends the plateau. The threshold is that of the last sample at the
  maximum. The search also notes whether another of its samples is close
  to the maximum, that is 8 (V - V2) <= -V for its metric V2, so that it
  differs from the maximum by no more than one term that the own-term test
  takes as a copy. An exact copy (V = 0) has no close sample. The peak is confirmed on the sample at which age reaches D, and a
  tracking search ends at its confirmation.
* Acquisition. While unlocked, a search runs on samples whose sums are full
  and restarts after each confirmation that fails. The body end is taken as
  the first sample at the maximum, or the last when the plateau is 16 or
  more, because the plateau of a long prefix ends at the end of its body. A
  confirmation locks the carrier if the maximum passed the threshold, the
  body end as taken lies at least D samples after the search start and the
  plateau is 0, 1 or 16 to 34. The second rule rejects a search that began on
  a falling edge. A plateau of 2 to 15 is the end of a long prefix whose start
  the restart or the settling quantizer threshold cut off, and one over 34 is
  a stretch that is a copy everywhere, because no prefix gives more than
  32 + 2. A plateau of 16 to 34 shows that the locked symbol had the long
  prefix, so the symbol index is then known and the next symbol is symbol 1.
* On lock the tracker sends at once a mark for the prefix that began after
  the body end, and starts its symbol counter there. The mark points at
  samples already passed, so the window of that very symbol can still open.
* Symbol counter. From the first lock until a clear it runs on the sample
  stream, locked or not, and sends a mark on the first sample of each
  prefix. Symbol 0 of each half subframe has the long prefix once the index
  is known.
* Tracking. A search starts 4 samples before each predicted body end and is
  judged on the 10th sample of the next symbol (position 9). A peak counts
  as found if it is confirmed by then, passes the threshold and lies within
  2 samples of the prediction. A miss clears the votes, and the 4th miss in a
  row clears lock and the known index, after which acquisition starts again
  while the counter runs on.
* Trust. The count is trusted once it has had a sole maximum at its
  prediction since the lock, and while no vote against it is pending. Until
  then a disagreeing peak corrects the counter at once, and the count stays
  untrusted after a correction by a tied or close maximum. A trusted count is
  corrected only after 3 judgements in a row that disagree in the same
  direction, because data that repeats across a symbol edge moves a single
  peak by a sample. A tie holds the prediction when the predicted sample is
  one of the samples at the maximum. It then neither corrects the count,
  votes nor clears the votes.
  Any other peak found within 2 samples, sole or tied, is placed at its last
  sample and corrects or votes. A lock leaves the count untrusted, also on a
  long prefix, and an identification from a confirmed peak trusts it at once
  only if its plateau is exactly 32. Trust sets only how soon the count is
  corrected, and never lets a window pass.
* Probe. The probe takes the predicted body end and the samples at
  positions 28 to 33 of the next symbol, 29 to 34 samples after it.
  It passes when the predicted body end passes the threshold and each of the
  other six samples lies within E/4, E/8 or E/16 (at 60, 30 and 15 kHz) of
  the search's maximum. That margin is about 16 samples of decay of the sums.
  A long prefix holds the metric at its maximum for 32 samples after the
  normal body end and passes, also with noise on its copies. A normal prefix
  has decayed by 29 to 34 samples there and fails, and so does a body end
  moved by more than about 18 samples.
* Verdicts. Every mark sent with sym_lock at 1 gets exactly one verdict, and
  every mark carries sym_known at 0. The verdict is ok when the predicted
  body end is the sole maximum of its search, or for a prefix predicted long
  the last sample at the maximum, its own term is a copy, and the probe
  fails. An ok verdict is sent on position 33 of the following symbol, 34
  samples after the predicted body end, and a bad verdict there or at the
  judgement. The own term is a copy when 8 times its deficit is at most the
  window's deficit -V, which for a clean signal means an exact copy. After a
  step to an earlier sample the old prediction holds no more copy terms than
  the real body end and can still be the sole maximum, but its own term pairs
  a sample of the next symbol with one of the body. A tie is never
  ok, because a timing step of one sample (a prefix of 73 samples) gives the
  same tie as a data sample that equals its partner. The mark sent on a lock
  from a tied maximum (a plateau of 1) or from a close one always gets a bad
  verdict, because one later peak that agrees with it does not show which
  of the samples at or close to the maximum was the body end. When a judgement corrects the counter,
  the tracker sends a bad verdict for the mark already sent under the old
  count and sends that mark again from the corrected count, one sample later,
  so the symbol's window is not lost. Where a tied or close maximum corrects an
  untrusted count at once, that peak alone places the count, as on a lock, and
  the mark sent again always gets a bad verdict too.
* Long prefix. While the symbol index is unknown, a long prefix is suspected
  when, at the judgement, the search is unconfirmed and its maximum passes
  the threshold and lies more than 2 samples after the prediction. The
  tracker then sends bad verdicts for this mark and for the next one, which
  the counter sent 32 samples early, and waits for the peak. A peak 32 +- 2
  samples after the prediction marks that symbol as symbol 0, sets the index
  known, restarts the counter in symbol 1 after the last sample at the
  maximum and sends a mark for it as on lock. Any other confirmed peak is a
  miss, and so is a wait without a confirmation 59 samples after the
  prediction. No search or judgement runs during the wait. A probe that
  passes while the index is unknown and no wait runs also marks symbol 0,
  with its body end 32 samples after the prediction. The tracker then sends
  bad verdicts for the two marks and sends the mark of symbol 1 on its
  position 7, as far back as a mark on lock. That mark is judged like any
  other, also after a lock from a tied maximum.

A single correlation peak of 2-bit samples cannot always place the body end.
Next to the symbol edge a quantized sample equals its N-delayed partner with a
probability of 1/16, and the maximum is then a tie of two samples. A model of
the testbench's signal places about 7% of acquisitions one sample off, and
about 10% for a symbol edge within 60 samples of a restart. The verdict
rejects such a window, so the first window after a lock may end with an
abort, and with such data a tie while tracking costs about one window in 8.
A timing step costs the windows of the symbols judged until the count is
corrected, up to four with a trusted count, and a correction at once from a
tied or close peak also costs the window of the mark that it sends again. A
window that ends without an abort must be aligned.

Two cases can still let a window one sample off end without an abort. After
a step of one sample earlier whose next prefix's first sample quantizes like
the transition symbol's first body sample (1 in 16 with random data), the
quantized samples around the old prediction are those of an aligned symbol:
copies over the 72 samples that end there and other data on either side. No
rule on these samples can reject that window, and its verdict is due before
the next symbol's peak shows the step. After a step of two samples the window
at the old prediction also holds one term of other data, which the own-term
test counts in the window's deficit. In a model of the partition on uniform
random samples (``tests/step_model.py --trials 20000 --seed 1``) 5.8% of the
windows after a step of one sample and 7.3% after a step of two samples still
pass one or two samples late, against 40.7% and 30.7% with the sole maximum
alone, and the test costs 0.34% of the aligned windows, where the settling
threshold quantizes the last body sample unlike its copy. Noise on the copies
raises the window's deficit, so the test passes a single noisy term: with 30%
noise on every prefix the model passes 30.0% of the one-sample steps.

With noise on the copies the samples next to the body end differ from it by
single noisy terms, and the maximum lies one or two samples off now and then.
A lock or a correction from a tied or close maximum places the count like a
tie, and the mark that such a lock, or such a correction at once, sends is
never ok. A maximum that is not close can still place the count off, and so
can a tied or close one whose own mark got its bad verdict; later sole maxima
on that wrong prediction, most of them close, then pass their marks when their
own terms are copies by chance or within the window's deficit. The testbench's
``noisy_copies`` case over seeds 1 to 3,000, each seed with its own symbols
(``tests/noisy_sweep.py``), with 10% noise on two carriers and 30% on two,
passes a window one or two samples off in 21 runs (22 windows, 3 of them on
the 10% carriers); none is the window of a lock's mark. Without the rule on
the mark sent again it passes 50 runs, and without the close rule 85. The two
rules cost 6.4% of the ok verdicts there (61,556 against 65,753): 3,923 of
the 7,042 ok verdicts for marks sent on a lock, and 274 of the others. A rule
that rejected every window after a tied or close placement until a sole
maximum at the prediction that is not close left 5 runs in simulation, but
lost 31% of the ok verdicts of the 30% carriers, and is not part of the
design. Rejecting every close maximum at the verdict would lose most aligned
windows at 30% noise. There -V / 8 is about 17, and each of the two terms of
other data that border an aligned window has a deficit of at most 16 with a
probability of 33/64.

A clear of one carrier (a change of its configuration, disable or numerology
code 3) ends its lock, known index, counter and searches, drops its samples
in the pipeline, and sends a bad verdict for each mark still owed one. A
realignment clears all carriers in the same way and sends no verdicts,
because the scheduler aborts all windows on the same event. The tracker
sends at most one event per cycle and never drops one.

Window buffer and scheduler
---------------------------

``winbuf`` holds two 256x256 macros per lane, 512 pair words per lane. Pair
word g holds lane words 8g to 8g + 7. It contains samples 2g and 2g + 1 of
each of the four slots, and one read gives the FFT port one pair of one
carrier. Pair word g is written to macro 2 x lane + g[0], row g[8:1]. Each
lane has a gather register and a pending-write register of 256 bits. A full
gather word moves to the pending-write register, and gathering goes on at once.
A read has priority over the pending write of the same macro. A write still
pending 16 cycles after it became valid raises the macro's urgent flag, and
in the next cycle it is written whatever the scheduler asks. The scheduler
does not read a macro in the cycle after its urgent flag. The next pair word
of the lane completes 8 lane words (about 34 core cycles) after the last, so
no pending write is ever overwritten. A pair word is committed, and readable,
once it is written.

``sched`` turns each mark with lock set of an enabled carrier into a window
descriptor, and ignores marks with lock clear. The window starts at the
mark's sample plus the prefix length in force (long or normal) minus the
carrier's time-advance offset, modulo 16,384 samples, and is N samples
long. The descriptor keeps
the N, L and offset that the mark carried, and a window already open finishes
under its own values after a configuration change. Each carrier holds its
open window and one next descriptor. A mark is skipped and counted when its
window starts at or before the last sample of the carrier's latest window (its
open window or next descriptor; a window that has ended or was dropped no longer
counts), or
when the next descriptor is taken, so windows of one carrier never overlap. A
mark that points at past samples, as on lock, is placed like any other, and
its pairs are read at once while they are still in the buffer.

A pair is read when both its samples are committed to the macros. In each cycle
the scheduler reads at most one pair or sends one abort, in round-robin order
over the carriers that are ready, provided it holds a credit and the macro is
not reserved for a pending write. A window that starts on an odd sample forms
its pairs across two pair words through a 32-bit holding register of its
carrier. Its first read only loads the register, needs no credit and sends
nothing. Each odd window loads the register before using it, and no
sample passes from one window to the next.

The scheduler holds the last pair of every window until the verdict on its
mark, since every mark carries sym_known at 0. An ok verdict lets the last
pair go with fft_eow, also when it came before that pair was ready. A bad
verdict replaces the rest of a started window by an abort, and drops a window
that has not started, or a next descriptor, with nothing sent. A verdict that
matches no held window is ignored. A window whose verdict never comes waits
at its last pair until that pair is about to be overwritten, and then ends
as an overrun.

An abort ends a started window at the engine. It is a separate transfer
with fft_valid, fft_eow and fft_abort, and it takes one credit, which the
engine returns. A carrier with an abort but no credit keeps it pending, and
its next window may open but sends nothing until the abort has gone. Aborts
come from a bad verdict, from an overrun and from a realignment event.

The scheduler watches, per carrier, how far the committed pair words run ahead
of the next unread pair of the open window. At 508 pair words it ends the
window with an abort, or drops it if it has not started, and sets the
carrier's overrun bit, before any unread pair can be overwritten. A next
descriptor whose start is already that old when it would open is dropped in
the same way. Tracker events are ignored for 63 cycles after a realignment or
a core reset, because events still in the lane pipelines carry indices of the
old data phase.

Throughput
----------

A lane delivers 245.76 Msps, one sample every 4.32 core cycles, and the block
983 Msps. About 93% of that is window payload (N of each N + L samples). The
FFT port carries 2,125 Msps and is about 43% busy while credits do not
stall it. The workload run prints ``FIGURE lane_rate_pct``, the lowest lane's
words carried to the FFT port or stripped as prefix per rx_clk cycle of its
counting span, which must reach 100%.

Units
=====

.. list-table:: Lane partition
   :header-rows: 1

   * - unit
     - clock
     - function
   * - ``lane_rx``
     - rx_clk
     - port flops, code-group sync, frame alignment from the first /R/,
       multiframe count, /A/ check, character replacement, buffer write with
       flags for ILAS start, multiframe start and data phase
   * - ``lane_eb``
     - rx_clk and core_clk
     - 32 x 34 flop buffer, Gray pointers, fill level, ready and level flags,
       ILAS discard and word index, overflow, underflow and rx-reset events,
       hold-off flags for resets and realignment
   * - ``lane_quant``
     - core_clk
     - 2-bit I and Q with a threshold per carrier from its running mean
       magnitude
   * - ``lane_delay``
     - core_clk
     - five 256x64 macros, 5,120 samples per carrier, taps at N, L and N + L,
       an arbiter for the single-port macros
   * - ``lane_corr``
     - core_clk
     - moving sums P and E per carrier with the restart rule, the newest
       term's deficit
   * - ``lane_track``
     - core_clk
     - metric, peak search, lock, symbol counter, marks and verdicts
   * - ``lane_regs``
     - core_clk
     - carrier configuration and status behind the ``cfg_`` port

.. list-table:: Top
   :header-rows: 1

   * - unit
     - clock
     - function
   * - ``deskew``
     - core_clk
     - lane_sync_n, lane readiness, the release flop and common read enable,
       realignment events with cause and count
   * - ``winbuf``
     - core_clk
     - eight 256x256 macros, gather and pending-write registers per lane,
       committed counts, read select
   * - ``sched``
     - core_clk
     - window descriptors, verdict hold, prefix stripping, odd-start holding
       registers, carrier arbitration, credit counter, aborts, overrun
       detection, FFT port flops
   * - ``ring_node``
     - ring_clk
     - register-ring node, frame receive, forward and answer, handshake to
       ``regs``
   * - ``regs``
     - core_clk
     - top registers, access to the lanes' ``cfg_`` ports

Link control and deskew
=======================

``deskew`` runs three states.

* SYNC. lane_sync_n is low, which asks the transmitters for /K/. It stays
  low for at least 96 core cycles and until each enabled lane reports fresh
  code-group sync.
* WAIT. lane_sync_n is high. The transmitters start the ILAS at their next
  multiframe boundary, and ``deskew`` waits until each enabled lane holds
  its /R/ word.
* RUN. The release flop is set. From then on one read-enable flop in the top
  drives the eb_rd_en pins of all four partitions, and each partition
  captures it in a port flop that is its buffer's read enable, so all lanes
  read the same word index in the same core cycle. The flop is set in each
  cycle in which the fill of all enabled lanes is at least 4.

Core reset enters SYNC. A lane's code-group sync is fresh when ``deskew`` has
seen it low since SYNC was entered and high again after that. A lane is
cleared, and loses code-group sync, on a reset of either of its domains and on
each realignment event, and it regains sync only from a word of four /K/
received after the clear. With no lane enabled the block stays in SYNC.

The 96 cycles (90 ns, 22 frames) are longer than the JESD204B minimum for a
synchronization request (five frames and nine octets). They also exceed the
time for the clear to reach each lane's rx side and for the loss of code-group
sync to come back through the synchronizer (about 20 core cycles), so a stale
code-group sync is never taken for a fresh one.

A realignment event is any of the following in an enabled lane, while
``deskew`` is in WAIT or RUN: an elastic-buffer overflow or underflow, an /A/
off the multiframe count, loss of code-group sync, or a reset of the lane's
rx domain. A change of the lane enables is also an event, in any state.
Events in SYNC are neither acted on nor recorded, because the lanes raise
their own events while they are cleared. An event pulse that reaches
``deskew`` in cycle t stops the read enable and pulses the realignment from
cycle t + 2. Its effects are these.

* It stops reads in all lanes, and holds all elastic buffers cleared for 32
  core cycles, which drops each lane's code-group sync and alignment.
* It aborts each window that has sent fft_sow and drops the windows not yet
  started and the next descriptors (a transfer issued in the same cycle
  still goes out, and if it was a window's last pair, that window is
  complete).
* It clears all carriers' sums, peak search, lock, symbol counter and
  quantizer threshold and the delay-line stream positions, drops the window
  buffer's pending writes and restarts its committed counts, and makes the
  window buffer ignore lane words for 32 cycles, all before the next data
  phase starts at word index 0.
* It records the lane and cause in a sticky bit, counts the event, and returns
  to SYNC.

A write that changes a carrier's numerology, offset or enable clears that
carrier's sums, quantizer threshold, delay-line position and tracker state in
the same way, without any realignment and without touching the scheduler.
The carrier's open window then completes under its descriptor's values if its
verdict was ok. A window that still waits for its verdict
gets a bad verdict from the clear and ends with an abort, because the
cleared tracker can no longer judge it.

Timing
======

Mark latency
------------

A mark must reach the scheduler at most 16 core cycles after its sample
leaves the elastic buffer to keep descriptors in step with their samples
(one sample of a carrier every 17.3 core cycles). The path below counts from
the cycle in which the partition's read-enable port flop is set, and each
figure is the cycle in which the step's output is visible.

.. list-table::
   :header-rows: 1

   * - step
     - unit
     - core cycles
     - total
   * - buffer read
     - ``lane_eb``
     - 2
     - 2
   * - quantizer
     - ``lane_quant``
     - 1
     - 3
   * - delay-line taps
     - ``lane_delay``
     - 1
     - 4
   * - moving sums
     - ``lane_corr``
     - 2
     - 6
   * - metric, counter and event
     - ``lane_track``
     - 5
     - 11
   * - ``sym_`` port flops
     - ``bfsync_lane``
     - 1
     - 12
   * - input flops
     - ``sched``
     - 1
     - 13
   * - placement and descriptor
     - ``sched``
     - 3
     - 16

The path meets the limit with no cycle to spare. A stage added anywhere on
it must be taken out elsewhere. The mark sent on lock leaves with the same
latency from the sample that confirmed the peak, and a verdict takes effect
with the same delay as a mark.

Acquisition time
----------------

Samples are counted from the carrier's restart (first sample 0), and
j0 = N + L - 1 is the first sample whose sums hold L terms. The carrier locks D
samples after the first peak (body end as taken) that lies at least D samples
after j0. The best case is a peak at j0 + D, and the worst a peak D - 1 samples
after j0 followed by a symbol with the long prefix. A long prefix that ends
fewer than 16 samples after j0 shows a plateau of 2 to 15 from j0 on and gives
no lock, so the lock comes one symbol later, within the same bound.

.. list-table::
   :header-rows: 1

   * - spacing
     - earliest lock (samples)
     - latest lock (samples)
     - latest lock (core cycles)
     - latest first window end (core cycles)
   * - 60 kHz
     - 1,111
     - 2,238
     - 38,700
     - 58,110
   * - 30 kHz
     - 2,207
     - 4,430
     - 76,610
     - 114,970
   * - 15 kHz
     - 4,399
     - 8,814
     - 152,420
     - 228,690

The window of the symbol after the peak ends N + L - offset samples after the
peak, and its last pair waits for the verdict, 34 samples after the next body
end. At 60 kHz the latest peak is at j0 + D - 1 + 1,128 = 2,230, the next body
end at 3,326 and the verdict at 3,360 samples, which is 58,110 core cycles at
17.29 cycles per sample. The table holds for a clean signal and offset 0. A first window that meets the long prefix before the
index is known ends with an abort, and the next one completes a symbol later.
The index becomes known at lock when the locked symbol is symbol 0, and
otherwise at the next symbol 0, at most one half subframe later.

A run of 50,000 core cycles carries about 2,890 samples per carrier, and the
link start-up takes about 1,000 core cycles of them. At 60 kHz a carrier
therefore completes an aligned window in such a run when its first whole
symbol starts between D and about 600 samples after its restart. A first
whole symbol that starts fewer than D samples after the restart is rejected
by the search, and the carrier locks one symbol later. After a lock on a tied
peak the first window ends with an abort, and the first aligned window comes
one symbol later, which a 50,000-cycle run does not reach.

The hand-off run of the testbench (``+test=workload``) therefore starts each
carrier's first whole symbol 8 to 400 samples after the data phase begins, with a
symbol number from 1 to 25 so that no long prefix falls in its first two symbols,
and draws the samples at the copy boundaries unlike their partners so that no lock
peak is tied. Every carrier then locks within 1,503 samples and ends its first
window within about 2,630 samples of its restart, inside the run.

Sizes and margins
=================

Elastic buffer
--------------

The buffer depth of 32 lane words is spent as follows.

.. list-table::
   :header-rows: 1

   * - share
     - words
     - reason
   * - lane skew
     - 16
     - the earliest lane holds the skew when the latest lane's /R/ arrives
   * - pointer synchronization and release
     - 4
     - about 10 core cycles from the latest /R/ write to its first read
   * - read threshold
     - 4
     - the loop from the fill flags through the release flop to the read
       enable takes 3 core cycles, so at most 3 reads follow the last good
       fill level
   * - octet alignment
     - 1
     - the aligned frame leaves ``lane_rx`` one word late
   * - spare
     - 7
     -

In steady state the latest lane runs at the threshold and the earliest lane
holds the skew beyond it, about 20 words, with a peak of about 22. The rx
clocks share one frequency, and the skew does not grow in operation.

Window buffer
-------------

A lane has 2 x 256 rows of 256 bits, 4,096 lane words or 1,024 samples per
carrier, which is 16.7 us at 61.44 Msps. The scheduler streams each window as
it fills and never holds a whole window. The overrun check leaves a margin of
4 pair words (8 samples per carrier) for the pair word in the pending-write
register, the read latency and the abort decision.

Credit gap
----------

The longest credit gap that the block tolerates is the time that the buffer
less the overrun margin takes to fill, which is 1,016 samples at 61.44 Msps
(16.5 us or 17,570 core cycles). It counts from the cycle in which the credit
count reaches 0 with all open windows up to date. A window that waits for its
verdict has held its last pair since that pair's samples came, and the hold
counts against the gap. The hold is the offset plus 34 samples, so such a
window is kept whole through 1,016 samples less its hold, 919 samples (14.96
us, about 15,900 core cycles) at offset 63. A longer gap ends the open
windows with aborts and sets their overrun bits, and the following windows of
each carrier open normally once credits return.

Clocks and modes
================

.. list-table::
   :header-rows: 1

   * - clock
     - source and edge
     - period
     - setup / hold uncertainty
   * - core_clk
     - chip PLL, East edge
     - 941 ps (1.0625 GHz)
     - 28.3 / 8 ps
   * - rx_clk0 to rx_clk3
     - PHY, one per lane, West edge
     - 4,069 ps (245.76 MHz)
     - 122.1 / 8 ps
   * - ring_clk
     - ring master, North edge
     - 10,000 ps (100 MHz)
     - 300 / 8 ps

All clocks are asynchronous to each other. The rx clocks share one frequency
with unrelated phases. In the partition the clocks are named core_clk and
rx_clk. Mode ``func`` uses the periods above, and mode ``shift`` runs all
clocks at 100 MHz (300 ps setup uncertainty) with scan_en at 1.

Crossings
---------

Each crossing goes through ``bfsync_sync``, with three flops into core_clk
and two into rx_clk and ring_clk. The elastic buffer's pointers cross as Gray
codes, with a bit arrival spread of at most 150 ps. The buffer entries, read
in core_clk under the synchronized write pointer, and all other
rx-to-core paths are held to at most 941 ps. The ring node's access to
``regs`` is a four-phase request and acknowledge with address and data held
stable. Only the two handshake levels are synchronized. The routed lane of
release 1.4 shows a bit spread of 43.9 ps on the write pointer and 21.7 ps on the
read pointer at SS, and 470.3 ps on its longest rx-to-core path. The top's
constraints must repeat the partition's crossing bounds for each lane, because
timing the block flat sees the partitions' crossings, which their timing views hide.

Clock trees
-----------

core_clk enters at mid-East and is built as a balanced trunk to the four
partition clock pins and to the top's own regions. The top's flops and macros
are balanced against each partition's insertion from its timing view. The
limits are 595 ps from the port to any flop, 100 ps of skew across the block
and 80 ps within a partition, against a planned insertion of 400 to 450 ps;
release 1.4 measures 490.2 ps at SS.
Each rx_clkL goes from its port through one top buffer to its partition, with
at most 350 ps of insertion from the partition pin and 80 ps of skew.

Every clock pin of both levels, in both modes and at every corner, keeps its edge
within 45 ps on the sign-off's parasitics. That is the slew that the trees are
built for at SS, and it keeps the register clock pins at the edges for which the
boundary budgets and the SRAM leads were worked out. Both levels' constraints state
it as ``set_max_transition 45 -clock_path [all_clocks]`` once the trees stand, so
that every stage after the clock tree, the sign-off and a chip team timing the
delivered SDC read it. Before the tree a clock has no edge, and the tree builder
would take the limit as a tighter aim of its own. OpenSTA, and with it the
sign-off's electrical check, reads such a limit but judges slew only against
Liberty's and the data-path limits, so the project's own check (``make
check-clock-slew``) judges it at every pin of every tree.

Every SRAM of both levels takes its clock through a clock gate of its own (the
clock-gate wrapper, ICGx1, test enable on scan_en), enabled by its macro enable or
the core reset: the registered ram_ce in the delay line, the combinational macro_ce
in the window buffer. The SRAM sees an edge exactly in the cycles with an access,
which is all that its function needs, and the macros' model charges its clock energy
on every edge (see Power). The gate stands next to the SRAM's clock buffer, a BUFx12
that drives the pin's 25 fF (beside it in the partition, one row below it at the
top, or two with a delay cell between), and adds about 20 ps at FF to the SRAM's
clock.

Each delay-line macro is clocked a little ahead of the registers that write it.
The macro needs 50 ps of hold on every input at every corner. Its write registers
drive the pins from their QN through at least an inverter, about 65 ps at FF, so a
lead of a few picoseconds holds where a bare clock-to-output would need 20 ps. The
five gates hang on two lines of their own from the root net, three and two gates, each
line a BUFx24 half way from the root to the middle of its gates. The leaf nets beside
the SRAMs, where the buffers hung in release 1.2, are too late once the gate's delay
is added (hold missed by up to 15 ps), the nets above them split under the gates'
load and made every register 30 ps later, and one line along the whole row had a
42 ps edge. The read paths gain the time that the lead takes from the write paths,
and the macro's 218 ps from clock to read data leaves the read captures' hold
unaffected.

The partition's tree is built with BUFx4 to BUFx24 and a BUFx24 root, which stays
where the builder placed it, among its loads, behind a BUFx24 beside its port, so
that the port's driver sees a few microns of wire. The builder aims at 45 ps at the
register pins only. The nets between tree cells are held to 34 ps, and the leaves
to 40 ps, at SS on placement estimates: a buffer that misses is sized up, a BUFx24
that misses hands its farthest loads to a copy of itself on the same input net,
placed half way to them, a clock gate with two leaves is drawn together with them,
and a gate whose net to several leaves still misses drives a buffer beside it. A
gate of more than 32 registers drives a BUFx8 beside it from before the tree is
built, so that the builder balances its bank with that buffer in place: added after
the tree, such buffers made the delay line's fetch banks 30 ps later than the rest.
A leaf right behind a gate keeps its size, since the gate, ICGx1, cannot be sized up.
Up to four capture gates of the delay line's gate pairs join the net of their
feeding gate.

After detailed routing the partition's ECO stage reads the tree on its extracted
wires at SS. A clock net whose loads see more than 44.5 ps hands them to a copy of
its driver on the same input net, placed at their centre, which adds no level. Where
a clock gate drives that input net, the driver is sized up one step of the tree's
buffers instead, because a third buffer on the gate's net slows the gate's own edge
past the limit (56.3 ps in one build). A
clock gate whose registers' earliest early arrival lies more than 86 ps before the
latest late arrival in the partition drives them through a BUFx4 beside it, a
free leaf buffer that early gets a BUFx4 ahead of its input. Hold into those
registers is then repaired, and the stage measures again and repeats this up to
three times. The builder balances a gated bank against the free leaves only coarsely,
in either direction, and the block's late-to-early spread is the
partition's own range plus about 18 ps of trunk and pin differences, so 86 ps
keeps the spread within the 109.2 ps of the own clock check.

Clock nets use double spacing. ASAP7 has no double width (the next legal width
is five times the least on M2 to M6), and the sign-off's extraction takes every
wire at the one width of its rules, so no clock net is widened.

Each window-buffer SRAM is clocked ahead of the pending-write registers that
write it by a fixed lead. At FF the SDFHx1 write register takes about 40 ps from
clock to output with the 0.95 early derate, so the SRAM must lead by at least
50 + 8 - 40 = 18 ps, and the flow asks for 20 ps. Its BUFx12 hangs on the
ungated net that feeds its write registers' clock gate, or on a net above where
that leads by less. A lead of more than 28 ps gets BUFx4 delay cells in front of
the SRAM's buffer, behind its gate, since every picosecond of lead is taken from
hold on the 256 read data paths. Where that net is the output of a spine delay cell
(see below), whose BUFx2 gave the gate's clock pin up to 150 ps of edge, the gate
takes its clock through a BUFx12 half way to it, and that delay cell becomes a BUFx4,
because a BUFx2 gave its feeds 63 ps once routed. No SRAM gate may see more than
40 ps at its clock pin on placement estimates once the spine drivers are sized. A
gate that still does takes a feed as well, and its lead is then restored by taking
out delay cells in front of its SRAM's buffer or by moving the gate up the tree.
A feed whose gate stays over 40 ps moves towards the gate, to 0.6 to 0.9 of the
way, and if its own input is then over 40 ps a second feed at 0.2 of the way drives
it. A delay cell whose feeds and next spine cell see more than 40 ps takes a BUFx6f,
BUFx8 or BUFx12, the first that meets it. Lead lost to either is given back by
taking out delay cells in front of the SRAM's buffer.

The window buffer's gather words load the pending word of their lane whole in one
cycle, and the two are clocked from different branches, so the derates on the
branches that they do not share ask for hold delay on the 1,024 pending bits: about
2,400 cells when hold repair took buffers alone. The top's hold repair may therefore
take the kit's delay cells, HB1xp67 to HB4xp67, which are barred elsewhere with the
other fractional-drive cells; HB4xp67 gives 35 to 42 ps at FF for the area of a
BUFx4, where a BUFx2 gives 14 to 21 ps. In release 1.4 the pending bits then take
1,437 hold cells and the rx inputs 625, against 1,142 at the rx inputs with buffers
alone in the first build of release 1.3 (``flow/hold_destinations.py``). The
partition's hold repair takes buffers alone: with the delay cells its setup and
clock edges came out worse, and so did the top built on its views. The first build
of release 1.3 delayed the gather banks behind BUFx2 delay cells instead, which made
them the block's latest registers.

ring_clk's two gates take the clock from the root buffer's net, and a chain of delay
cells in front of the ungated leaves brings the ungated registers to the gated ones,
its last cell sized from BUFx2 to BUFx5 for the best match, at the clock tree stage
and again on the extracted wires after detailed routing
(``flow/top_ring_balance.tcl``). Its skew is held to 10 ps at SS; the tree builder
left the two sides 127 ps apart.

The top's core_clk distribution
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The trunk is an H of repeated wire. From a buffer at the port (228.4, 211.2) it
runs West at the port's height into the logic channel between the two macro
columns (x = 154.1, half-way between their facing edges), down the channel to a
centre at the mean height of the four partition pins (186.8), and from there North
and South to two branch points (294.2 and 79.3) and on to four ends at the heights
of the pins (348.0, 240.5, 133.0 and 25.6). Each end drives a BUFx16f at its
partition's pin, which the legalizer puts in the row gap below the facing macro,
about 20 um from the pin. Every path from the port to a pin is about 303 um long,
which is also the Manhattan distance from the port to the farthest pin, so the H
costs no wire over the farthest pin's own route, and all four pins see the same
cells and lengths. The script finds the port, the partitions and their pins, the
macro columns and the channel by query (``flow/top_clock_trunk.tcl``).

Repeater spacing. The trunk's cells are LVT BUFx16f, its wire runs on M6 and M7
(about 12 ohm/um and 0.15 to 0.18 fF/um), and no repeated piece is longer than
60 um; from an end to its pin buffer the cells stand 61 to 62 um apart in release 1.4. A
BUFx16f that drives a piece of length L into the next one's 2.3 fF sees C = 0.176 L
+ 2.3 fF, and its output edge at SS is about 7.3 + 0.8 C ps by its tables. The wire
adds an Elmore delay of 0.0119 L (0.088 L + 2.3) ps, whose edge is 2.2 times that,
and the two edges add as a root sum of squares. At 60 um this gives 17.6 ps at the
driver and 21 ps at the far end; at 100 um 37 ps; at 120 um 49 ps, over the limit.
60 um leaves room for the two pieces that each branch point drives, for detours and
vias, for the branches that hang on the trunk nets into the H's ends, and for the
extraction. In release 1.4 the routed trunk reads 18.0 to 30.8 ps at its cell inputs
on the sign-off's parasitics, the most at a repeater between the centre and a
branch point.

Trunk delay and insertion. A stage takes about 27 ps of cell and 4 to 6 ps of wire
at SS, and the path from the port to a pin has seven cells (the port buffer, one
repeater on the root run, the centre, one repeater on each half of the H, the end
and the pin buffer): 7 x 27 + 6 x 5 = 219 ps, against 223.1 to 224.1 ps measured at the
four pins with the 5% late derate in release 1.4, where the edge is 10.6 to 10.8 ps.
The insertion is that, plus the partition's own insertion from its pin, 266 ps at the
latest register (its port buffer takes about 25 ps of it): the own check reads
490.2 ps, within the 565 ps aim and the 595 ps limit.

The top's own registers. The top's sinks on core_clk fall into eight regions: the
band of each partition, split half-way between partitions, in the macro columns and
logic channel or in the East strip. Each region's root, a BUFx16f at the middle of
its sinks, and each clock gate get a tree of their own from the tree builder, with
60 um at most between its cells. A gate drives a BUFx12 beside it, because the
kit's usable gate, ICGx1, gave the first buffer of its tree up to 77 ps of edge over
15 to 35 um of wire. A gate whose registers lie more than 60 um from it gets a copy
beside each group of them, on the same enable and test enable and its own lane's
trunk end, and a gate whose registers all lie that far moves to its first group. The
builder balances nothing across these trees, and a gate's registers come 80 to 250
ps after its clock pin, so the gates cannot share their region's tree.

Each region therefore has a spine: one repeated wire from its lane's trunk end,
across at the end's height to the middle of its branches and along them North and
South, with at most 50 um of wire between its cells, 10 um under the trunk's spacing
to leave room for the taps. The root and each group of up to six gates within 30 um,
grouped by the arrival that they want and behind a driver of their own, tap the
spine at its nearest point through a chain of BUFx2 delay cells beside the tap, 0 to
8 of them. A BUFx2 takes about 24 ps at SS, so a chain brings its registers within
one cell of their target, and the chain's length is chosen to bring them no later
than 5 ps after it. The target is the partition pin's arrival and the partition's
insertion from its slow view, at the pin's edge, less 17 ps. A region whose branches
still come late on taps without a chain takes its spine from the trunk net into its
end, one trunk cell earlier. Chains are chosen on placement estimates at the clock
tree stage and again on the extracted wires after detailed routing, before hold
repair (``flow/top_clock_spine_balance.tcl``). The drivers and spine cells are sized
by the slew at their loads, 34 ps on estimates. The long wires are shared, and only
the chains are private, which is what keeps this structure's power down; two other
designs, delay lines with a private wire to every branch and gates inside the region
trees, remain selectable in the top's settings.

The 17 ps lead of the top's registers trades the late-to-early spread against hold
at FF. The partition's tree, mostly cells, is 2.4 times faster at FF than at SS,
while the trunk and the top's long branches, partly wire, are 1.6 to 1.7 times
faster, so the top's registers fall later against the partition's at FF. With a
45 ps lead on the release 1.1 partition the spread was 97.7 ps and flat hold at FF
+5.3 ps; with release 1.2's first partition, whose registers came 70 ps sooner, the
same lead gave 137.8 ps of spread on the delay lines and 25 ps gave 103.4 ps. On the
spines and release 1.2's partition 25 ps gave 108.9 ps, and release 1.3 105.0 ps.
On release 1.4's partition, whose early banks the ECO delays, 25 ps made the top's
own registers the earliest, at 112.4 ps of spread, and 17 ps gives 102.2 ps with
flat hold at FF of +5.4 ps.

Hold at the partition boundary is closed as follows. The registers that capture
partition outputs are repaired with 25 ps more hold uncertainty than the
constraints' 8 ps, because a timing view's clock-to-output arc is the late path,
which the flat block reads up to 25 ps earlier at FF. Those beyond the rows of the
partition whose outputs they capture share with it only the trunk above the H's
ends and get 40 ps more: with 25 ps, flat hold at FF came out 1.7 to 9.6 ps short
of its 5 ps floor on the outer partitions' paths into the scheduler. The lane
inputs are referenced to the rx clock at the block's pin, and the partitions' rx
registers see that clock 100 to 190 ps later, so the hold of the lane inputs asks
for about that delay on the lane data, which the top's hold cells add. They are
needed in every reading, flat or through the views.

Measured on the sign-off's parasitics (the own checks on the release build of commit
c27e0f6), the routed partition of release 1.4 shows core_clk arrivals of 188.5 to
274.7 ps from its pin and rx_clk arrivals of 166.7 to 229.5 ps at SS, with 45.9 ps
of core_clk skew. The routed top, timed flat, measures
375.7 to 490.2 ps from the port at SS, with 47.1 ps of skew across the block and
102.2 ps from the latest late to the earliest early arrival with the shared path
removed, between delay-line registers of two partitions (u_lane3 late, u_lane0
early). Skew is judged on the midpoint of early
and late arrival at each flop, where the derates cancel. Each rx_clkL buffer adds
about 35 ps before its partition pin.

Resets
======

The resets are active low and asynchronous at the ports. ASAP7 has no scan
flop with an asynchronous reset, so every register resets synchronously from
the synchronizer of its domain, and clock-gate enables are forced on
while that reset is asserted. A reset acts only while its clock runs, and each
minimum length below is counted in cycles of a running clock.

.. list-table::
   :header-rows: 1

   * - reset
     - path to the logic
     - what it does alone
     - minimum length
   * - core_rst_n
     - three-flop synchronizer in the top, then a flop to each partition's
       core_rst_n pin and the partition's port flop
     - clears all core_clk state of the top and of the four partitions,
       registers included. ``deskew`` enters SYNC with lane_sync_n low, the
       scheduler drops its windows without aborts and restarts with 32
       credits, and each elastic buffer holds off its rx side, which clears
       the write side, code-group sync and alignment. The FFT engine's port
       for this block is reset with it (Beardfish-SYNC integration notes,
       section Resets).
     - 32 core_clk cycles (30 ns)
   * - rx_rst_nL (rx_rst_n in the partition)
     - two-flop synchronizer in the partition, whose first flop is the port
       flop
     - clears ``lane_rx`` and the write side of the lane's buffer. The
       buffer's core side holds off and clears its read pointer, and the
       rx-reset event starts a realignment of all lanes. No core register
       changes apart from the cause, the event counts and the status.
     - 4 rx_clk cycles (16.3 ns)
   * - ring_rst_n
     - two-flop synchronizer in the top
     - clears ``ring_node`` and cuts any frame being received or sent. An
       access that has reached ``regs`` completes there without an answer,
       and the register file keeps its values. The node then waits for the
       acknowledge to fall before it issues a request.
     - 4 ring_clk cycles (40 ns)

The lengths are derived as follows.

* A register clears in one cycle of its synchronized reset, and the
  buffers' hold-off flags run a count after the reset ends (8 rx_clk
  cycles on the rx side, 32 core_clk cycles on the core side), so no
  handshake needs the reset itself to last. Each count covers the other side
  seeing the flag, clearing its pointer and that pointer coming back through
  its synchronizer (about 4 rx_clk and 23 core_clk cycles). The rx side
  clears nothing until 2 rx_clk cycles after its flag rose, and the core side
  not until 12 core cycles after, so the other side always sees the flag
  first.
* core_rst_n must be seen by the ring node through its two-flop synchronizer,
  which takes up to three ring_clk cycles for an asynchronous edge. This is
  longer than the core synchronizer and the two flops to the partitions
  (6 cycles).
* rx_rst_nL needs 3 cycles to pass its synchronizer from an asynchronous
  edge and 1 to clear the lane.
* ring_rst_n needs 3 cycles to pass its synchronizer and 1 to clear the node.

No port accepts a transfer while the logic behind it is in reset.

* Lane words are not written during the lane's rx reset or while its buffer
  is held cleared.
* fft_valid is low and fft_credit is ignored during core reset.
* The lane ports eb_rd_en, eb_realign and cfg_req are ignored during the
  partition's core reset, and its sym_valid, smp_valid and cfg_ack stay low.
* During a ring reset the node ignores its input and drives ring_out_frame
  low. During a core reset the node answers each frame that it serves with
  the error bit and makes no access.

Resets may come in any combination and order, and each does what it does
alone. While either hold-off flag of a buffer is set, no overflow or
underflow is counted. A lane's rx_clk must run during the 32 core cycles after
a core reset or a realignment, or its rx side misses the clear and keeps its
old code-group sync, and a lane whose clock stops then needs an rx
reset.

An input is taken only once the reset has ended at the
logic behind its port, which is 4 core cycles after core_rst_n rises in the
top and 6 in the partitions, 3 rx_clk cycles after rx_rst_nL rises and 3
ring_clk cycles after ring_rst_n rises.

Floorplan
=========

Utilization is standard-cell area over the core less the macros and their
halos. We plan with an average ASAP7 cell of 0.1 um\ :sup:`2`, which the first
synthesis with scan flops replaces.

Lane partition
--------------

The five delay-line macros stand in a row along the North edge, each with a
pin channel on its West side, where the pins are. They are mirrored about x, so
that the clock, enables and address, which the macro has at the top of its pin
edge, sit just above the rows, and the read data at the top. The rx ports and rx_clk are
on the West edge with the rx logic and elastic buffer behind them. The core
logic fills the rest toward the East edge, which holds core_clk and the
``eb_``, ``smp_``, ``sym_`` and ``cfg_`` pins, with eb_rd_en at mid-height.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
     - derivation
   * - macro band
     - 43.0 um
     - the 42.0 um macros and a 1 um halo below them
   * - least core width
     - 103.6 um
     - five macros of 16.72 um, each with a pin channel of at least 4 um
   * - core width
     - larger of the least width and s
     - s solves s\ :sup:`2` = 43 um x s + A / 0.54, so that the core is
       square where the area allows
   * - core height
     - 43 um + A / (0.54 x width)
     - rounded up to an even number of rows of 0.27 um
   * - outline
     - core + 1.08 um on each side
     -

A is the cell area after the scan swap, counted by the floorplan from the
synthesized netlist. The plan's outline of 110.16 x 110.16 um (400 rows)
corresponds to A = 3,790 um\ :sup:`2`, 1.58 times the estimate of 24,000
cells at 0.1 um\ :sup:`2`. The first synthesis gave 15,539 cells (4,900 of
them flops) and about 2,490 um\ :sup:`2` before the scan swap, which sets the
outline at 105.8 x 96.1 um (348 rows) and 54.3% utilization. The outline was
fixed at RTL freeze at 105.786 x 97.200 um (352 rows); the floorplan derives
105.786 x 99.360 um from the RTL of release 1.4 and keeps the fixed outline. After
routing, release 1.4's partition holds 19,272 placed cells (3,244 um\ :sup:`2`),
481 of them hold buffers, at 60.2% of its row area.

Top
---

The four partitions form a column on the West side, lane 0 north, with
channels of 38 rows (10.26 um, 10.22 to 10.27 um once each partition's origin
is put on the 0.048 um pin pitch) between them, behind a 4 um strip for the port
buffers. East of them lie two columns of window-buffer macros, one macro of
each lane in each column, centred on its partition. The west column is
mirrored so that the pins of both columns face a 16 um logic channel between
them, which holds the write gather and the read select. ``sched``, ``deskew``
and ``regs`` fill a 30 um strip on the East side, with the FFT port flops on
the East edge and ``ring_node`` in a region at its North end. The release
flop is placed and fixed in the channel between lanes 1 and 2, at mid-height
of the column.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
     - derivation
   * - width
     - W + 122.7 um
     - 1.08 margin + 4 strip + W partition + 2 gap + 33.25 macro + 16 logic
       channel + 33.25 macro + 2 gap + 30 strip + 1.08 margin
   * - height
     - 4 H + 32.9 um, and up to an even number of rows
     - 4 partitions, 3 channels of 10.26 um, 0.048 um for the pin pitch and 1.08
       um margins: 422.28 um for H = 97.2 um
   * - macro rows
     - 84.0 um beside each partition
     - H must be at least 84 um plus the macro halo
   * - top logic
     - 12,000 cells estimated
     - 20,962 placed cells (3,476 um\ :sup:`2`) without taps in the first
       placement; after routing, release 1.4 holds 22,468 cells without taps
       (3,621 um\ :sup:`2`), 3,145 of them hold cells

W and H are the partition outline. With the first partitions (105.8 x 96.1 um)
the routed die was 228.5 x 417.4 um; the fixed partitions (105.786 x 97.200 um)
give 228.474 x 422.280 um. The plan's 240 x 485 um assumed partitions
of about 110 x 110 um and wider gaps.

The top's outline is set by the partitions and macros, not by its logic. Its
standard cells fill 12% of the free core at the floorplan and, in release 1.4,
14% after routing, which leaves room for the 256-bit
macro buses and the 64-bit FFT port. The top routes to M7, with M8 and M9 for
power. The partitions route on M1 to M6, and the top's signals to the East
cross the window-buffer macros above their M1 to M4 obstruction.

Power
=====

Each SRAM's model charges 1.345 pJ on every clock edge whatever its enables, 2.86 mW
at 1.0625 GHz for a macro clocked every cycle, and its power is only what that
typical-only model and the fixed 6 and 2 mW a macro state, so every figure below
that includes the SRAMs is an estimate. The plan's 60 mW of logic had those clock
energies in it unseen. Measured by the sign-off on the workload (TT, the workload
run's activity), release 1.2 spent 80 mW of its 192 mW on SRAM clock edges, while
the delay-line macros were accessed in 1.2% of cycles and the window-buffer macros in
4.4%. Release 1.3 clocks each SRAM only for an access, through a clock gate of its
own (see Clock trees).

.. list-table::
   :header-rows: 1

   * - part
     - plan
     - release 1.2, measured
     - release 1.4, measured
   * - window-buffer macros, fixed
     - 8 x 6 mW = 48 mW
     - 48.0 mW
     - 48.0 mW
   * - delay-line macros, fixed
     - 20 x 2 mW = 40 mW
     - 40.0 mW
     - 40.0 mW
   * - SRAMs' own model (clock edges, leakage)
     - \-
     - 83.7 mW (estimate)
     - 5.4 mW (estimate)
   * - clock networks
     - \-
     - 7.7 mW
     - 7.3 mW
   * - registers and combinational logic
     - \-
     - 12.8 mW
     - 13.1 mW
   * - logic, all but the fixed macro power
     - about 60 mW
     - 104.2 mW (estimate)
     - 25.9 mW (estimate)
   * - block
     - about 148 mW
     - 192.2 mW (estimate)
     - 113.9 mW (estimate)
   * - one partition
     - 10 mW of macros and about 13 mW of logic
     - 10 mW fixed, 15.0 mW SRAM model, 3.9 mW logic and clock
     - 10 mW fixed, 0.8 mW SRAM model, 3.9 mW logic and clock

The run record "Release 1.3: where the power goes, and SRAM clocks" breaks each
level down by unit (``flow/power_breakdown.py``). The release 1.4 column is that
script's reading of the sign-off runs of the release build of commit c27e0f6 (run
record "Release 1.4: repairs of the tracker, the scheduler and the link").

The static IR drop limit of 2.5% per rail is shared out between the levels,
because their drops add. A partition gets 0.5% and the top 2.0%. The
partition grid is M1 and M2 rails with M5 and M6 straps, with its supply pins
on M6. The top has M1 and M2 rails in its rows, M5 and M6 straps over each
window-buffer macro to reach its M4 supply pins, M7 straps over the
partitions and macros, and a mesh on M8 and M9. The mesh is fed at the chip's
bumps, VDD and VSS each on a 50 um grid offset by 25 um. Each bump is
modelled by its 16 um pad footprint, as source points on every M9 strap of
its net under the pad, three per strap and 6 um apart. The M9 straps are the
block's supply pins.

.. list-table::
   :header-rows: 1

   * - outline
     - block density
     - partition density
     - scaled drop over a partition
   * - plan (240 x 485 um, partitions 110.16 um)
     - 1.3 W/mm\ :sup:`2`
     - 1.9 W/mm\ :sup:`2`
     - 1.5%
   * - first synthesis (228.5 x 417.4 um, partitions 105.8 x 96.1 um)
     - 1.6 W/mm\ :sup:`2`
     - 2.3 W/mm\ :sup:`2`
     - 1.9%
   * - release 1.4 (228.474 x 422.280 um, partitions 105.786 x 97.200 um),
       measured
     - 1.2 W/mm\ :sup:`2` (113.9 mW)
     - 1.4 W/mm\ :sup:`2` (14.8 mW)
     - 0.24% in the partition and 1.00% at the top, by the sign-off

The drop is scaled from the kit's measured case (1.3% at 1.6 W/mm\ :sup:`2`
with pad-footprint feeds). Both outlines stay within the top's 2.0%, but the
smaller one leaves only 0.1%. The sign-off IR check decides.

Scan
====

Every flop is a scan flop, swapped after the floorplan and stitched by
placement after the first global placement. Once the clock tree stands, the
chains are stitched again in tree order with the same lengths and ports, so
that neighbours share a clock leaf and shift mode needs few hold buffers. Chains never mix clocks, and no
lockup latches are needed, and each holds at most 1,000 flops.

.. list-table::
   :header-rows: 1

   * - level
     - chains
     - scan_in / scan_out bits
   * - lane partition
     - 2 in rx_clk, 6 in core_clk
     - [1:0] rx_clk, [7:2] core_clk
   * - top, lane L
     - the partition's 8
     - [8L+7:8L]
   * - top, own
     - 6 in core_clk, 1 in ring_clk
     - [37:32] core_clk, [38] ring_clk

The chains of one clock domain and level are balanced. At 100 MHz a full
chain shifts in 10 us.

.. list-table::
   :header-rows: 1

   * - domain
     - capacity
     - first synthesis
     - release 1.4
   * - lane rx_clk
     - 2,000
     - 1,290 (2 x 645), most of them the 32 x 34 buffer
     - 1,290 (2 x 645)
   * - lane core_clk
     - 6,000
     - 3,610 (6 x about 602)
     - 3,773 (628 and 5 x 629)
   * - top core_clk
     - 6,000
     - 5,460 (6 x 910)
     - 5,476 (2 x 912 and 4 x 913)
   * - top ring_clk
     - 1,000
     - 139, the ring node and its reset synchronizer
     - 139

The top's core_clk flops did not fit the five chains of the plan (1,092
each), so the top has a sixth core_clk chain and 39 scan ports.

Port and path budgets
=====================

The release path is the one path that deskew fixes to a single cycle. Of the
941 ps period, 28 ps of setup uncertainty, up to 100 ps of clock skew and
about 50 ps of clock-to-output and setup leave about 760 ps for the wire and
repeaters from the release flop to the farthest eb_rd_en port flop, about
165 um away in the first placement. The path is timed as an ordinary
single-cycle path. With ideal clocks the first placement gives arrivals of 361
to 549 ps at the four pins and 206 ps of slack.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - budget (func)
     - left for the top
   * - lane0_data to lane3_ctrl
     - rx_clkL
     - input delay 1,628 ps (40%)
     - 2,319 ps less setup, to the partition's port flop
   * - fft_data, fft_carrier, fft_sow, fft_eow, fft_abort, fft_valid
     - core_clk
     - output delay 612 ps (65%) against the mean clock at the port flops
     - 301 ps for clock-to-output, buffer and wire
   * - fft_credit
     - core_clk
     - input delay 612 ps against the mean clock at the port flop
     - 301 ps less setup
   * - ring_in_data, ring_in_frame, ring_out_data, ring_out_frame
     - ring_clk
     - input and output delay 5,000 ps (50%)
     - 4,700 ps
   * - lane_sync_n
     - core_clk
     - output delay 470.5 ps (50%)
     - 470 ps
   * - scan_in, scan_out
     - the chain's clock
     - input and output delay in shift 40% of the 10 ns period for rx_clk
       chains and 60% for core_clk and ring_clk chains
     - 5,700 ps and 3,700 ps
   * - partition core_clk ports (eb\_, smp\_, sym\_, cfg\_, core_rst_n)
     - core_clk
     - input and output delay 565 ps (60%) at the partition pins
     - 348 ps inside the partition, 565 ps for the top's side

In the first placement, with ideal clocks, the worst FFT output has 158 ps of
slack and fft_credit 194 ps. The lane inputs are referenced to the rx clock
at the block's pin with a minimum delay of 0, while the partition's port flops
see about 250 ps of rx insertion, so the top pads the lane data with hold
cells (625 in the routed top of release 1.4, 1,142 in the first build of release
1.3).

The partition's scan inputs come from the top's scan ports through two port
buffers and no register. Flat timing finds the top register that those ports
count from up to 41 ps ahead of the flops of the latest partition at FF. The port
buffers give back about 13 ps, and the partition repairs its own ports to an 8 ps
margin. To keep 5 ps of flat hold, a scan input must be allowed to arrive
41 - 13 - 8 + 5 = 25 ps before the partition's own mean clock, so the partition's
constraints give scan_in a minimum input delay of -30 ps in both modes. The other
inputs keep more than 80 ps of flat hold and keep a minimum delay of 0. Flat timing
must keep at least 5 ps of hold at every corner and mode.

lane_sync_n is a level that the transmitter synchronizes, and only its low
time matters, so half the period is left to the chip's wiring to the PHY. scan_en is constant within each
mode and set by case analysis. Ports are driven by BUFx4_ASAP7_75t_R and
loaded with 5 fF.

RTL freeze
==========

The RTL is frozen at commit f938c9f. At 54% starting utilization the partition's
outline is 105.786 x 97.200 um (10,282 um\ :sup:`2`) and the top's 228.474 x
422.280 um (96,480 um\ :sup:`2`), as the floorplan rules above derive them from the
synthesized netlists. A later RTL change needs a reason from a report, a review or
a failing test, and its record in the run folder.
