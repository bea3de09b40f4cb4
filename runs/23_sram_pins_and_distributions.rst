Release 1.2: SRAM clock pins, the slew limit and other distributions
====================================================================

Release 1.2 first landed with the partitions' 20 delay-line SRAM clock pins at 56 to
63 ps, over the 45 ps clock slew limit, with no clock-path limit in the constraints,
with one design of the top's core_clk distribution, and with the block's workload
power over its goal. This record mirrors the partition's SRAMs, reworks the
partition's tree around them, puts the limit into both levels' constraints, builds
two more designs of the top's distribution, and releases the one that draws the least
power. The RTL and the outlines are those of release 1.1.

Clock figures are from the own checks on the sign-off's OpenRCX parasitics at SS.
Power figures of single layouts are estimates from OpenSTA's ``report_power`` at TT
on the same parasitics, with the workload activity of release 1.2's first sign-off
run, block totals counting each partition as the sign-off does. On release 1.2's
first layouts the estimate gave the sign-off's own group figures (top clock 2.62 mW,
partition clock 1.33 mW). The release figures come from the sign-off run at the end.

The SRAM clock pins
-------------------

The macro has its clock pin at 41.66 um of its 42.0 um height, with the enables and
the address just below it, and the read data at the bottom. Placed upright, the pin
sat 42 um above the top row, so the buffer below the pin channel drove 42 um of M5,
which OpenRCX takes at the rules' one width (about 810 ohm). Mirrored about x
(``sram_orientation MX``), the pin lies 0.3 um above the macro's edge and about 1.5 um
above its buffer, and the read data climbs instead: the read paths keep about 580
ps of slack at SS, 20 ps less than upright.

The mirrored macros changed the logic's placement and with it the tree. The runs
that followed, all on the partition alone at SS:

=========================================  ===========  =========  =====================================
partition run                              pins over    worst      what it showed
=========================================  ===========  =========  =====================================
mirrored, BUFx8 SRAM buffer                49           81.8 ps    a copy of the root on the port net
copies half way to their loads             34           70.8 ps    the port at 67 ps behind the root's copies
root behind a buffer beside the port       26           60.1 ps    BUFx8 into 25 fF: 55 ps by its table
leaves held to 40 ps, BUFx16f SRAM buffer  99           79.8 ps    larger leaves behind the ICGx1 gates
leaves behind gates left as built          20           48.3 ps    a gate's net to two leaves
a buffer beside such a gate (kept)         0            42.7 ps    skew 45.8 ps, 18,325 cells
=========================================  ===========  =========  =====================================

The kept tree: each root stays where the builder placed it, behind a BUFx24 beside its
port, a copy of a tree buffer stands half way to the loads that it takes, a gate whose
net to several leaves misses 34 ps drives a buffer beside it (11 gates), leaves are
held to 40 ps on estimates except right behind a gate, and an SRAM buffer joins only a
tree net whose edge stays within 34 ps with it. The wide rule on the SRAM clock nets
went, since each is now about 2 um long. The port buffer adds about 25 ps to the
partition's insertion.

======================================  ==================  ==================
partition                               1.2 first           1.2
======================================  ==================  ==================
core_clk arrivals from the pin          167.7 to 243.4      183.4 to 268.7
core_clk skew                           37.4                45.6
SRAM clock pins, SS                     56.9 to 62.9        26.9 to 27.6
worst clock pin, SS / TT / FF           62.9 / 58.2 / 56.0  42.5 / 33.3 / 30.6
placed cells                            18,505              18,318
clock group power (estimate)            1.33 mW             1.40 mW
======================================  ==================  ==================

The limit in the constraints
----------------------------

``set_max_transition 45 -clock_path [all_clocks]`` was read three ways in the
partition's flow:

* From the first stage on, the tree builder took it as an aim of its own below its
  ``-max_slew`` and built 242 buffers in six levels where it had built 157 in five;
  the arrivals came out 207 to 300 ps and the skew 51.2 ps.
* Lifted to Liberty's 320 ps for the builder alone, the builder built 135 buffers,
  and the skew came out 70.5 ps.
* Set only once ``::clock_tree_built`` is set, as in every stage after the tree, the
  sign-off and the hand-off writer: the tree is the one without the line, byte for
  byte at the clock tree stage, and every clock pin is within 45 ps.

Both levels' constraints now carry the third form, and the delivered SDC states the
limit for every clock, for example::

  set_max_transition -clock_path 45.0000 [get_clocks {core_clk}]

OpenSTA and the sign-off's electrical check still judge no clock pin against it
(release 1.2's first record, section The limit in the constraints), so ``make
check-clock-slew`` remains the check of the limit.

The top on the new partition
----------------------------

The delay lines of release 1.2 on the new partition at first stopped the clock tree
stage twice. Two window-buffer gates had no register within reach, so every register
went to a copy and the gate's own tree had none (a division by zero): such a gate now
moves to its first group of registers. One gate stood in a region of another lane than
the trunk end that clocked it, so its line's tap could not take it (ODB-1200): every
gate now takes the trunk end of its region's lane. The lines then gave 490.3 ps of
insertion, 60.0 ps of skew and 114.0 ps of spread, over the 109.2 ps target, since a
line steps by 25 to 40 ps and a tolerance of 5 ps left branches a whole step early.
With 15 ps the lines gave 487.4, 52.5 and 105.5 ps.

Cheaper cells on the lines were tried on release 1.2's first partition before the
other designs:

=====================================  ========  =====  ======  ==========  ========  ===========
lines run                              pins      skew   spread  hold bufs   cells     clock power
=====================================  ========  =====  ======  ==========  ========  ===========
release 1.2 first                      0         51.4   103.4   3,660       33,291    2.62 mW
BUFx4 lines, BUFx8 heads, BUFx12 wire  8, 52.0   68.0   116.5   4,483       not read  2.23 mW
as before, sized for the edges         not read  71.7   117.8   7,101       36,722    not read
RVT BUFx12 heads and wire              1, 48.0   65.6   111.2   4,294       33,953    2.47 mW
=====================================  ========  =====  ======  ==========  ========  ===========

The pins column gives the top's clock pins over 45 ps at SS and the worst of them.

A BUFx4 line steps by about 40 ps at SS, so the branches could no longer come near
their targets, and each change of cell moved the balance that the taps had found.

Three distributions
-------------------

Each design keeps the H trunk, the partition pin buffers, the regions, the gate
copies and the builder's trees below the region roots and gates. They differ in how
a region's root and its clock gates reach their lane's target from the trunk end.
All three are selectable (``clock_distribution`` in the top's settings).

* Delay lines (``lines``, release 1.2 first): a line of BUFx12 cells at each trunk
  end, and each branch, the root or a group of up to six gates, hangs on a tap of the
  line through a branch buffer and a repeated private wire (about 36 of them).
* Spines (``spine``): one repeated wire per region, at most 50 um between its cells,
  from the trunk end across to the middle of its branches and along them. Each branch
  taps the spine at its nearest point through a chain of 0 to 8 BUFx2 cells beside
  the tap and a driver beside its gates, sized by the slew at its loads. A region
  still late on taps without chains takes its spine from the trunk net into its end.
* Region trees (``region_trees``): one tree per region from its delay line, its gates
  in local groups on a chain of up to four delay cells between the root and the
  builder's tree, and the few groups that even the root's net brings late fed from a
  line tap. Gates hung directly on the builder's nets failed in seven clock-tree-stage
  runs: each gate's own tree is as long as the region's whole ungated tree, so nearly
  every gate wanted the root's net, which then carried up to 23 gates at 52 to 85 ps.

Each was judged at the clock tree stage and at global route on estimates before it
was routed to the views; the region trees read 45.7 and 45.9 ps at two of their own
nets at global route and were routed regardless. On the release partition, at commit
6c55e70:

=========================  ===========  ===========  ===========
top, SS                    lines        spine        region trees
=========================  ===========  ===========  ===========
core_clk insertion         487.4        488.8        506.4
block skew                 52.5         57.9         76.6
spread, late to early      105.5        108.9        129.1
clock pins over 45 ps      0            0            1 (52.8)
flat hold FF, func/shift   12.8 / 8.6   11.9 / 8.5   12.8 / 12.8
hold buffers               3,967        4,261        3,240
top placed cells           33,350       33,642       32,586
top clock power            2.72 mW      2.12 mW      2.31 mW
block power (estimate)     192.9 mW     192.3 mW     192.4 mW
=========================  ===========  ===========  ===========

On the partition of an earlier build, which still had the wide rule on its SRAM clock
nets, the region trees met every target (487.9 ps, 52.8 ps, 97.9 ps, no pin over) at 2.36 mW against the lines' 2.75
mW, and the spines gave 482.5, 55.3 and 104.1 ps at 2.18 mW. The spines save most
because the long wires are shared and only the short chains are private: the region
structure comes to 0.64 mW (spine 0.20, chains 0.14, drivers 0.30) against about 1.1
mW of branch buffers, private wires and lines. Their hold buffers rise by about 300,
since each chain is delay that no other branch shares, so the 5% derates act on more
unshared delay. The release uses the spines.

Power
-----

No design meets the goal of 190.8 mW. Against release 1.1 (190.7 mW), the top's
clock draws about 0.4 mW more with the spines and each partition's tree about 0.3 mW
more, from trees built for 45 ps edges where release 1.1's reached 75 to 89 ps.
Of the partition's 1.40 mW of clock power, its leaves, with the 4,980 register clock
pins on their nets, take 1.04 mW; the power of the registers themselves, 2.11 mW,
does not depend on the clock's edge in the kit's tables. The goal stays in
``signoff/pending``.

Release build
-------------

A clean checkout of commit 6c55e70, whose build folder started empty, ran ``make
signoff THREADS=4 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` in one command (55
minutes)::

  SIGNOFF PASS bfsync_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  OPEN  goals        2 of 3 items passed, 0 s
  SIGNOFF OPEN bfsync (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record
  16 passed, 0 open, 0 failed

The open goal is ``power_mw`` at 192.23 mW (at most 190.8), in ``signoff/pending``.
Every own check passes, the slew check among them::

  clock slew pass func SS: 30239 pins, worst 44.7 ps at sram_clock4249/Y, limits 45.0 ps (level) and 45.0 ps (partitions), 0 over, 0 unread
  clock slew pass func FF: 30239 pins, worst 30.6 ps at u_lane0/u_delay.g_carrier[1].g_tap[0].next_upper[29]$_DFF_P_/CLK, limits 45.0 ps (level) and 45.0 ps (partitions), 0 over, 0 unread

and so do the shift sessions and TT. The sign-off's own figures: partition setup
+38.2 ps at SS and hold +12.8 ps at FF, top +60.6 and +9.4 ps, IR drop 0.26% and
1.94%, partition workload power 28.88 mW. The release build and the build of the same
scripts in another folder, whose stages had been run in another order, agree in the
synthesis netlists, final DEF, netlist, GDS and SPEF of both levels and in the
partition's views.

``signoff run --release`` on the same build, each into a folder of its own::

  SIGNOFF PASS bfsync_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  FAIL  goals        2 of 3 items passed, 0 s
  SIGNOFF FAIL bfsync (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna, rebuilt, faults

A release run takes no pending row, so the power goal fails it. ``make THREADS=4
handoff`` on the same build: all twelve reading sessions pass, the top's views read
60.5 ps of setup at SS and 9.3 ps of hold at FF in func against the sign-off's 60.6
and 9.4 ps, and every delivered SDC carries the clock-path limit.

Not checked
-----------

* The power figures of single layouts are estimates outside the sign-off; only the
  release build's figure is the sign-off's.
* The region trees were routed with two of their own nets at 45.7 and 45.9 ps on
  global-route estimates; after routing one gate buffer input reads 52.8 ps on the
  release partition. They are not the release's, and were not repaired.
* On extracted wires the spines leave two branches late beyond the 5 ps tolerance in
  the earlier build (18.2 and 8.6 ps) and one in the release's (20.0 ps), with no
  chain to take out; block skew and spread pass.
* ring_clk's registers are still not balanced across its two gated trees (no limit
  of the specification applies at 100 MHz).
