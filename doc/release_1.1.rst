=============================
Beardfish-SYNC release 1.1
=============================

Release 1.1 delivers the Beardfish-SYNC block, a top level with four hardened
copies of the lane partition, as GDS and views for chip integration. The RTL, the
outlines and the partition's layout are those of release 1.0. The top's layout is
new from its clock tree stage on: the router-stage crosstalk cures are off, the
partitions' clock pins are driven anew, and the setup and hold buffers that answered
no limit are gone.

Commit
======

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - layouts and figures
     - ca0ae65
   * - RTL
     - fbe138c, with the top's assertions of a2a6b74
   * - partition layout
     - byte-identical to release 1.0

What changed against 1.0.1
==========================

.. list-table::
   :header-rows: 1

   * - item
     - 1.0.1
     - 1.1
   * - crosstalk cures at the top
     - on, about 6,000 buffers on nets into and over the partitions
     - off, as in the partition
   * - partition core_clk pins
     - two BUFx4 in front of each, 90 ps of slew at the pin (SS)
     - one BUFx4 and a BUFx16f beside the pin
   * - pending-write clock gates
     - clocked one net above the builder's place
     - where the builder places them
   * - window-buffer SRAM clock buffers
     - BUFx8
     - BUFx12
   * - hold at partition outputs
     - repaired on the views with the constraints' 8 ps
     - repaired with 33 ps of hold uncertainty, for the views' late clock-to-output
   * - setup buffers
     - kept from placement
     - those on paths with more than 150 ps of slack at global route taken out
   * - timing views
     - the partition's views for the top's layout on the router's extraction;
       port loads and derates in the views' constraints
     - one set on the sign-off's extraction, without port loads or derates
   * - own checks
     - clock insertion and skew at midpoints
     - also the spread with the common path removed, and routed slew at every clock
       pin, corner and mode
   * - sign-off goal
     -
     - the top's workload power below 190.9 mW

The cause of each change and every run that decided it are in the run record
"Release 1.1: the top's clock tree without crosstalk cures".

.. list-table:: The top, release 1.0.1 against 1.1
   :header-rows: 1

   * - figure
     - 1.0.1
     - 1.1
   * - placed cells, the top's own
     - 39,101
     - 31,729
   * - hold buffers / repair buffers (setup, slew and load, ports, rebuilt)
     - 2,736 / 9,080
     - 2,490 / 2,063
   * - placed cells, the block
     - 114,789
     - 107,417
   * - core_clk insertion at SS (own check)
     - 558.3 ps
     - 550.1 ps
   * - block skew at SS, midpoints
     - 93.5 ps
     - 62.3 ps
   * - latest late to earliest early, shared path removed
     - not measured
     - 109.2 ps
   * - clock slew at SS, register pins of the top
     - up to 45 ps
     - within 45 ps
   * - clock slew at SS, every clock pin of the block
     - 480 pins over 45 ps, up to 76.0 ps
     - 435 pins over 45 ps, up to 74.4 ps
   * - setup WNS, func SS (sign-off)
     - +48.3 ps
     - +64.5 ps
   * - hold WNS, FF (sign-off)
     - +14.4 ps
     - +11.4 ps
   * - flat hold, func and shift FF
     - +13.4 ps
     - +10.5 ps
   * - workload power (estimate)
     - 190.9 mW
     - 190.7 mW
   * - static IR drop
     - 1.92%
     - 1.92%

Sign-off
========

On a checkout of commit ca0ae65 whose build started empty at commit ae124e5 (run
record "Release 1.1: the top's clock tree without crosstalk cures", section Release
build):

* whole runs with ``--record``: ``SIGNOFF PASS bfsync_lane: 28 passed`` and
  ``SIGNOFF PASS bfsync: 29 passed``, with the goal on the top's power met
* ``signoff run --release``: ``SIGNOFF PASS bfsync_lane: 29 passed`` and
  ``SIGNOFF PASS bfsync: 30 passed``
* ``make own-checks``: 15 passed, 1 open (the routed clock slew), 0 failed
* ``make handoff``: all twelve reading sessions pass; the top's views read 64.5 ps
  of setup at SS and 12.0 ps of hold at FF in func, against the sign-off's 64.5 and
  11.4 ps

Open items
==========

* Routed clock slew at buffer and gate pins: 106 buffer and 29 gate pins of the
  top's tree, and in each partition 60 buffer, 10 gate and 5 SRAM pins, are over the
  45 ps that the trees are built for at SS (up to 74.4 ps). Every register clock pin
  of the top is within it. Listed in ``signoff/pending`` after three attempts, none
  of which met it within the insertion limit. The release goes on from the routed
  database of the release build, the best of the runs on insertion, skew and hold
  together. The constraints set no clock-path slew limit, so the sign-off does not
  judge it; ``make own-checks`` reports it as open.
* The top's rx inputs keep about 1,150 hold buffers, which the sign-off's reading
  through the partitions' views asks for and flat timing does not.
* The partition keeps its 1,118 repair buffers and its layout of release 1.0.
* The workload power fell by little, because the SRAMs and the partitions carry most
  of it.
* The other open items of release 1.0.1 stand (Beardfish-SYNC release 1.0.1, section
  Open items), except the cures, the cell count and the skew spread, which this
  release closes or measures.
