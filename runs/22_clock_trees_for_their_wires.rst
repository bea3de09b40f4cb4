Release 1.2: clock trees built for their wires
==============================================

Release 1.1 missed its own check on routed clock slew: at SS 435 clock pins of the
block were over the 45 ps that the trees are built for, on the router's extraction.
Release 1.2 reads every own check on the sign-off's parasitics, judges every pin of
every tree, builds the top's core_clk distribution as a repeated H trunk of its own,
rebuilds the partition's tree, and makes rebuilds repeat byte for byte. The RTL and
the outlines are those of release 1.1.

Unless named otherwise, clock figures are from the own checks at SS on the sign-off's
OpenRCX parasitics of the hand-off views (``views/<level>_<corner>.spef``), and the
top's experiments started from the placed top of release 1.1 (``8_place_detail``)
and ran its clock tree stage to the final database in a scratch build.

One extraction for every own check
----------------------------------

The clock, flat-timing and slew checks read the router's extraction until now. They
now read the OpenRCX parasitics of each level at the corner of their session, as the
Gray-bus rules did, and depend on them. Release 1.1's layouts, read both ways:

==============================================  ==============  ==============
figure, SS unless named                         router          OpenRCX
==============================================  ==============  ==============
partition core_clk arrivals from its pin        235.0 to 318.5  237.5 to 320.8
partition core_clk skew                         40.5            40.1
top core_clk insertion                          550.1           556.9
block skew (midpoints)                          62.3            59.4
late to early, shared path removed              109.2           114.8
arrival at the partition pins                   277.4 to 291.2  282.9 to 298.0
rx insertion from the pin / rx skew             193.0 / 10.0    191.6 / 9.4
flat setup func SS / hold func FF               +61.1 / +10.5   +62.4 / +6.2
clock pins over 45 ps, SS / TT / FF             435 / 53 / 22   380 / 78 / 52
worst clock slew, SS / TT / FF                  74.4/56.4/48.7  75.9/61.9/57.8
==============================================  ==============  ==============

OpenRCX reads the 20 delay-line SRAM clock pins over the limit at every corner (up to
70.5 ps at SS), where the router read 49.1 ps at most: it takes every wire at the one
width of its rules, so the five-fold wide rule on those nets lowers no resistance
(809 ohm for the 42.5 um M5 climb to the pin, against 365 ohm for the whole net on
the router's extraction).

The slew check
--------------

``flow/checks/clock_slew.tcl`` now follows each clock forward from its sources
through every cell arc that passes it, to the register and SRAM clock pins, and
judges every driver and load on the way, by level (top or partition) and kind (port,
buffer, gate, mux, SRAM, register). It fails on a pin over the level's limit, on a
slew that can't be read and on a clock that reaches no pin, and writes every pin to
its report. On release 1.1's top it fails, as it should::

  over the limit: 107 pins, level buffer
  over the limit: 29 pins, level gate
  over the limit: 192 pins, partition buffer
  over the limit: 32 pins, partition gate
  over the limit: 20 pins, partition SRAM
  clock slew FAIL func SS: 30615 pins, worst 75.9 ps at u_winbuf.g_pending[2].u_gate.u_icg/CLK, ... 380 over, 0 unread

It reads 30,615 pins, the same set as OpenSTA's own clock network at SS func; the old
walker read 30,609, all but the six top-level clock ports.

The limit in the constraints
----------------------------

``set_max_transition 45 -clock_path [all_clocks]`` was tried in both levels'
constraints. OpenSTA takes it without a message, but ``report_check_types -max_slew``
and the violation counts report no clock pin over it in the partition alone, in the
top through the views or flat, although 64 and 380 pins are over; with
``-data_path`` in its place the clock pins are flagged. The sign-off's electrical
check, run once with the line in place, passed (13 of 13 items) and judged slew
against Liberty's 320 ps. The hand-off writer keeps the line. In the flow, the line
changed the partition's tree: arrivals 185.4 to 284.4 ps and 56.5 ps of skew
(without it 167.7 to 243.4 and 37.4 ps), and the top's spread 114.0 ps. The
constraints do not carry it in this release: the layouts do not meet it everywhere
(the SRAM clock pins, below), and the flow reads it to their harm.

The top's distribution
----------------------

The design is an H of repeated wire from the port into the logic channel and down
to four ends across from the partition pins, with the top's own registers in eight
regions behind delay lines at the ends; the specification's clocking section
derives its spacing, delay and insertion. Each step below was judged at the clock
tree stage and at global route before it was routed.

.. list-table:: The top's runs, OpenRCX at SS unless marked as estimates
   :header-rows: 1

   * - run
     - insertion, ps
     - skew, ps
     - spread, ps
     - top pins over 45 ps
     - what it showed
   * - H, RVT BUFx16f, pin buffers, regions fed directly
     - pins at 319 (estimate)
     - 514 (estimate)
     -
     -
     - eight cells of 35 to 43 ps to the pins; the builder balances no tree against another when given its nets, and a gate's tree comes 100 to 222 ps after the gate
   * - LVT trunk, no pin buffer
     - pins at 229 (estimate)
     -
     -
     -
     - the pin's 17 fF through 43 um read 82 ps, so the pin buffer went back
   * - delay lines, first routed
     - 553.1
     - 107.9
     - 167.9
     - 95
     - pins at 219 ps (283 to 298 in 1.1); branches at 435 to 498 ps against a target near 441
   * - balance again after routing
     - 532.0
     - 90.1
     - 146.9
     - 95
     - ICGx1 into a tree's first buffer up to 77 ps, the builder's gated trees with 100 to 190 um nets, line taps of five loads on BUFx4
   * - a buffer beside each gate, 60 um leaf trees, BUFx12 lines
     - 547.1
     - 118.0
     - 159.3
     - 0
     - slew met; lines too short for the early branches
   * - taps on the trunk into the end, lines trimmed
     - 521.4
     - 79.2
     - 134.2
     - 0
     -
   * - 35 ps lead
     - 497.3
     - 61.5
     - 110.3
     - 0
     - flat hold FF -1.7 ps and 4,304 hold buffers: SRAM leads of 29 to 49 ps cost 864 of them on read data
   * - SRAM delay cells, 45 ps lead
     - 490.9
     - 52.8
     - 98.0
     - 0
     - flat hold FF -9.6 ps on the outer partitions' paths into the scheduler
   * - 48 ps hold margin beyond a partition's rows
     - 491.5
     - 52.6
     - 97.7
     - 0
     - flat hold +5.3 ps, 3,328 hold buffers, the top 32,751 cells
   * - the new partition
     - 559.7
     - 169.3
     - 220.5
     - 0
     - registers of gates whose few far registers lay 250 um away came 100 ps late
   * - gate copies beside far registers
     - 478.2
     - 91.1
     - 137.8
     - 0
     - the partitions' latest registers against the top's earliest
   * - 25 ps lead (release)
     - 462.8
     - 51.4
     - 103.4
     - 0
     - flat setup +26.6 ps, flat hold FF +10.4 (func) and +6.8 ps (shift)

The hold margin at the partition outputs was read three ways: 48 ps for every
capture gave +4.9 ps of flat hold for 650 more hold buffers (block 108,133 cells);
48 ps where a register captures several partitions gave -1.8 ps, since each
scheduler bit captures one lane only; 48 ps for registers beyond the rows of their
partition, the rule kept, gave +5.3 ps with 3,328 hold buffers.

Three attempts to cut the clock power of the new structure were rolled back: a BUFx4
at each gate and BUFx6f gate drivers (7 pins up to 51 ps, 4,235 hold buffers); the
delay lines moved beside their regions with a feed from the end (skew 93.4 ps,
spread 147.1 ps, 4,638 hold buffers); twelve gates a driver over 50 um with BUFx6f
lines (7 pins over, spread 114.2 ps).

The partition's tree
--------------------

The partition's tree was rebuilt from its clock tree stage on, in five runs:

====================================  ==============  ==============
figure                                1.1             1.2
====================================  ==============  ==============
core_clk arrivals from the pin, SS    237.5 to 320.8  167.7 to 243.4
core_clk arrivals, TT / FF                            122.7 to 177.1 / 96.8 to 139.9
skew, SS                              40.1            37.4
rx_clk arrivals, SS                   168.9 to 210.2  158.1 to 204.7
pins over 45 ps, SS / TT / FF         63 / 11 / 9     5 / 5 / 5, the SRAM pins
worst other clock pin, SS             89.3            44.4
sign-off setup / hold (--only)        +63.1 / +13.2   +53.7 / +10.4
placed cells                          18,922          18,505
tree cells / hold / repair            467/462/1,118   364/383/883
====================================  ==============  ==============

What set the arrivals: the five SRAM buffers hung on the port net (one 100 um away,
driven by the constraints' BUFx4) and on the root net, which they stretched to 130
and 160 um, about 50 to 70 ps of insertion; a root BUFx12 with an 80 ps input edge;
and five levels of BUFx4 to BUFx12 at 55 to 65 ps each. The tree now takes BUFx4 to
BUFx24 with a BUFx24 root beside its port, holds the nets between tree cells to 34 ps
on estimates by sizing up or copying a buffer, lets up to four capture gates join
their feeding gate's net, and hangs each SRAM buffer on the latest ungated branch
within 30 um at which the macro's inputs meet hold at FF. The SRAM clock pins stay
over the limit (56.9 to 62.9 ps at SS): 42 um of M5 into the pin's 25 fF reads about
49 ps from the wire alone on OpenRCX, even behind a BUFx24, and the nearest row lies
42 um below the pin.

Repair buffers, by their paths: the 201 hold buffers on SRAM read data had over 60
ps of slack everywhere and are gone; at global route, setup buffers on paths with
more than 100 ps of slack were taken out at first, and the repairs put 467 cells back
for 329 taken out, so the threshold is 200 ps (143 out, 88 back). The rest split nets
of 16 to 32 loads and answer a limit. Tried and dropped: lifting gates a level (368
hold buffers, 86 ps of rx skew), a buffer at each output short of hold at the clock
tree stage (93 where about 10 were short), a builder aim of 42 or 43 ps (worse
trees), a port buffer before the builder (a deeper tree).

Power
-----

The new trees cost power. Partial sign-off runs (``--only power``) give the top's own
cells 5.31 mW, 0.93 mW more than release 1.1, of which 0.91 mW is clock: the trunk
0.25, the delay lines 0.26, the branch buffers and gate drivers 0.63 and their wire
repeaters 0.14 mW, against 0.41 mW less in the builder's trees. The partition's
workload power is 28.805 mW (28.6), its tree 1.17 mW (0.98) with fewer but larger
cells. The block then comes to about 192.5 mW against the goal of 190.8 mW.

Repeat builds
-------------

The GDS merge wrote the time and the last kit library's name into the GDS, and the
extraction the date into each SPEF. Without them, two builds of both levels from the
same commit in separate folders gave identical synthesis netlists, DEFs, netlists,
GDS, LEF, Liberty, SPEF and SDC files.

Release build
-------------

A clean checkout of commit 9f40625, whose build folder started empty, ran ``make
signoff THREADS=4 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` in one command (49 minutes)::

  SIGNOFF PASS bfsync_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  OPEN  goals        2 of 3 items passed, 0 s
  SIGNOFF OPEN bfsync (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record
  15 passed, 1 open, 0 failed

The open goal is ``power_mw`` at 192.46 mW (at most 190.8), and the open own check
the partitions' SRAM clock pins, both in ``signoff/pending``. A second clean checkout
of the same commit in another empty folder built both levels to GDS and views (``make
lane-gds lane-views top-gds`` and the top's views); the two builds agree byte for byte
in all 22 files compared: each level's synthesis netlist, final DEF, netlist and GDS,
LEF, Liberty and SPEF at SS, TT and FF (the GDS ``e0a8e307...`` for the partition and
``7502843b...`` for the top). The working build of these runs agreed with them too.

``signoff run --release`` on the same build, each into a folder of its own::

  SIGNOFF PASS bfsync_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  FAIL  goals        2 of 3 items passed, 0 s
  SIGNOFF FAIL bfsync (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna, rebuilt, faults

A release run takes no pending row, so the power goal fails it.

``make THREADS=4 handoff`` on the same build: all twelve reading sessions pass, and
the top's views read 34.4 ps of setup at SS and 12.9 ps of hold at FF in func,
against the sign-off's 35.4 and 12.9 ps.

Not checked
-----------

* ring_clk's registers spread over 128.8 ps at SS (4.0 ps in release 1.1): its two
  clock gates get trees of their own, which the builder does not balance against the
  ungated ring registers. ring_clk runs at 100 MHz with 300 ps of setup uncertainty,
  no limit of the specification applies, and its hold is repaired in the flow, but it
  was not balanced.
* The top's targets rest on each partition's slow view; at FF the partition's tree,
  mostly cells, gains more than the top's branches, which carry more wire, so the
  balance holds at SS and is read at FF only through flat hold.
* The delay lines and gate drivers were sized for slew, not for power; no design with
  fewer always-running clock cells was found in time.
* Each partition's SRAM clock pins were not given a wider or higher climb; the
  partition's routing stops at M6, and its floorplan was left as it was.
