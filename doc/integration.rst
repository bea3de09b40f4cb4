==================================
Beardfish-SYNC integration notes
==================================

Beardfish-SYNC (``bfsync``) is one hard block that serves the four
JESD204B-style lanes of one link, and the chip places four of them for its 16
lanes. Its four lane partitions (``bfsync_lane``, instances ``u_lane0`` to
``u_lane3``) are hardened inside it, so the chip sees one macro of 228.474 x
422.280 um. The chip needs only the top's views. The partition's views are
delivered for timing the block flat and for reading the partition's own
constraints.

The figures below come from the layouts of release 1.4 (commit c27e0f6), built
from the RTL of commit a4122aa, and each measured figure names the run that gave it.
Both levels were laid out in that release build. Ports, register maps and transfer
formats are in Beardfish-SYNC interface, and the derivations behind the budgets are in the
Beardfish-SYNC specification.

Pins
====

Positions are the pin centres, in um from the block's South-West corner, along
the edge named. Every signal pin is a single shape on the layer given. They are
read from the hand-off LEF abstracts of both levels, as ``make handoff`` wrote them
on the release build.

.. list-table:: Top, 228.474 x 422.280 um
   :header-rows: 1

   * - pins
     - edge
     - layer
     - position
   * - lane0_data, lane0_ctrl, rx_clk0, rx_rst_n0
     - West
     - M4
     - 336.2 to 349.8
   * - lane1_data, lane1_ctrl, rx_clk1, rx_rst_n1
     - West
     - M4
     - 228.8 to 242.4
   * - lane_sync_n
     - West
     - M4
     - 213.8
   * - lane2_data, lane2_ctrl, rx_clk2, rx_rst_n2
     - West
     - M4
     - 121.3 to 134.9
   * - lane3_data, lane3_ctrl, rx_clk3, rx_rst_n3
     - West
     - M4
     - 13.8 to 27.5
   * - fft_data, fft_carrier, fft_sow, fft_eow, fft_abort, fft_valid
     - East
     - M4
     - 198.3 to 223.5
   * - core_clk, fft_credit
     - East
     - M4
     - 211.2, 234.2
   * - core_rst_n
     - East
     - M4
     - 178.4
   * - ring_clk, ring_rst_n, ring_in_data, ring_in_frame, ring_out_data,
       ring_out_frame
     - North
     - M5
     - 197.1 to 204.8
   * - scan_in, scan_out
     - South
     - M5
     - 6.0 to 226.1
   * - scan_en
     - South
     - M5
     - 110.8
   * - VDD, VSS
     - M9 straps over the whole block
     - M9
     -

.. list-table:: Lane partition, 105.786 x 97.200 um
   :header-rows: 1

   * - pins
     - edge
     - layer
     - position
   * - rx_clk, rx_rst_n, rx_data, rx_ctrl
     - West
     - M4
     - 12.8 to 26.4
   * - core_clk
     - East
     - M4
     - 24.5
   * - eb_ready, eb_level_ok, eb_cgs, eb_event, eb_fill, eb_realign
     - East
     - M4
     - 30.6 to 35.4
   * - eb_rd_en
     - East
     - M4
     - 48.6
   * - smp_valid, smp_data, smp_index
     - East
     - M4
     - 2.4 to 22.6
   * - sym_valid, sym_kind, sym_index, sym_long, sym_lock, sym_known,
       sym_numerology, sym_offset
     - East
     - M4
     - 4.5 to 42.1
   * - core_rst_n, cfg_req, cfg_write, cfg_addr, cfg_ack, cfg_rdata
     - East
     - M4
     - 23.2 to 42.2
   * - cfg_wdata
     - East
     - M4
     - 2.0 to 95.1
   * - scan_in, scan_en, scan_out
     - South
     - M5
     - 2.0 to 2.7, 42.4, 83.4 to 85.1
   * - VDD, VSS
     - M6 straps over the whole partition
     - M6
     -

The block routes its signals on M1 to M7 and the partitions on M1 to M6. M8
and M9 carry the power mesh, which the chip's mesh continues over the block.
The chip routes no signals over the block.

Clocks
======

All clocks are asynchronous to each other, and the chip times no path between
them. The constraints carry the uncertainty of each clock, which must cover
the source's jitter and the chip's own uncertainty up to the block's pin.

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - frequency
     - setup / hold uncertainty in the constraints
   * - core_clk
     - chip PLL, East edge
     - 1.0625 GHz (941 ps)
     - 28.3 / 8 ps
   * - rx_clk0 to rx_clk3
     - PHY, one per lane, West edge
     - 245.76 MHz (4,069 ps), one frequency, unrelated phases
     - 122.1 / 8 ps
   * - ring_clk
     - register-ring master, North edge
     - 100 MHz
     - 300 / 8 ps

In mode ``shift`` every clock pin runs at 100 MHz with 300 ps of setup
uncertainty, and scan_en is 1.

Insertion
---------

The table gives the clock tree delay from each clock pin to the registers, as
the delivered timing views of release 1.4 state it (min and max clock tree path,
rising edge, the first entry of each table, at 0 ps transition at the pin). Timed
flat at SS by the own checks on the release build of commit c27e0f6, on the
sign-off's parasitics, the routed top measures 490.2 ps from the core_clk pin to its
latest flop against the 595 ps limit, with 47.1 ps of skew and 102.2 ps from the
latest late to the earliest early arrival. At the top, core_clk runs on a repeated
H trunk to a BUFx16f_ASAP7_75t_L at each partition's pin, and the top's own
registers, on one spine per region, are centred 17 ps ahead of each partition's
latest register as the partition's view gives it. Every SRAM of the block
is clocked through a clock gate of its own, only in the cycles with an access.

.. list-table:: Insertion in ps, least / greatest
   :header-rows: 1

   * - pin
     - SS
     - TT
     - FF
   * - top core_clk
     - 304.1 / 459.9
     - 226.3 / 347.7
     - 182.3 / 284.1
   * - top rx_clk0 to rx_clk3
     - 195.9 / 238.0
     - 140.1 / 171.7
     - 107.7 / 133.9
   * - top ring_clk
     - 148.1 / 159.4
     - 103.6 / 111.7
     - 77.5 / 84.3
   * - partition core_clk
     - 188.3 / 249.6
     - 139.8 / 184.5
     - 111.0 / 147.4
   * - partition rx_clk
     - 165.7 / 207.0
     - 118.8 / 149.9
     - 91.6 / 117.4

ring_clk's two clock gates take its clock from the root of its tree, and a delay
chain in front of the ungated registers balances them: 2.5 ps of skew at SS in
release 1.4 (127.2 ps in release 1.2). ring_clk runs at 100 MHz, and its hold is
repaired in the flow.

The four rx clocks of the top differ by less than 0.1 ps.

The port budgets count from the mean clock arrival at the registers of each
clock, which the hand-off SDC names through a reference pin. At the top these
are its own registers, since the partitions are macros there. The table gives
that mean, with derates, as the sign-off's clocks check measures it over the
registers at ports in the sign-off runs of the release build of commit c27e0f6.
The top has no registers on the rx clocks, so the lane inputs count from the clock
at the block's pin.

.. list-table:: Mean clock arrival at the registers in ps
   :header-rows: 1

   * - clock
     - SS
     - TT
     - FF
   * - top core_clk
     - 441.0
     - 323.0
     - 256.2
   * - top ring_clk
     - 163.6
     - 114.0
     - 85.4
   * - partition core_clk
     - 230.7
     - 169.5
     - 134.3
   * - partition rx_clk
     - 205.5
     - 147.2
     - 114.0

What the chip supplies
----------------------

* core_clk at 1.0625 GHz from the chip PLL. The FFT port budget of 612 ps each
  way counts from the mean core_clk arrival at the top's registers (441.0 ps
  after the pin at SS), so the chip must balance the FFT
  engine's clock against that arrival.
* rx_clkL from the PHY, with lane L's data. The data at the block's pins must
  change no earlier than the rx_clkL edge at the pin (input delay 0) and be
  stable 1,627.6 ps after it (40% of the period). The block pads the lane data
  for its own rx insertion. The PHY must keep a lane's clock running during
  that lane's reset and for 32 core cycles after a core reset or a
  realignment, or the lane keeps a stale code-group sync and needs an rx
  reset.
* ring_clk at 100 MHz from the ring master, with its frames spaced by at least
  24 ring_clk cycles (Beardfish-SYNC interface, section Ring frame).

Port budgets
============

The top's budgets are in the Beardfish-SYNC specification, section Port and path
budgets. The partition's budgets below bind the top's side of each boundary
path. Every delay counts from the mean clock arrival at the partition's
registers of that clock. Each minimum delay is 0, except on scan_in, which has
a minimum input delay of -30 ps in both modes. The scan inputs reach the
partition from the top's scan ports through port buffers alone, so the
partition repairs hold on them for data up to 30 ps early. Inputs are driven by
BUFx4_ASAP7_75t_R and outputs are loaded with 5 fF.

.. list-table:: Lane partition, maximum delays in ps
   :header-rows: 1

   * - ports
     - clock
     - func
     - shift
   * - rx_data, rx_ctrl (in)
     - rx_clk
     - 1,627.6 (40%)
     - 4,000
   * - core_rst_n, eb_rd_en, eb_realign, cfg_req, cfg_write, cfg_addr,
       cfg_wdata (in)
     - core_clk
     - 564.6 (60%)
     - 6,000
   * - eb_ready, eb_level_ok, eb_cgs, eb_event, eb_fill, smp\_, sym\_,
       cfg_ack, cfg_rdata (out)
     - core_clk
     - 564.6 (60%)
     - 6,000
   * - scan_in[1:0], scan_out[1:0]
     - rx_clk
     - 1,627.6
     - 4,000
   * - scan_in[7:2], scan_out[7:2]
     - core_clk
     - 564.6
     - 6,000
   * - scan_en (in)
     - core_clk
     - 376.4 (40%)
     - 4,000
   * - rx_rst_n (in)
     - rx_clk
     - at most 941 to its synchronizer, no hold check
     - the same

The top thus has 564.6 ps from its launching clock edge to a partition input,
and the partition keeps the rest of the period less uncertainty, 348 ps. The
release path from the top's read-enable flop to the four eb_rd_en pins is the
one path that must reach all four partitions in the same core cycle.

Resets
======

The resets are active low and may be asserted and released asynchronously, in
any order and any combination. The block needs no reset sequence. Each reset
must be held for its minimum length with its clock running (Beardfish-SYNC
specification, section Resets).

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - inputs taken again
     - alone it clears
   * - core_rst_n
     - 32 core_clk cycles (30 ns)
     - 4 core cycles after it rises in the top, 6 in the partitions
     - all core_clk state of the top and the partitions, registers included,
       and the FFT engine's port for this block
   * - rx_rst_nL
     - 4 rx_clkL cycles (16.3 ns)
     - 3 rx_clkL cycles after it rises
     - lane L's rx logic and buffer write side, and starts a realignment of
       all lanes
   * - ring_rst_n
     - 4 ring_clk cycles (40 ns)
     - 3 ring_clk cycles after it rises
     - the ring node, and cuts any frame in flight. The register file keeps
       its values.

core_rst_n must also reset this block's port in the FFT engine, so that both
ends restart with the full credit count. The engine's port must be out of
reset before the block's first transfer after the reset. That transfer follows
a full synchronization request and a new ILAS, so a port that leaves reset
within 96 core cycles of core_rst_n rising meets it.

Link and sync request
=====================

lane_sync_n is the one synchronization request of the link, low to request.
The chip routes it to the SYNC~ inputs of the four transmitters, which
synchronize it into their own clocks.

* It is low from core reset for at least 96 core cycles (90 ns) and until each
  enabled lane reports fresh code-group sync, and again after each realignment
  event in any enabled lane.
* Its output budget is 470.5 ps (50% of the core period), since only its low
  time matters to the transmitters.
* While it is low the transmitters send /K/. From the next multiframe boundary
  after it rises they send a four-multiframe ILAS, with frames of four octets,
  multiframes of 32 frames, JESD204B character replacement and scrambling off.
* The lane skew at the block's pins must stay within the 16 words of the
  elastic buffer set aside for it (Beardfish-SYNC specification, section
  Elastic buffer).

FFT engine port
===============

The block sends one transfer per core cycle at most, a pair of samples or an
abort, with fft_valid. The formats are in Beardfish-SYNC interface, section
FFT transfer.

* Credits. The block's count is 32 when core reset ends. Each transfer, pair
  or abort, takes one credit, and each cycle with fft_credit at 1 returns one.
  The engine must return one credit per transfer, abort included, and have
  room for 32 transfers of this block.
* Abort. fft_abort comes with fft_eow and ends a window that has sent
  fft_sow. The engine discards that window. An abort follows a bad verdict,
  an overrun or a realignment.
* Credit gap. The block keeps its windows whole through a credit gap of up to
  1,016 samples of a carrier (16.5 us, 17,570 core cycles), counted with all
  open windows up to date. A window that waits for its verdict has held its
  last pair for the offset plus 34 samples, and the hold counts against the
  gap, so at offset 63 it is kept whole through 919 samples (14.96 us). A
  longer gap ends the open windows with aborts and sets their overrun bits.
* Reset. The engine's port for this block is reset by core_rst_n, as above.

Scan
====

Every flop is a scan flop. Chains never mix clocks and have no lockup latches.
They shift at 100 MHz with scan_en at 1, and scan_en is held at 0 in
functional operation. Each scan flop passes on the complement of what it
holds, so a chain of odd length delivers its pattern inverted. The lengths are
those of the stitched layouts (``scan_chains.txt`` of each level's build).

.. list-table::
   :header-rows: 1

   * - scan_in / scan_out bits
     - where
     - clock
     - flops per chain
   * - [8L], [8L+1]
     - lane L, its chains 0 and 1
     - rx_clkL
     - 645, 645
   * - [8L+2] to [8L+7]
     - lane L, its chains 2 to 7
     - core_clk
     - 628, then 629 each
   * - [37:32]
     - top
     - core_clk
     - 912, 913, 913, 912, 913, 913
   * - [38]
     - top
     - ring_clk
     - 139

The partition's chains leave through its own scan_in and scan_out bits [7:0],
and the top connects lane L's to bits [8L+7:8L] of its South ports.

In shift the top's scan ports take the budgets of the Beardfish-SYNC
specification, section Port and path budgets. In func they carry nothing, and
their delays are 20% of the chain clock's functional period: 813.8 ps on the rx
chains, 188.2 ps on the core_clk chains and 2,000 ps on the ring_clk chain.

Power
=====

The supply is VDD and VSS, 0.70 V nominal. The grid is built as follows.

* Partition: M1 and M2 rails, M5 and M6 straps at 5.4 um, and its supply pins
  on M6.
* Top: M1 and M2 rails in its own rows, M5 and M6 straps over each
  window-buffer macro to reach its M4 supply pins, M7 straps at 10.8 um over
  the partitions and macros, and a mesh of 1.6 um straps at 8 um on M8 and
  M9. The M9 straps are the block's supply pins.
* Bumps. VDD bumps stand at (25 + 50i, 25 + 50j) um and VSS bumps at
  (50 + 50i, 50 + 50j) um from the block's South-West corner. Each is modelled
  by its 16 um pad as three source points, 6 um apart, on each M9 strap of its
  net under the pad, 408 points in all. The chip's bumps must keep this
  pattern, or the block's IR drop must be judged again with the chip's.

The 2.5% static drop allowed per rail is shared out between the levels,
because their drops add.

.. list-table::
   :header-rows: 1

   * - level
     - share
     - static drop
     - run
   * - lane partition
     - 0.5%
     - 0.24% (1.7 mV)
     - "Release 1.4: repairs of the tracker, the scheduler and the link"
   * - top
     - 2.0%
     - 1.00% (7.0 mV)
     - "Release 1.4: repairs of the tracker, the scheduler and the link"
   * - block
     - 2.5%
     - 1.24%
     -

The drop assumes 6 mW per window-buffer macro and 2 mW per delay-line macro,
and the logic and SRAM-model power of each level's workload run, 113.9 mW for the
block. The SRAMs' model is typical only, so the drop is an estimate. Each SRAM is
clocked only in the cycles with an access, so a workload that accesses them more
often draws more: at every cycle the model's clock energy would add about 80 mW.

Hand-off views
==============

``make handoff`` builds every view of both levels from the final databases and
gathers them in ``build/handoff/``, one folder per level.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``LEVEL.gds``
     - layout. The SRAMs are black boxes, since the kit has no layout for them.
   * - ``LEVEL.lef``
     - abstract, pins and obstructions
   * - ``LEVEL_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - timing view of each corner, written from the delivered SPEF, with the
       scan enable free so that one view serves both modes, and without port
       driving cells, port loads and derates
   * - ``LEVEL.v``
     - routed netlist, fill and taps left out
   * - ``LEVEL_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - parasitics extracted by OpenRCX on the final layout, as at sign-off
   * - ``LEVEL_MODE_CORNER.sdc``
     - constraints of modes ``func`` and ``shift`` at each corner
   * - ``bfsync_flat.sdc``
     - the partitions' crossing bounds, for timing the block flat (top only)
   * - ``gray_bus_lane_SS.txt`` and the other three
     - Gray-bus reports of both levels at SS and FF
   * - ``read_views.txt``
     - the result of reading the delivered views

.. list-table:: Corners of the views
   :header-rows: 1

   * - corner
     - cells
     - parasitics
   * - SS
     - 0.63 V, 100 C
     - the kit's one rule set
   * - TT
     - 0.70 V, 25 C
     - the same
   * - FF
     - 0.77 V, 0 C
     - the same

ASAP7 has one set of extraction rules, so the three SPEF files of a level hold
the same values. The SRAMs have a typical view only (0.70 V, 25 C), which
serves every corner with 10% derates on its arcs.

Extraction
----------

The delivered SPEF of each level is extracted as the sign-off extracts it: OpenRCX
on the final DEF, with the kit's rules and cut resistances. It equals the sign-off's
SPEF apart from the date line. The router's own extraction, which the layout stages
use, gives about 10% more capacitance on the partition and 7% more on the top, most
of it on wires under sparse crossings of the layer above (run record "Release
1.0.1: shift constraints and one extraction").

* The delivered Liberty of each level is written from the delivered SPEF, and the
  top's is written with the partition's delivered Liberty. Since release 1.1 the
  top's layout reads the same partition views.
* The views carry no OCV derate. Apply the chip's derates to their arcs as to any
  cell; the top's stages and its sign-off apply 0.95 and 1.05.
* A view has one clock-to-output arc per output, taken from the late path. Read
  flat, the partition's outputs come up to 25 ps earlier at FF than its FF view says,
  so keep that much hold margin at registers that capture them. The top's own
  stages keep 25 ps, and 40 ps at registers beyond the rows of the partition whose
  outputs they capture.

Read back from the delivered views, worst hold at FF agrees with the sign-off runs
to 0.1 ps at both levels in both modes, and so does worst setup at SS but for the
top in func: 38.1 ps from the views against the sign-off's 40.5 ps, on the path from
fft_credit. That input's budget counts from a reference register near the mean
arrival, and the two sessions name different ones: the delivered SDC at SS
u_sched.g_carrier[12].queued_tag_q[5], and the sign-off's
u_regs.access_addr[10]. Each session chooses its register at the
corner that it times, so the two also differ at TT and FF.

How the SDC is made
-------------------

The constraints under ``constraints/`` set each port budget against the mean
clock arrival at the registers of its clock, which the sign-off's constraint procedures
measures on the layout. The delivered SDC must read without those procedures, so it
is written afresh on each final database.

* Each mode's constraints are read in a session with one corner loaded,
  propagated clocks and the hand-off parasitics of that corner, as at sign-off.
  The procedures then name, for each clock, the register whose clock arrival lies
  nearest the mean.
* The session writes the constraints out. Each port delay keeps its budget as a
  number and names that register's clock pin as its reference pin, so the
  budget counts from the mean arrival in any timer.
* The register is chosen at each corner, so each mode has one file per corner.
  The file states its units (ps and fF), and sources nothing.
* The rx budgets at the top name their clock alone, with no reference pin, so
  they count from the clock at the block's pin, in the views' reading and in a
  flat one alike.
* Every clock carries the 45 ps clock-path slew limit
  (``set_max_transition -clock_path 45``) to which both levels' trees are built at
  SS. OpenSTA reads it but judges slew at clock pins only against Liberty's limits,
  so a chip team that wants the clock edges judged must do so with a check of its
  own, as the project's own slew check does.

Apart from the units line, the reference pins and the scan enable in mode
``shift`` (below), each file holds the same commands and values as the constraints
that the sign-off run read in that mode and corner. The sign-off run chooses its
registers in a session of its own and may choose others, which is why the top's
func setup at SS differs by 2.4 ps (above).

Scan enable in shift
--------------------

The kit's clock gate (ICGx1_ASAP7_75t_R and _L) has a CLK to GCLK fall arc under
``ENA + !ENA*SE`` beside its unconditional arc. With scan_en held at 1 on SE that
condition is constant, and OpenSTA then drops the unconditional arc, the only one
that passes a rising edge. The registers behind the gates would be untimed. The
delivered shift SDC therefore holds the case value elsewhere:

* ``set_case_analysis 1`` on the SE pins of the scan flops, found through the
  scan_en tree's buffers and inverters (5,063 in the partition, and at the top its
  5,615 and the four partitions' scan_en pins), and none on the port
* the clock gates' SE pins left free (82 in the partition, 114 at the top)
* ``set_disable_timing -from CLK -to SE`` on those gates

This is how the hardware shifts. Every scan flop selects SI, and each gate, with SE
at 1, is transparent while CLK is low and passes the clock, which the unconditional
arc models. SE is static through shift, so its setup and hold checks at the gates
have nothing to judge. Timed from the port, the gates outside core_clk would be
held to the 941 ps crossing bound with the port's shift input delay of 4,000 ps.

Timing the block flat
---------------------

To time the block flat, read the top's netlist and SPEF with the partition's
netlist, and the partition's SPEF of the same corner once for each of
``u_lane0`` to ``u_lane3`` with ``read_spef -path``. Then read the top's SDC of
the mode and corner, and ``bfsync_flat.sdc`` after it.

* ``bfsync_flat.sdc`` bounds each lane's paths between rx_clkL and core_clk to
  941 ps in both directions, with no hold check, as the partition's own
  constraints do. Without it the timer takes them as single-cycle paths between
  a 4,069 ps and a 941 ps clock. It is kept apart from the mode's SDC because
  the partition's timing view has no path between the two clocks, so in the
  views' reading these bounds would match nothing.
* The lane budgets count from rx_clkL at the block's pin, so lane-input hold is
  judged at the partitions' port flops against data that change at the clock
  edge at the pin.

The own flat check reads the mode's constraints and the same crossing bounds
from ``constraints/``, with the netlists and SPEF of the final layouts.

Check that the timer joins the top's wire of each net into a partition to the
partition's own network at the pin. The OpenSTA installed with the flow did not:
it gave that wire no delay and the first cell inside the driver's edge, which on
the lane inputs reads hold too pessimistic and setup too optimistic (lane 0's
scan input read -15.6 ps of hold at FF for +43 ps joined). The own checks run in
the layout tool's timer, which joins them.

Reading the views
-----------------

``make handoff`` ends by reading the delivered files, and only those, in fresh
timing sessions that load nothing of the sign-off installation. Each level,
mode and corner has a session of its own. The top is linked with the
partition's LEF and Liberty, and each SDC is read with its netlist and SPEF. A
session fails on any of the following:

* a warning or an error while it reads a delivered file or links the netlist
* a port that the level's LEF or Liberty lacks, or a pin that the netlist lacks
* an instance without a Liberty cell
* a loaded net without parasitics (nets with a driver and no load have no wire)
* a constraint file that sources another file
* any finding of ``check_setup``, in both modes

All twelve sessions pass on the final layouts (``build/handoff/read_views.txt``
of the hand-off run at the release commit), for example the top in mode func at
FF with 176.3 ps of setup and 12.0 ps of hold slack.

Gray buses
----------

The Gray-bus reports time the pointer buses and the rx-to-core crossings of each
lane from the delivered SPEF, at the partition alone and at the top, at SS and FF.
Both corners are reported before the verdict. The four lanes at the top agree with
the partition alone to 0.1 ps.

.. list-table:: Gray buses, from OpenRCX parasitics
   :header-rows: 1

   * - corner
     - write pointer bit spread
     - read pointer bit spread
     - worst rx-to-core crossing
   * - SS
     - 43.9 ps
     - 21.7 ps
     - 470.3 ps
   * - FF
     - 18.2 ps
     - 8.8 ps
     - 242.9 ps

The limits are 150 ps of spread and 941 ps of crossing. The worst crossing ends at
``u_eb.data_index[14]`` in every lane and corner (Gray-bus reports of the hand-off
run of the release build).

Estimates
=========

The kit's SRAM models (fakeram_256x64 and fakeram7_256x256) are typical views
without a layout. The following rest on them and are estimates:

* paths that start or end at an SRAM pin, at every corner, including the hold
  padding in front of the window-buffer macros
* power, and with it the static IR drop of both levels
* the SRAMs' part of each level's GDS, which is a black box
