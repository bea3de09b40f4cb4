=============================
Beardfish-SYNC release 1.2
=============================

Release 1.2 delivers the Beardfish-SYNC block, a top level with four hardened
copies of the lane partition, as GDS and views for chip integration. The RTL and the
outlines are those of release 1.1. Both levels are laid out anew from their clock
tree stage on: the top's core_clk runs on a repeated H trunk of its own, and the
partition's tree is rebuilt for its edges. Every own check reads the sign-off's
parasitics, and a rebuild from the same commit repeats byte for byte.

Commit
======

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - layouts and figures
     - 9f40625
   * - RTL
     - fbe138c, with the top's assertions of a2a6b74

What changed against 1.1
========================

.. list-table::
   :header-rows: 1

   * - item
     - 1.1
     - 1.2
   * - the top's core_clk distribution
     - the tree builder's, from the port to every sink, partitions included
     - an H of LVT BUFx16f repeaters at most 60 um apart from the port to a BUFx16f
       at each partition pin; eight regions of the top's own sinks behind delay
       lines at the H's ends; the builder builds only the trees below the region
       roots and the clock gates
   * - clock gates of the top
     - sinks of the builder's tree
     - each drives a BUFx12 beside it; 19 copies beside far registers; groups of
       up to six hang on their own tap of the delay line
   * - balance of the top's registers
     - by the builder, against the views' insertion
     - taps chosen at the clock tree stage and again on the extracted wires after
       detailed routing, 25 ps ahead of the partitions' latest register
   * - window-buffer SRAM clocks
     - 20 ps or more ahead of their write registers
     - also delay cells where the lead passes 28 ps
   * - hold margin at partition outputs
     - 33 ps for every capture
     - 48 ps for registers beyond their partition's rows
   * - the partition's tree
     - BUFx4 to BUFx12, SRAM buffers on the port and root nets
     - BUFx4 to BUFx24, root beside the port, nets between tree cells held to 34 ps,
       SRAM buffers on the latest branch that keeps their hold
   * - the partition's repair buffers
     - kept from placement
     - setup buffers on paths with more than 200 ps of slack at global route taken
       out; no hold buffer left on SRAM read data
   * - own checks
     - the router's extraction, slew at buffer, gate and register pins
     - the sign-off's extraction at each corner; slew at every pin of every tree
   * - GDS and SPEF
     - time stamps in both
     - none; two builds give the same bytes

The cause of each change and every run that decided it are in the run record
"Release 1.2: clock trees built for their wires".

Clock figures are from the own checks at SS on the sign-off's parasitics, for 1.1
read again on them (run record "Release 1.2: clock trees built for their wires",
section One extraction for every own check). The partition's clock figures count
from its pin, the partition alone.

.. list-table:: The partition, release 1.1 against 1.2
   :header-rows: 1

   * - figure
     - 1.1
     - 1.2
   * - placed cells (logic, flops, clock tree, hold, repair, taps and ties)
     - 18,922 (11,112, 4,980, 467, 462, 1,118, 783)
     - 18,505 (11,112, 4,980, 364, 383, 883, 783)
   * - core_clk insertion from the pin
     - 320.8 ps
     - 243.4 ps
   * - core_clk skew
     - 40.1 ps
     - 37.4 ps
   * - worst clock slew at SS, pins over 45 ps at SS / TT / FF
     - 89.3 ps, 63 / 11 / 9
     - 62.9 ps, 5 / 5 / 5 (the SRAM clock pins)
   * - setup WNS, func SS (sign-off)
     - +63.1 ps
     - +53.7 ps
   * - hold WNS, FF (sign-off)
     - +13.2 ps
     - +10.4 ps
   * - workload power (estimate)
     - 28.6 mW
     - 28.8 mW
   * - static IR drop
     - 0.20%
     - 0.32%

.. list-table:: The top, release 1.1 against 1.2
   :header-rows: 1

   * - figure
     - 1.1
     - 1.2
   * - placed cells (logic, flops, clock tree, hold, repair, taps and ties)
     - 31,729 (10,842, 5,599, 663, 2,490, 2,063, 10,072)
     - 33,291 (10,831, 5,599, 908, 3,660, 2,221, 10,072)
   * - placed cells, the block
     - 107,417
     - 107,311
   * - core_clk insertion
     - 556.9 ps
     - 462.8 ps
   * - block skew, midpoints
     - 59.4 ps
     - 51.4 ps
   * - latest late to earliest early, shared path removed
     - 114.8 ps (109.2 on the router's extraction)
     - 103.4 ps
   * - worst clock slew at SS of the top's pins, pins over 45 ps
     - 75.9 ps, 136
     - 44.3 ps, 0 at every corner and mode
   * - clock pins of the whole block over 45 ps, SS / TT / FF
     - 380 / 78 / 52
     - 20 / 20 / 20 (the partitions' SRAM clock pins)
   * - setup WNS, func SS (sign-off)
     - +64.5 ps
     - +35.4 ps
   * - hold WNS, FF (sign-off)
     - +11.4 ps
     - +12.9 ps
   * - flat setup SS / flat hold FF, func and shift
     - +62.4 / +6.2 ps
     - +26.6 / +10.4 and +6.8 ps
   * - workload power (estimate)
     - 190.7 mW
     - 192.5 mW
   * - static IR drop
     - 1.92%
     - 1.97%

The top's clock tree cells now include the trunk (15 cells), its delay lines, branch
buffers and gate drivers, a buffer beside each of the 112 clock gates and the 19
copies of gates. Its hold buffers grew with the spread of the top's own branches
around their targets and the 48 ps margin beyond the partitions' rows.

Sign-off
========

On a clean checkout of commit 9f40625 whose build started empty (run record
"Release 1.2: clock trees built for their wires", section Release build):

* one ``make signoff`` with ``--record``: ``SIGNOFF PASS bfsync_lane: 28 passed`` and
  ``SIGNOFF OPEN bfsync (not signed off): 28 passed; open: goals``, the open goal
  being the block's workload power (192.46 mW, at most 190.8); ``make own-checks``
  inside it: 15 passed, 1 open (the clock slew at the partitions' SRAM clock pins),
  0 failed
* ``signoff run --release``: ``SIGNOFF PASS bfsync_lane: 29 passed`` and
  ``SIGNOFF FAIL bfsync (not signed off): 29 passed; failed: goals``, since a
  release run takes no pending row
* ``make handoff``: all twelve reading sessions pass; the top's views read 34.4 ps
  of setup at SS and 12.9 ps of hold at FF in func, against the sign-off's 35.4 and
  12.9 ps
* a second clean checkout of the same commit built the same 22 files byte for byte
  (synthesis netlists, DEFs, netlists, GDS, LEF, Liberty and SPEF of both levels)

The top is not signed off: its sign-off verdict is OPEN on the power goal.

Open items
==========

* Clock slew at the partitions' 20 delay-line SRAM clock pins: 56.0 to 62.9 ps at SS
  on the sign-off's parasitics, over the 45 ps limit, in ``signoff/pending``. That
  extraction takes the 42 um climb from the nearest row at the rules' one width. Every
  other clock pin of both levels is within the limit at every corner and mode.
* The constraints do not carry the clock-path slew limit: OpenSTA and the sign-off
  read it but do not judge it, the layouts do not meet it at the SRAM pins, and the
  flow, reading it, built a worse partition tree (run record, section "The limit in
  the constraints"). The delivered SDC therefore states no clock-path limit, and
  ``make own-checks`` judges it.
* The block's workload power is over its goal of 190.8 mW, in ``signoff/pending``;
  the top's new clock structure and the partitions' larger tree cells draw about 1.8
  mW more than release 1.1's trees.
* The top's rx inputs keep their hold buffers, which the sign-off's reading through
  the partitions' views asks for and flat timing does not.
* The other open items of release 1.1 stand (Beardfish-SYNC release 1.1, section
  Open items), except the clock slew at buffer and gate pins, the partition's repair
  buffers and the router's extraction in the own checks, which this release closes.
