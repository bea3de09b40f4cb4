=============================
Beardfish-SYNC release 1.2
=============================

Release 1.2 delivers the Beardfish-SYNC block, a top level with four hardened
copies of the lane partition, as GDS and views for chip integration. The RTL and the
outlines are those of release 1.1. Both levels are laid out anew from their clock
tree stage on: the top's core_clk runs on a repeated H trunk of its own, with one
spine per region of the top's registers, and the partition's SRAMs are mirrored so
that their clock pins face the rows. Every clock pin of the block keeps its edge
within 45 ps, both levels' constraints state that limit, every own check reads the
sign-off's parasitics, and a rebuild repeats byte for byte.

Commit
======

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - layouts and figures
     - 6c55e70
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
       at each partition pin; eight regions of the top's own sinks, each on one
       spine from its H end with BUFx2 delay chains at its taps; the builder builds
       only the trees below the region roots and the clock gates
   * - clock gates of the top
     - sinks of the builder's tree
     - each drives a BUFx12 beside it; 14 copies beside far registers; groups of
       up to six tap the spine behind a driver of their own
   * - balance of the top's registers
     - by the builder, against the views' insertion
     - chain lengths chosen at the clock tree stage and again on the extracted
       wires after detailed routing, 25 ps ahead of the partitions' latest register
   * - window-buffer SRAM clocks
     - 20 ps or more ahead of their write registers
     - also delay cells where the lead passes 28 ps
   * - hold margin at partition outputs
     - 33 ps for every capture
     - 48 ps for registers beyond their partition's rows
   * - the partition's SRAMs
     - upright, clock pins 42 um above the rows, wide rule on their clock nets
     - mirrored about x, clock pins just above the rows, a BUFx16f below each
   * - the partition's tree
     - BUFx4 to BUFx12, SRAM buffers on the port and root nets
     - BUFx4 to BUFx24, each root behind a buffer beside its port, nets between tree
       cells held to 34 ps and leaves to 40 ps, copies of buffers half way to their
       loads, a buffer beside a gate with slow leaves, SRAM buffers on the latest
       branch that keeps their hold
   * - the partition's repair buffers
     - kept from placement
     - setup buffers on paths with more than 200 ps of slack at global route taken
       out; no hold buffer left on SRAM read data
   * - constraints
     - no clock-path limit
     - ``set_max_transition 45 -clock_path`` once the trees stand, in the flow, the
       sign-off and the delivered SDC
   * - own checks
     - the router's extraction, slew at buffer, gate and register pins
     - the sign-off's extraction at each corner; slew at every pin of every tree
   * - GDS and SPEF
     - time stamps in both
     - none; two builds give the same bytes

The cause of each change and every run that decided it are in the run records
"Release 1.2: clock trees built for their wires" and "Release 1.2: SRAM clock pins,
the slew limit and other distributions".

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
     - 18,318 (11,145, 4,980, 359, 239, 812, 783)
   * - core_clk insertion from the pin
     - 320.8 ps
     - 268.7 ps
   * - core_clk skew
     - 40.1 ps
     - 45.6 ps
   * - worst clock slew at SS, pins over 45 ps at SS / TT / FF
     - 89.3 ps, 63 / 11 / 9
     - 42.5 ps, 0 / 0 / 0
   * - SRAM clock pins at SS
     - 49.1 ps on the router's extraction, 70.5 ps on OpenRCX
     - 26.9 to 27.6 ps
   * - setup WNS, func SS (sign-off)
     - +63.1 ps
     - +38.2 ps
   * - hold WNS, FF (sign-off)
     - +13.2 ps
     - +12.8 ps
   * - workload power (estimate)
     - 28.6 mW
     - 28.9 mW
   * - static IR drop
     - 0.20%
     - 0.26%

.. list-table:: The top, release 1.1 against 1.2
   :header-rows: 1

   * - figure
     - 1.1
     - 1.2
   * - placed cells (logic, flops, clock tree, hold, repair, taps and ties)
     - 31,729 (10,842, 5,599, 663, 2,490, 2,063, 10,072)
     - 33,642 (10,840, 5,599, 905, 4,261, 1,965, 10,072)
   * - placed cells, the block
     - 107,417
     - 106,914
   * - core_clk insertion
     - 556.9 ps
     - 488.8 ps
   * - block skew, midpoints
     - 59.4 ps
     - 57.9 ps
   * - latest late to earliest early, shared path removed
     - 114.8 ps (109.2 on the router's extraction)
     - 108.9 ps
   * - worst clock slew at SS of the top's pins, pins over 45 ps
     - 75.9 ps, 136
     - 44.7 ps, 0 at every corner and mode
   * - clock pins of the whole block over 45 ps, SS / TT / FF
     - 380 / 78 / 52
     - 0 / 0 / 0
   * - setup WNS, func SS (sign-off)
     - +64.5 ps
     - +60.6 ps
   * - hold WNS, FF (sign-off)
     - +11.4 ps
     - +9.4 ps
   * - flat setup SS / flat hold FF, func and shift
     - +62.4 / +6.2 ps
     - +58.3 / +11.9 and +8.5 ps
   * - workload power (estimate)
     - 190.7 mW
     - 192.2 mW
   * - static IR drop
     - 1.92%
     - 1.94%

The top's clock tree cells now include the trunk (15 cells), the region spines with
their delay chains and drivers (150 cells), a buffer beside each of the 107 clock
gates and the 14 copies of gates among them. Its hold buffers grew with the delay
chains, which no other branch shares, and the 48 ps margin beyond the partitions'
rows.

Sign-off
========

On a clean checkout of commit 6c55e70 whose build started empty (run record
"Release 1.2: SRAM clock pins, the slew limit and other distributions", section
Release build):

* one ``make signoff`` with ``--record``: ``SIGNOFF PASS bfsync_lane: 28 passed`` and
  ``SIGNOFF OPEN bfsync (not signed off): 28 passed; open: goals``, the open goal
  being the block's workload power (192.23 mW, at most 190.8); ``make own-checks``
  inside it: 16 passed, 0 open, 0 failed
* ``signoff run --release``: ``SIGNOFF PASS bfsync_lane: 29 passed`` and ``SIGNOFF FAIL bfsync (not signed off): 29 passed; failed: goals``, since a release
  run takes no pending row
* ``make handoff``: all twelve reading sessions pass, and the delivered SDC carries the 45 ps
  clock-path limit for every clock; the top's views read 60.5 ps of setup at SS and
  9.3 ps of hold at FF in func, against the sign-off's 60.6 and 9.4 ps
* the release build and a build of the same scripts in another folder gave the same
  synthesis netlists, DEFs, netlists, GDS and SPEF of both levels and the same
  partition views

The top is not signed off: its sign-off verdict is OPEN on the power goal.

Open items
==========

* The block's workload power is over its goal of 190.8 mW, in ``signoff/pending``.
  The trees built for 45 ps edges draw about 1.5 mW more than release 1.1's. Three
  designs of the top's distribution were built and routed (delay lines with a
  private wire to each branch, spines, and gates inside the region trees); the
  spines draw the least, about 0.6 mW under the delay lines, and the release uses
  them.
* The top's rx inputs keep their hold buffers, which the sign-off's reading through
  the partitions' views asks for and flat timing does not.
* The other open items of release 1.1 stand (Beardfish-SYNC release 1.1, section
  Open items), except the clock slew, the partition's repair buffers and the router's
  extraction in the own checks, which this release closes.
