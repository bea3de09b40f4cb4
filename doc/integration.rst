==================================
Beardfish-SYNC integration notes
==================================

Beardfish-SYNC (``bfsync``) is one hard block that serves four JESD204B-style
lanes of one link, and the chip places four of them for its 16 lanes. Its four
lane partitions are hardened inside it, and the chip sees one macro, whose
outline is derived in the Beardfish-SYNC specification, section Floorplan.
These notes give what the chip must provide around it. The figures that
verification needs stand in the Beardfish-SYNC specification and in
Beardfish-SYNC interface, which these notes cite by section.

Clocks
======

* core_clk comes from the chip PLL at 1.0625 GHz and enters at mid-East.
  The block's tree takes it to all flops and macros, with the insertion
  given in its timing views. The FFT port budget is referenced to the mean
  clock at the block's port flops, and the chip balances the FFT engine's
  clock against that arrival.
* rx_clk0 to rx_clk3 come from the PHY, one per lane, at 245.76 MHz with
  unrelated phases. Each enters on the West edge beside its lane's data pins
  and drives only that lane's partition. The PHY must not stop a lane's
  clock during that lane's reset, because the resets are synchronous, nor
  shortly after a core reset (Beardfish-SYNC specification, section Resets).
* ring_clk comes from the register-ring master at 100 MHz.
* All clocks are asynchronous to each other, and the chip times no path
  between them. In mode ``shift`` all clock ports run at 100 MHz with
  scan_en at 1.

Resets
======

The three resets (core_rst_n, rx_rst_n0 to rx_rst_n3 and ring_rst_n) are
active low and may be asserted and released asynchronously, in any order. Each
must be held for its minimum length with its clock running, as the
Beardfish-SYNC specification gives in section Resets. The block needs no reset
sequence and no release order.

core_rst_n must also reset this block's port in the FFT engine. The engine
then holds none of this block's transfers, expects the scheduler to start
again with the full credit count, and discards a window of this block that
began before the reset. The engine's port must be out of reset before this
block's first transfer after the reset. That transfer follows a complete
synchronization request and a new ILAS, so an engine port that leaves reset
within the minimum low time of lane_sync_n after core_rst_n rises meets it.
The engine returns one credit per transfer, abort included, and has
room for as many transfers of this block as the credit count allows
(Beardfish-SYNC interface, section FFT transfer).

Link and sync request
=====================

lane_sync_n is the one synchronization request of the link, low to request.
The chip routes it to the SYNC~ inputs of the four transmitters, which
synchronize it into their clocks. Its timing is in the Beardfish-SYNC
specification, section Link control and deskew.

The transmitters must send frames of four octets (one 16-bit I/Q sample) with
multiframes of 32 frames, /K/ while the request is low, and a four multiframe
ILAS from the next multiframe boundary after it rises, with character
replacement as JESD204B defines it and scrambling off. The skew between the
four lanes at the block's pins must stay within the share of the elastic
buffer given in the Beardfish-SYNC specification, section Elastic buffer. Each
lane carries up to four carriers interleaved sample by sample, slot 0 first
after the ILAS.

Ports and budgets
=================

The ports are listed in Beardfish-SYNC interface, section Top ports, and their
budgets in the Beardfish-SYNC specification, section Port and path budgets.
The block is characterized with BUFx4_ASAP7_75t_R driving each input and 5 fF
on each output. The chip keeps to these assumptions or re-times the block with
its own values.

* The West edge holds lanes 0 to 3, north to south, each group beside its
  partition. lane_sync_n leaves between lanes 1 and 2.
* The East edge holds the FFT port, core_clk and core_rst_n. The FFT engine
  sits across the die, and the port budget leaves most of the period to the
  wiring between them.
* The North edge holds the register ring. The ring master must keep the
  frame spacing given in Beardfish-SYNC interface, section Ring frame.
* The South edge holds scan_en and the scan chains (Beardfish-SYNC
  specification, section Scan). scan_en is held at 0 in functional operation.

Hand-off views
==============

Both levels are delivered, each built by make from a clean checkout:

* GDS and LEF abstract
* Liberty timing views for the slow and fast corners
* the routed netlist and SPEF from extracted parasitics
* SDC for modes ``func`` and ``shift``
* the Gray-bus report from extracted parasitics

The top's views contain the four partitions as placed instances, and the
chip needs only the top's views. The partition views are for flat timing of the
block.

Floorplan constraints
=====================

* The block is placed with its West edge toward the PHY and its East edge
  toward the FFT engine.
* The block routes signals on M1 to M7. The chip routes no signals over it,
  and its M8 and M9 carry the chip's power mesh, which continues over the
  block.
* The mesh is fed from the chip's bumps over the block. The block's IR-drop
  figures assume the bump pattern and pad footprint given in the
  Beardfish-SYNC specification, section Power, and the chip must keep to
  them.
* The block holds its halos and pin strips. The chip needs only a
  channel for the port wiring on each edge.
