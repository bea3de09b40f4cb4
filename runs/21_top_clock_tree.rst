Release 1.1: the top's clock tree without crosstalk cures
=========================================================

Release 1.0 kept the router-stage crosstalk cures on at the top, about 6,000 buffers
on nets into and over the partitions that answer no limit, because with them off its
routed core_clk insertion had been 601.2 ps. Release 1.1 turns them off at the top,
rebuilds the clock tree stage and the hold closure around the partitions, and takes
out the setup and hold buffers that answered no limit. The RTL and the outlines are
those of release 1.0, and so is the partition's layout.

All experiments below started from the release 1.0 placement of the top
(``8_place_detail``, commit 55f4aad) and ran the clock tree stage to the final
database in a scratch build. Clock figures come from the own clock tree check and
flat timing on the router's extraction, as in release 1.0.

Cause
-----

The cures put no cell on a clock net. Walking the core_clk, ring_clk and rx_clk
trees of the release top from their ports finds 676 cells, all tree buffers and
clock gates, and none of the 6,035 cure buffers. The clock cells of ``9_cts`` and
``10_route_global`` have the same masters; the cures' legalization moved 25 of them
by up to 5 um. Timed again with the cures off on the release tree:

=================================  ==========  ==========
figure, SS unless named            cures on    cures off
=================================  ==========  ==========
core_clk insertion                 558.3 ps    557.0 ps
block skew (midpoints)             93.5 ps     89.9 ps
flat hold, func FF                 +13.4 ps    -2.9 ps
top's placed cells                 39,101      32,613
=================================  ==========  ==========

The 601.2 ps of release 1.0's record belonged to the tree before the SRAM clock lead
and the partition clock delay, not to the cures. What the cures did matter for was
hold: they buffered the partitions' output nets ("inputs of blocks"), and without
them ``u_lane1/smp_data[18]`` into ``u_winbuf.g_input[1].data_q[18]`` lost hold by
2.9 ps in the flat block. The stages did not see it, because a timing view has one
clock-to-output arc, and write_timing_model takes it from the late path. The FF view
gives that output 171 ps after the partition's pin at its least load, while the flat
block reads 147 ps on the early path; the top's stages read 59.3 ps of hold slack
on a path that flat timing reads at -2.9 ps.

The top's clock wires took the layers that the stage asked for. Over the 684 clock
nets, all with the double-spacing rule, the routes hold 3,923 um on M7, 1,925 on
M6, 2,229 on M5 and 3,693 on M4, and 3,828 um on M3 and 654 on M2, which are the
pin ways to the 5,700 sinks (about 0.8 um each). The longest tree nets run 150 to
250 um on M6 and M7.

Routed slew at SS, over every buffer, gate, register and SRAM clock pin of the flat
release block (30,641 pins): 480 pins over the 45 ps that the trees are built for,
the worst 76.0 ps at ``u_sched.g_carrier[5].u_window_gate.u_icg/CLK``. The
partitions' delay-line SRAM pins read 45.2 to 49.1 ps, and in the top's view the
partition pins read 88.7 ps, behind the second BUFx4 of the partition clock delay,
which drives 16.5 fF of the partition's port wire.

Design
------

* The cures are off at both levels (``tools/layout_hook.tcl``).
* Every timing view, the partition's views that the top's layout reads included, is
  written from the OpenRCX parasitics of the hand-off, without port loads or derates.
* The tree builder balances the top's registers against each partition's pin with
  its insertion from the view. Each core_clk pin is then driven by a BUFx16f beside it,
  behind one BUFx4 for about 25 ps, which centres the partition's registers on the
  top's (two BUFx4 before).
* The pending-write gates stay where the builder puts them, and the SRAM clock buffers
  are BUFx12 (BUFx8 before).
* The rx inputs keep their hold buffers (1,152 in the release top, 1,001 on rx_data,
  130 on rx_ctrl and 21 on the rx chains' scan inputs). Their budgets count from the
  mean arrival at the partitions' rx registers, which the top sees only through the
  views, and timed flat they need no delay. A first release build left their hold to
  the partitions, and its sign-off run failed hold at every corner in both modes
  (``fail hold/func/SS: -0.10948 ns (at least 0), lane1_data[9] to
  u_lane1/rx_data[9]; 146 of 13677 endpoints miss``): the sign-off times the top
  through the views, where the rx clocks have no registers, so the budgets count from
  the clock at the port. The stages therefore repair them again.
* Registers that capture partition outputs carry 33 ps of hold uncertainty in the
  stages (8 ps in the constraints), for the 25 ps that the late clock-to-output arc
  can hide.
* Setup buffers on paths with more than 150 ps of slack at SS on global routes are
  taken out before the repairs of that stage, which put back only what the limits
  ask for. At the end of the release flow 2,068 of the 2,296 remaining setup buffers
  sat on paths with more than 200 ps of slack.

Runs
----

Each row is one scratch run from the release placement, with the cures off. Hold is
the flat func hold at FF, and cells are the top's placed cells.

=====  ==================================================  =========  ======  ======  ======
run    change                                              insertion  skew    hold    cells
=====  ==================================================  =========  ======  ======  ======
off    release tree, cures off                             557.0      89.9    -2.9    32,613
a      no partition delay, pending gates left in place     518.2      88.6    -18.2   34,514
c      as a, two BUFx4, builder skew limit 30 ps            567.4      65.7    -5.5    34,509
g      OpenRCX views, two BUFx4, pending gates in place    557.4      67.8    +13.4   33,133
k      pins fed from a tree net chosen by arrival          541.6      83.3    -6.3    32,999
l      as k, with the partition's own 217 ps mean          555.0      85.6    +1.7    33,043
h      g, then the router's tree evening on routed wires   649.1      101.0   -8.7    33,133
n      BUFx4 and BUFx16f before each pin                   549.1      60.5    +10.8   32,929
x      n, setup buffers out, rx inputs left to partitions  550.3      65.0    +9.6    30,742
1.1    x with the rx inputs repaired (release build)       550.1      62.3    +10.5   31,729
=====  ==================================================  =========  ======  ======  ======

The partition pins were first to be fed without delay cells (runs j, k, l and m).
An H-tree of BUFx16f in the gap beside the four pins, fed straight from the port,
brought the pins to 236 ps at SS on placement estimates against the 125 ps that the
top's registers asked for, because each of its three levels took 50 to 90 ps on
the long gap wires. Picking, for each pin, the nearby net of the top's tree whose
arrival put the partition's mean register arrival on the top's, with one strong
buffer at the pin of three sizes, left the four pins 30 to 40 ps apart, because only
9 to 75 nets pass near each pin, and the skew stayed over 83 ps. The builder's own
balance of the four pins with one short delay stage (run n) gave the least skew.
The router's evening of the routed tree (run h) judges skew by the views'
clock-tree arcs, whose earliest path is an SRAM pin, and moved the tree away from
balance.

Clock slew
----------

Three attempts to bring every pin of the top's tree within 45 ps at SS, each a run
from the release placement with the tree of run n (whose own slew was read on a
full rebuild with the same tree settings):

=====  =====================================================  =========  ======  ====================  =======
run    change                                                 insertion  hold    top pins over 45 ps   worst
=====  =====================================================  =========  ======  ====================  =======
n      BUFx4, BUFx8 and BUFx12, root BUFx12                   549.1      +10.8   113 buffer, 29 gate   70.0 ps
p      BUFx8, BUFx12 and BUFx16f, root BUFx24                 530.1      -1.4    72 buffer, 35 gate    72.5 ps
q      BUFx12 and BUFx16f, root BUFx24                        540.5      +0.6    75 buffer, 49 gate    72.3 ps
s      at most 80 um between tree cells                       603.5      +0.1    36 buffer, 19 gate    80.8 ps
u      five-fold width on the 36 clock nets of 60 um or more  662.5      -12.6   not read
=====  =====================================================  =========  ======  ====================  =======

Stronger buffers moved the limit's misses little, because the slow edges come from
the wire of the 150 to 250 um nets, not from the drivers. Shorter spans cut the misses
by half but added a tree level and took the insertion over 595 ps (t, at 50 um:
643.8 ps). The wide rule made the routes of those nets longer and the skew 135.1 ps.
The tree builder aims at 45 ps at the register pins only, and every register clock
pin of the top meets it. The misses at buffer and gate inputs, and the partitions'
own (60 buffer, 10 gate and 5 SRAM pins over in each, the worst 49.1 ps at a
delay-line SRAM), stay open in ``signoff/pending``.

Release build
-------------

A clean checkout of commit ae124e5 ran ``make signoff THREADS=4 SIGNOFF_JOBS=10
SIGNOFF_FLAGS=--record``. Its partition run passed; its top run failed hold at the
rx inputs (above). Commit ca0ae65 repairs them again, and in the same checkout
``make THREADS=4 lane-gds lane-views top-gds`` rebuilt the top (the partition's DEF
unchanged, 50c374ff...), after which both levels were run whole with ``--record``.
The top's first run on that build failed only ``levels``, because the partition's
GDS had been written again (the merge stamps the time) and no run of its own had
judged it; the partition's run was then repeated and the top's after it::

  SIGNOFF PASS bfsync_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS bfsync: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  PASS  goals        3 of 3 items passed

``make own-checks`` on that build: 15 passed, 1 open (``check-clock-slew``), 0
failed. ``make THREADS=4 handoff``: all twelve reading sessions pass, and the top's
views read 64.5 ps of setup at SS and 12.0 ps of hold at FF in func, against the
sign-off's 64.5 and 11.4 ps.

``signoff run --release`` on the same build, each into a folder of its own::

  SIGNOFF PASS bfsync_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS bfsync: 30 passed; not applicable: frozen, antenna, rebuilt, faults

=====================================  ==============  ==============
figure                                 1.0 (55f4aad)   1.1 (ca0ae65)
=====================================  ==============  ==============
top's placed cells                     39,101          31,729
block's placed cells                   114,789         107,417
core_clk insertion, SS                 558.3 ps        550.1 ps
block skew, midpoints                  93.5 ps         62.3 ps
late to early, shared path removed     not measured    109.2 ps
clock pins over 45 ps at SS            480             435
worst clock slew at SS                 76.0 ps         74.4 ps
setup WNS, func SS (sign-off)          +48.3 ps        +64.5 ps
hold WNS, FF (sign-off)                +14.4 ps        +11.4 ps
flat hold, func and shift FF           +13.4 ps        +10.5 ps
workload power (estimate)              190.9 mW        190.7 mW
static IR drop                         1.92%           1.92%
=====================================  ==============  ==============

The power fell by 0.2 mW only. The window-buffer SRAMs (71.9 mW) and the partitions'
own runs (4 x 28.6 mW) make up most of it. Release 1.0's breakdown was not read, so
what the removed buffers drew is not known.


Not checked
-----------

* The partition's 1,118 repair buffers were read by their paths (setup buffers by
  the worst slack through them at SS: 192 at 50 to 100 ps, 247 at 100 to 200 ps, 227
  at 200 to 400 ps and 96 above) but not taken out, so the partition's layout and
  its sign-off stay those of release 1.0.
* The 25 ps of extra hold uncertainty at the partitions' output captures is a flow
  margin taken from one path's view-against-flat difference at FF; it was not read
  for every output.
