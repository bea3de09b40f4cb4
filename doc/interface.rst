=========================
Beardfish-SYNC interface
=========================

This note gives what is seen at the ports of both levels and in the registers.
The top's outputs take their reset values at most 5 core cycles after
core_rst_n falls (lane_sync_n low, fft_valid, fft_sow, fft_eow and fft_abort
0), and ring_out_frame is 0 at most 4 ring_clk cycles after ring_rst_n falls.
Each output is driven from a flop, and each input goes to a flop before any
other logic except the hold-fix buffers (scan ports aside). Cycle counts are
of the port's clock, and cycle 0 is the cycle in which the input is seen at
the pin.

Top ports
=========

.. list-table:: ``bfsync``
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - clock
     - function
   * - rx_clk0 to rx_clk3
     - in
     - 1
     - West
     -
     - recovered clock of lane L, 245.76 MHz
   * - rx_rst_n0 to rx_rst_n3
     - in
     - 1
     - West
     - asynchronous
     - rx reset of lane L, active low
   * - lane0_data to lane3_data
     - in
     - 32
     - West
     - rx_clkL
     - PHY word of lane L
   * - lane0_ctrl to lane3_ctrl
     - in
     - 4
     - West
     - rx_clkL
     - control flag per octet of lane L
   * - lane_sync_n
     - out
     - 1
     - West, between lanes 1 and 2
     - core_clk
     - JESD204B synchronization request to all transmitters, low to request
   * - core_clk
     - in
     - 1
     - East
     -
     - core clock, 1.0625 GHz
   * - core_rst_n
     - in
     - 1
     - East
     - asynchronous
     - core reset, active low
   * - fft_data
     - out
     - 64
     - East
     - core_clk
     - sample pair, earlier sample in [31:0]
   * - fft_carrier
     - out
     - 4
     - East
     - core_clk
     - lane in [3:2], slot in [1:0]
   * - fft_sow
     - out
     - 1
     - East
     - core_clk
     - first pair of a window
   * - fft_eow
     - out
     - 1
     - East
     - core_clk
     - last transfer of a window
   * - fft_abort
     - out
     - 1
     - East
     - core_clk
     - the window is to be discarded (with fft_eow)
   * - fft_valid
     - out
     - 1
     - East
     - core_clk
     - a transfer in this cycle
   * - fft_credit
     - in
     - 1
     - East
     - core_clk
     - one credit returned in this cycle
   * - ring_clk
     - in
     - 1
     - North
     -
     - register-ring clock, 100 MHz
   * - ring_rst_n
     - in
     - 1
     - North
     - asynchronous
     - ring reset, active low
   * - ring_in_data
     - in
     - 8
     - North
     - ring_clk
     - frame byte from the ring
   * - ring_in_frame
     - in
     - 1
     - North
     - ring_clk
     - ring_in_data holds a frame byte
   * - ring_out_data
     - out
     - 8
     - North
     - ring_clk
     - frame byte to the ring
   * - ring_out_frame
     - out
     - 1
     - North
     - ring_clk
     - ring_out_data holds a frame byte
   * - scan_en
     - in
     - 1
     - South
     -
     - scan shift enable, 1 in mode ``shift``
   * - scan_in
     - in
     - 39
     - South
     - the chain's clock
     - [8L+7:8L] lane L, [37:32] top core_clk, [38] top ring_clk
   * - scan_out
     - out
     - 39
     - South
     - the chain's clock
     - as scan_in, tied low in the RTL and connected when the chains are
       stitched

The lane ports are ordered lane 0 north to lane 3 south, each group beside
its partition.

Lane partition ports
====================

.. list-table:: ``bfsync_lane``
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - clock
     - function
   * - rx_clk
     - in
     - 1
     - West
     -
     - recovered clock
   * - rx_rst_n
     - in
     - 1
     - West
     - asynchronous
     - rx reset, active low, taken by the first synchronizer flop
   * - rx_data
     - in
     - 32
     - West
     - rx_clk
     - PHY word
   * - rx_ctrl
     - in
     - 4
     - West
     - rx_clk
     - control flag per octet
   * - core_clk
     - in
     - 1
     - East
     -
     - core clock
   * - core_rst_n
     - in
     - 1
     - East
     - core_clk
     - core reset from a top flop, active low, synchronous
   * - eb_rd_en
     - in
     - 1
     - East, mid-height
     - core_clk
     - common read enable from the release flop
   * - eb_realign
     - in
     - 1
     - East
     - core_clk
     - realignment pulse, one cycle
   * - eb_ready
     - out
     - 1
     - East
     - core_clk
     - the /R/ word has reached the read pointer, held until the next
       clear
   * - eb_level_ok
     - out
     - 1
     - East
     - core_clk
     - read-side fill of at least 4
   * - eb_cgs
     - out
     - 1
     - East
     - core_clk
     - code-group sync, synchronized
   * - eb_event
     - out
     - 5
     - East
     - core_clk
     - one-cycle event pulses: [0] overflow, [1] underflow, [2] /A/ off
       the multiframe count, [3] loss of code-group sync, [4] rx reset
   * - eb_fill
     - out
     - 6
     - East
     - core_clk
     - read-side fill level, 0 to 32
   * - smp_valid
     - out
     - 1
     - East
     - core_clk
     - a data-phase lane word
   * - smp_data
     - out
     - 32
     - East
     - core_clk
     - the word, I in [31:16], Q in [15:0]
   * - smp_index
     - out
     - 16
     - East
     - core_clk
     - its data-phase word index
   * - sym_valid
     - out
     - 1
     - East
     - core_clk
     - a tracker event in this cycle
   * - sym_kind
     - out
     - 2
     - East
     - core_clk
     - 0 mark, 1 ok verdict, 2 bad verdict
   * - sym_index
     - out
     - 16
     - East
     - core_clk
     - word index of the prefix's first sample
   * - sym_long
     - out
     - 1
     - East
     - core_clk
     - the prefix is long
   * - sym_lock
     - out
     - 1
     - East
     - core_clk
     - the carrier is locked
   * - sym_known
     - out
     - 1
     - East
     - core_clk
     - 0 on every mark, because every mark gets a verdict (a 1 would tell
       the scheduler that no verdict follows)
   * - sym_numerology
     - out
     - 2
     - East
     - core_clk
     - numerology in force for this mark
   * - sym_offset
     - out
     - 6
     - East
     - core_clk
     - time-advance offset in samples in force for this mark
   * - cfg_req
     - in
     - 1
     - East
     - core_clk
     - register access, one cycle
   * - cfg_write
     - in
     - 1
     - East
     - core_clk
     - 1 for a write, with cfg_req
   * - cfg_addr
     - in
     - 8
     - East
     - core_clk
     - byte address, with cfg_req
   * - cfg_wdata
     - in
     - 32
     - East
     - core_clk
     - write data, with cfg_req
   * - cfg_ack
     - out
     - 1
     - East
     - core_clk
     - access done, one cycle
   * - cfg_rdata
     - out
     - 32
     - East
     - core_clk
     - read data, with cfg_ack
   * - scan_en
     - in
     - 1
     - South
     -
     - scan shift enable
   * - scan_in
     - in
     - 8
     - South
     - the chain's clock
     - [1:0] rx_clk chains, [7:2] core_clk chains
   * - scan_out
     - out
     - 8
     - South
     - the chain's clock
     - as scan_in, tied low in the RTL

eb_event, eb_ready, eb_cgs, eb_level_ok, eb_fill, smp_valid, sym_valid and
cfg_ack are 0 during the partition's core reset, which starts 2 core cycles
after the top's. While the buffer is held off
after a reset or a realignment, eb_rd_en is ignored, eb_ready, eb_level_ok,
eb_cgs and eb_fill are 0, and no event is reported except the single rx-reset
pulse. Overflow, /A/ and loss-of-sync events may come as often as one per
rx_clk cycle, and each gives a pulse.

Counted from the cycle in which the partition's read-enable input flop is set,
a data-phase word is on ``smp_`` in cycle 3 and its mark, if it starts a prefix, on
``sym_`` in cycle 12, which is the partition's share of the mark-latency bound.
eb_level_ok is 1 exactly when eb_fill of the cycle before was at least 4. After
the cycle in which the partition samples eb_realign, its rx side takes words
again from the second or third rx_clk edge after core cycle 28, depending on
the phase of the two clocks.

Formats
=======

Lane word
---------

.. list-table:: PHY word (rx_data, rx_ctrl)
   :header-rows: 1

   * - bits
     - octet
     - control flag
   * - [31:24]
     - 0, earliest in time
     - rx_ctrl[3]
   * - [23:16]
     - 1
     - rx_ctrl[2]
   * - [15:8]
     - 2
     - rx_ctrl[1]
   * - [7:0]
     - 3, latest
     - rx_ctrl[0]

The control characters are /K/ (0xBC), /R/ (0x1C), /A/ (0x7C), /F/ (0xFC)
and /Q/ (0x9C), each with its flag set. Code-group sync is gained on a word
of four /K/ after the lane's last clear. It is lost on a flagged octet of any
other value, and on a /K/ inside an aligned frame. The first /R/ after
code-group sync, in byte lane p, starts frame 0 of the ILAS, and each later
frame is octets p to 3 of one word followed by octets 0 to p - 1 of the
next.

An aligned frame holds one sample, I in [31:16] and Q in [15:0], both two's
complement, octet 0 in [31:24]. Frames are counted from the /R/ frame, 32 to
a multiframe. The ILAS is frames 0 to 127, and its content other than the
control characters is not checked. The following are /A/ errors
(eb_event[2]):

* an /R/ other than in octet 0 of frame 0 of a multiframe, or any /R/ in the
  data phase
* an /A/ other than in octet 3 of frame 31 of a multiframe
* an /F/ other than in octet 3

In the data phase an /F/ in octet 3, or an /A/ in octet 3 of frame 31, is
replaced by octet 3 of the previous frame as restored. For the first data
frame that is the /A/ (0x7C) that ends the ILAS. /Q/ is accepted anywhere.

The data-phase word index (smp_index, sym_index) counts from 0 at the first
word after the ILAS and wraps at 65,536. Word i carries slot i[1:0] and is
sample i[15:2] of that slot.

Tracker events
--------------

A ``sym_`` event is valid for the one cycle in which sym_valid is 1. Its
carrier is slot sym_index[1:0].

.. list-table::
   :header-rows: 1

   * - sym_kind
     - event
     - sym_index
     - other fields
   * - 0
     - mark, a prefix starts
     - word index of the prefix's first sample
     - sym_long, sym_lock, sym_known, sym_numerology and sym_offset in
       force for this symbol
   * - 1
     - ok verdict, the window of that mark is placed right
     - the sym_index of the mark judged
     - no meaning
   * - 2
     - bad verdict, the window of that mark must not be used (misplaced,
       long prefix, missed peak, counter correction or carrier clear)
     - the sym_index of the mark judged
     - no meaning

A mark leaves the partition within the latency given in the Beardfish-SYNC
specification, section Mark latency. The mark sent on lock, and the one sent
when the long prefix is identified, points at a prefix that began 7 samples
(28 lane words) before the sample that confirmed the peak, or more after a
tied peak, and leaves within the same latency of that sample. The mark of
symbol 1 after a long prefix found by the probe is sent on the 8th sample of
symbol 1 and points 7 samples back. Each mark sent with sym_lock at 1 gets
exactly one verdict, unless a realignment intervenes. An ok verdict is sent on
the 34th sample of the following symbol (position 33), and a bad one there or
on its 10th sample (position 9). A judgement that corrects the counter,
suspects a long prefix or clears lock, and a probe that finds a long prefix,
send the bad verdict for the mark of the current symbol at once, on the
carrier's next sample. When the tracker
corrects its counter it sends a bad verdict for the mark sent under the old
count, and sends that mark again from the corrected count one sample later,
with a verdict of its own. A carrier clear sends a bad verdict for each mark
still owed one. A partition sends at most one event per cycle and never drops
one.

FFT transfer
------------

.. list-table::
   :header-rows: 1

   * - field
     - pair transfer
     - abort transfer
   * - fft_valid
     - 1
     - 1
   * - fft_data[31:0]
     - earlier sample, I in [31:16], Q in [15:0]
     - 0
   * - fft_data[63:32]
     - later sample, I in [63:48], Q in [47:32]
     - 0
   * - fft_carrier
     - {lane, slot}
     - {lane, slot}
   * - fft_sow
     - 1 on the first pair of the window
     - 0
   * - fft_eow
     - 1 on the last pair of the window
     - 1
   * - fft_abort
     - 0
     - 1

A window is N consecutive samples of one carrier, sent as N / 2 pair
transfers in order, from fft_sow to fft_eow. Transfers of different carriers
interleave freely, and fft_carrier tells them apart. An abort ends a window
that has sent fft_sow and has not ended, and the engine then discards that
window. In a cycle without a transfer fft_sow, fft_eow and fft_abort are 0,
and fft_data and fft_carrier hold their last values, which the engine
ignores.

Credits. The scheduler's count starts at 32 when core reset ends. A transfer,
pair or abort, takes one credit, and each cycle with fft_credit at 1 returns
one. The engine returns one credit per transfer, abort included. The scheduler
makes no transfer with a count of 0. fft_credit is ignored during core reset.

Ring frame
----------

A frame is 7 bytes, each with the frame flag at 1, in consecutive ring_clk
cycles.

.. list-table::
   :header-rows: 1

   * - byte
     - bits
     - content
   * - 0
     - [7] write, [6] done, [5] error, [4:0] hop
     - command and status
   * - 1, 2
     - address [15:8], [7:0]
     - byte address, [1:0] = 0
   * - 3 to 6
     - data [31:24] to [7:0]
     - write data, or read data in the answer

* A frame with done at 1 is forwarded unchanged. A frame with done at 0 and a
  hop count other than 0 is forwarded with the hop count less 1.
* A frame with done at 0 and hop at 0 is served. The answer has done at 1,
  error at 0 and the same command and address. A read answer holds the read
  data, and a write answer returns the write data.
* While the node sees the core in reset, it answers each frame that it
  serves with done and error at 1 and makes no access, also one whose request
  was already issued.
* The node holds one frame at a time. It is busy from the last byte of a
  frame until the last byte of its answer or forwarded copy has left, and it
  drops a frame whose first byte arrives while it is busy. A frame whose first
  byte arrives in the last two cycles before that byte may be taken or
  dropped. The ring master leaves at least 24 ring_clk cycles between frame
  starts, and then no frame is dropped. There is no drop counter, and the master sees the missing
  answer.
* After a ring reset the node takes a frame only after ring_in_frame has been
  0 for a cycle, so a frame already under way is dropped. A frame whose first
  byte is at the pin in cycle 3 after ring_rst_n rises may be taken or
  dropped, and one from cycle 4 on is taken. A frame cut short is
  dropped. ring_out_data is 0 between frames.

A forwarded frame starts 2 cycles after the cycle in which its last byte was
sampled. A served frame starts about 6 cycles after it, and at most 10, except
within 48 core cycles (45 ns) of the end of a core reset, when ``regs`` takes
no request.

Register access
===============

Ring addresses
--------------

.. list-table::
   :header-rows: 1

   * - address
     - target
   * - 0x0000 to 0x001F
     - top registers
   * - 0x1000 + 0x1000 x L + A, A from 0x00 to 0xFF
     - lane L register A, through the lane's ``cfg_`` port
   * - any other
     - unmapped

Reads of unmapped addresses and of unused bits return 0. Writes to read-only
or unmapped addresses are ignored and still answered. All registers reset
with core reset alone.

Top registers
-------------

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - bits
     - reset
   * - 0x000
     - ID
     - RO
     - [31:0] 0xBF5C_0001
     - 0xBF5C_0001
   * - 0x004
     - LANE_ENABLE
     - RW
     - [3:0] lane enable, bit L for lane L
     - 0xF
   * - 0x008
     - LINK_STATUS
     - RO
     - [1:0] deskew state (0 SYNC, 1 WAIT, 2 RUN), [2] lane_sync_n, [7:4]
       code-group sync per lane, [11:8] ready per lane
     - 0
   * - 0x00C
     - REALIGN_CAUSE
     - RW1C
     - [5L+4:5L] sticky causes of lane L, bit order as eb_event
     - 0
   * - 0x010
     - REALIGN_COUNT
     - RO
     - [15:0] realignment events, saturating
     - 0
   * - 0x014
     - OVERRUN
     - RW1C
     - [15:0] sticky overrun per carrier, bit 4 x lane + slot
     - 0
   * - 0x018
     - SKIP_COUNT
     - RO
     - [15:0] marks skipped, wrapping
     - 0
   * - 0x01C
     - CREDIT_COUNT
     - RO
     - [5:0] credits held, 0 to 32. A transfer's credit leaves the count at
       least 3 cycles before the transfer is at the port, and a returned credit
       counts from the second cycle after fft_credit.
     - 32

A cause bit is set for an enabled lane whose event arrives while ``deskew``
is in WAIT or RUN. A change of LANE_ENABLE is a realignment event without a
cause bit. A write of the current value changes nothing.

Lane registers
--------------

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - bits
     - reset
   * - 0x00
     - LANE_ID
     - RO
     - [3:0] CARRIERS, [15:8] 0xB5
     - 0xB504
   * - 0x04
     - LANE_STATUS
     - RO
     - [0] code-group sync, [1] ready, [2] level ok, [13:8] fill
     - 0
   * - 0x08
     - EVENT_COUNT
     - RO
     - [15:0] cycles with an event pulse of this lane, saturating
     - 0
   * - 0x10 + 4c
     - CARRIER_CFG c
     - RW
     - [1:0] numerology, [7:2] time-advance offset in samples, [8] enable
     - 0x102 (60 kHz, offset 0, enabled)
   * - 0x20 + 4c
     - CARRIER_STATUS c
     - RO
     - [0] lock, [1] symbol index known, [12:8] symbol number, [31:16]
       marks emitted, wrapping
     - 0

A write to CARRIER_CFG c that changes any of its fields clears carrier c's
timing state in the cycle in which the new values take effect. A write of the
same values changes nothing. Addresses with [1:0] other than 0 are unmapped
in a lane.

Lane register access
--------------------

A request is one cycle of cfg_req with cfg_write, cfg_addr and cfg_wdata.
cfg_ack is 1 for one cycle, exactly 4 cycles later, with cfg_rdata. The next
request may come in the cycle after cfg_ack. No request is taken during the
partition's core reset, and none is acknowledged.

Concurrent requests
===================

.. list-table::
   :header-rows: 1

   * - requests that meet
     - outcome
   * - a read and a pending write on one window-buffer macro
     - the read goes first and the write waits. A write that has waited 16
       cycles raises its macro's urgent flag, the scheduler does not read
       that macro in the next cycle, and the write is done then. The lane's
       next pair word completes about 34 cycles later, and no word is lost.
   * - two or more carriers ready in one cycle
     - one read or abort per cycle, round-robin over the ready carriers. A
       carrier is picked at most once every 4 cycles.
   * - fft_credit and a transfer in one cycle
     - both apply, and the count is unchanged
   * - an abort with no credit
     - the abort waits, pending for its carrier, and takes the next credit
       that the arbitration gives that carrier. The carrier's next window may
       open meanwhile but sends nothing, not even a priming read, until the
       abort has gone. That window may then be dropped as an overrun.
   * - an abort and a pair of another carrier in one cycle
     - one transfer per cycle, by the same round-robin
   * - a CARRIER_CFG write that changes a carrier while its window is open
     - a window whose verdict was ok finishes under the N, L and offset of
       its descriptor. A window still waiting for a verdict gets a
       bad verdict from the clear and ends with an abort. The carrier's sums,
       peak search, lock and counter clear, and its next window waits until it
       locks again.
   * - a mark that was sent before such a write
     - its descriptor keeps the values that the mark carried
   * - a realignment event during a window
     - the window gets an abort (waiting for a credit if needed), unless the
       transfer issued in the same cycle was its last pair. Windows not
       started and next descriptors are dropped without a transfer.
       All carriers restart acquisition, and no window opens until it has
       locked again on the new data phase.
   * - a realignment event and a pending verdict
     - the verdict is dropped with its window
   * - a mark whose window starts at or before the last sample of the
       carrier's latest window, or that finds the next descriptor taken
     - the mark is skipped and SKIP_COUNT counts it
   * - an overrun and the window's last pair in one cycle
     - a pair already sent stays sent. The abort replaces only pairs not yet
       sent. The carrier's overrun bit may be set although the window
       completed.
   * - a ring access that meets a core reset
     - the order is free, with three outcomes: answered with error and no
       effect, done after the reset with error 0, or done before the reset
       with error 0 (its effect then cleared by the reset). A read answered
       with error 0 returns correct data. A request that the node raises
       while it sees the core in reset is always answered with error.
   * - a ring access during a ring reset
     - the frame is cut or dropped, and no answer is sent. An access whose
       request reached ``regs`` completes there (a lane write included).
   * - a lane register access during the lane's rx reset
     - served normally, because the registers are in core_clk
   * - an RW1C write and a new event on the same bit
     - the bit stays set
   * - an event while ``deskew`` is in SYNC
     - no new realignment and no cause bit. The lane must regain
       code-group sync in any case.
   * - a LANE_ENABLE write in any state
     - a realignment event if the value changes, also in SYNC
   * - overflow and underflow counts while a hold-off flag is set
     - none are counted
   * - a frame that starts while the ring node is busy
     - dropped, without an answer
   * - words of a disabled lane
     - still read and written to the window buffer. The carriers of a
       disabled lane must be disabled in CARRIER_CFG, or their windows go to
       the FFT port.
