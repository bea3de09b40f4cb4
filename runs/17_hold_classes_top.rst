Top: hold and repair buffers by class, and the flat hold margin
===============================================================

The routed top of commit 4b07f3a held 50,841 cells before fill, 13,699 of them hold
buffers and 6,227 slew and load buffers that repair adds at global route. We read the
paths of each class before changing anything, then changed the clocks of the
window-buffer SRAMs and of the pending-write registers, and the partition's scan port
budget. The leaf-ordered scan chains and the move of hold repair to the routed wires,
which the flow of both levels takes from another change, were measured at the top on
the way. All runs use 4 threads and the RTL of f938c9f, and all but the last the lane
flow of 4b07f3a with the scan budget below.

Causes
------

**SRAM write data.** The SRAM clock buffers hung one level above the leaves and were
clocked 76 ps (FF) and 154 ps (SS) after the pending-write registers that feed the
256 data pins, against the macro's 50 ps hold. Before repair every data pin missed hold
by up to 60 ps at FF::

     39.7  258.0 ^ u_winbuf.g_pending[1].data_q[5]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
     66.5  291.5 ^ sram_clock5615/Y (BUFx8_ASAP7_75t_R)
    -59.7   slack (VIOLATED)

The tree stage then stopped at its buffer limit and left the rest to global and
detailed routing::

    [WARNING RSZ-0508] Max buffer count reached: hold repair stopped after inserting 6180 buffers

**Scan paths.** Before repair only 282 shift-mode SI endpoints missed hold at FF (976 ps
in all), and every one of them joined two flops behind different clock gates, at a
median skew of 37 ps. With the flow's 10 ps margin and the later stages this grew to
3,498 hold buffers at SI pins. Ordering each chain by the leaves of the built tree
removes the class.

**Pending-write registers.** The same reading of the functional paths showed the next
class once the SRAMs and chains were mended. Each lane's gather registers feed its
pending-write registers bit for bit, and the pending gate drove two buffer levels where
the gather gates drive one, so the pending registers were clocked about 40 ps later::

      0.6  230.6 ^ u_winbuf.g_gather[2].g_position[6].word_q[13]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
      1.9  272.7 ^ u_winbuf.g_pending[2].data_q[205]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
     -8.2   slack (VIOLATED)

**Repair at global route.** The slew and load buffers are the router repair's own
cures for nets into or over blocks, not the answer to any Liberty or constraint
limit::

    [INFO RSZ-9972] Found 5918 net(s) into or over blocks that need sharper edges.

Of the 6,318 such buffers in the first run after the SRAM change, 1,006 sit on nets into
SRAM pins, 744 on nets into or out of the partitions, 650 on nets that only cross a
macro column (621 of them the east column), 340 on nets whose pins lie around an SRAM
and 3,578 on nets whose pins lie clear of every block, in the East strip and the logic
channel. Pins and placement can therefore reach at most about 900 of them. With the
cures turned off in a scratch run of global route, repair added no buffer at all and
the stage had 5,968 fewer cells, with the flow's own setup estimate still +28.7 ps at SS.

**Flat hold.** The 0.3 ps at FF was on the paths from the top's scan ports into each
partition's first chain flop::

      0.0  202.2 v input external delay
      2.0  204.2 v scan_in[30] (in)
      0.0  256.3 v u_lane3/u_track.g_carrier[0].bank[97]$_SDFF_PP0_/SI (SDFHx1_ASAP7_75t_R)
      0.3   slack (MET)

The path starts at the top's reference register at 202.2 ps and ends at a lane 3 flop
clocked at 238.3 ps, while the partition counts its scan inputs from its own mean
clock. The top's timing with the partition's view reads 14 to 27 ps on these paths.
Every other partition input has over 80 ps of flat hold, and the outputs at least
15.8 ps, although the view overstates their hold by 15 to 35 ps.

Fixes
-----

- The clock tree stage hangs each SRAM buffer on the ungated net into the clock gate
  of its write registers, and one net higher where that gives less than
  ``sram_clock_lead`` (20 ps) at FF. The stage fails if an SRAM stays short.
- The same stage clocks each pending-write gate from one net higher than the tree
  builder put it.
- The partition's scan inputs carry a hold budget of 30 ps (``-min -30``) in both
  partition modes, which the partition's own flow repairs.
- The flat check requires 5 ps of hold and names the release path to each eb_rd_en
  pin with its setup and hold slack. On the layouts of 4b07f3a it now fails
  (func FF, hold 0.3 ps against 5.0 ps).

SRAM leads on layout (e), extracted, with every SRAM on its gate's input net:

======  ========  ========
SRAM    FF        SS
======  ========  ========
0, 1    22.8 ps   42.6 ps
2, 3    25.5 ps   48.5 ps
4, 5    21.8 ps   39.3 ps
6, 7    27.4 ps   54.5 ps
======  ========  ========

Cells by class
--------------

Counted by ``flow/cell_classes.tcl`` on the detailed route, before fill. Hold buffers
are split by the pin that their chain ends at, and a chain that ends at several kinds
counts as other. Each column adds its change to the one before it: (a) 4b07f3a, (b) SRAM
lead and scan budget, (c) leaf-ordered chains, (d) hold repair on routed wires only,
(e) pending-write gates.

=====================================  =======  =======  =======  =======  =======
class                                  (a)      (b)      (c)      (d)      (e)
=====================================  =======  =======  =======  =======  =======
logic                                  10,885   10,914   10,914   10,902   10,922
flops                                  5,599    5,599    5,599    5,599    5,599
clock tree                             633      582      582      592      592
hold                                   13,699   6,326    3,051    3,628    2,711
  SRAM write data                      6,524    495      494      367      644
  scan inputs                          3,520    3,149    43       45       52
  lane rx inputs                       1,064    1,151    1,152    1,296    1,294
  window-buffer registers              790      968      1,154    1,365    316
  scheduler registers                  521      182      194      446      393
  other                                1,280    381      14       109      12
repair                                 9,953    9,512    9,469    10,208   9,798
  slew and load (cures)                6,227    6,001    6,307    6,895    6,532
  setup buffers                        3,340    3,162    2,812    2,952    2,928
taps and ties                          10,072   10,072   10,072   10,072   10,072
placed                                 50,841   43,005   39,687   41,001   39,694
=====================================  =======  =======  =======  =======  =======

The partition keeps its count: 20,406 cells before and 20,401 with the scan budget.

Timing
------

``signoff run --only slack,electrical`` passed on columns (b), (d) and (e), and
``clocks`` also on (e).

=====================  ============  ============  ============  ============
figure                 (a), whole    (b)           (d)           (e)
                       sign-off
=====================  ============  ============  ============  ============
setup, func SS         +61.1 ps      +49.2 ps      +68.7 ps      +72.2 ps
setup, shift SS        +519.0 ps     +532.6 ps     +543.6 ps     +521.2 ps
hold, FF, both modes   +5.8 ps       +13.9 ps      +14.6 ps      +14.6 ps
hold, SS               (not read)    +39.3 ps      +39.7 ps      +39.7 ps
=====================  ============  ============  ============  ============

The partition with the scan budget passed slack and electrical by itself at +77.7 ps
of setup and +10.3 ps of hold (+78.3 and +10.1 ps before).

Flat timing (``check-flat-*``), setup and hold:

==============  ================  ================  ================  ================
mode, corner    (a)               (b)               (d)               (e)
==============  ================  ================  ================  ================
func SS         +56.2 / +31.0     +71.7 / +30.6     +63.3 / +25.1     +65.4 / +25.1
func FF         +185.4 / +0.3     +184.6 / +10.7    +191.5 / +8.0     +188.8 / +8.0
shift SS        / +31.0           +563.1 / +30.6    +605.7 / +26.3    +609.1 / +26.9
shift FF        / +8.9            +763.4 / +9.2     +781.5 / +8.0     +783.6 / +8.0
==============  ================  ================  ================  ================

In (e) the worst flat hold at FF is inside a partition in both modes
(``u_lane3/cfg_rdata[11]`` to the SI pin of ``u_lane3/eb_fill[4]``, 8.0 ps), and the
boundary scan paths have more.

Release path from ``u_deskew.eb_rd_en$_SDFF_PP0_`` through each partition's eb_rd_en
pin to its port flop ``u_laneL/rd_en_q$_SDFF_PP0_``, column (e):

======  =====================  =====================
lane    func SS setup / hold   func FF setup / hold
======  =====================  =====================
0       +193.5 / +512.5        +572.8 / +233.7
1       +418.1 / +317.3        +675.4 / +143.3
2       +431.9 / +288.7        +688.3 / +121.0
3       +211.5 / +478.9        +590.3 / +206.6
======  =====================  =====================

In shift the same paths have over 8,900 ps of setup and the same hold.

With the partition flow of 6e4f60f
----------------------------------

Commit 6e4f60f gave the partition its own SRAM lead and leaf-ordered chains, and both
levels an ECO stage after detailed routing. We rebuilt both levels from it with the
changes of this record, as column (f), counted on the ECO stage's database.

=====================================  =======  =======
class                                  (e)      (f)
=====================================  =======  =======
hold                                   2,711    2,585
  SRAM write data                      644      520
  scan inputs                          52       23
  lane rx inputs                       1,294    1,040
  window-buffer registers              316      447
  scheduler registers                  393      468
  other                                12       87
repair                                 9,798    9,958
  slew and load (cures)                6,532    6,638
placed                                 39,694   39,709
=====================================  =======  =======

The partition holds 17,880 placed cells and 243 hold buffers. ``signoff run --only
slack,electrical`` passed at the top with +56.3 ps of setup at func SS, +601.4 ps at
shift SS and +14.0 ps of hold at FF in both modes (+38.9 ps at SS), and at the partition
with +73.9 ps of setup and +12.9 ps of hold. Flat timing and the release path:

==============  ================  ===================================================
mode, corner    setup / hold      worst hold path
==============  ================  ===================================================
func SS         +49.3 / +37.2
func FF         +188.3 / +13.2    ``u_lane1/smp_index[14]`` to the SI pin of
                                  ``u_lane1/u_track.s2_index[15]``
shift SS        +598.6 / +32.1
shift FF        +778.2 / +10.1    fft_credit to ``u_sched.credit_q``
==============  ================  ===================================================

======  =====================  =====================
lane    func SS setup / hold   func FF setup / hold
======  =====================  =====================
0       +263.9 / +447.1        +592.1 / +210.9
1       +371.1 / +356.4        +642.6 / +167.2
2       +378.4 / +365.0        +650.1 / +168.8
3       +237.9 / +486.1        +586.9 / +223.2
======  =====================  =====================

The SRAMs lead by 21.8 to 44.7 ps at FF and 39.2 to 88.7 ps at SS, extracted. At SS
the read data keeps +482.5 ps, the read address and enables +104.5 ps and the write
data +515.2 ps.

Read paths at SS
----------------

The SRAMs now launch read data earlier and take their read address earlier.

========================================  =========  ==========  ==========
path, worst slack                         (a)        (b)         (e)
========================================  =========  ==========  ==========
read data to the select registers, SS     +242.7     +405.7      +411.7
read address and enables into SRAM, SS    +100.7     +114.0      +114.8
write data into SRAM, setup SS            +283.5     +492.8      +557.7
write data into SRAM, hold FF             +23.3      +20.5       +20.2
========================================  =========  ==========  ==========

The read address from the scheduler lost 118 ps of clock at the SRAM in (b), and setup
repair took about as much back from its buffers (arrival 1,238 ps before, 1,127 ps
after), so its slack stays near +100 ps. The write data gains more from the hold
buffers that it lost than it gives to the lead.

Unchecked and open
------------------

- Only slack, electrical and clocks ran at sign-off. The whole run, DRC, LVS, IR and
  the own checks other than flat timing and the clock tree did not run on these
  layouts.
- Columns (a) to (e) use the partition flow of 4b07f3a with the scan budget. Column
  (f) uses that of 6e4f60f, and only slack, electrical and flat timing ran on it.
- The block's core_clk skew by the clock check rose from 86.2 ps in (a) to 88.3 ps in
  (d) and 91.3 ps in (e) (limit 100 ps), and sign-off's clock_skew_ns figure was
  97.4 ps in (e) against 66.4 ps in (a). It was not read on (b) to (d).
- An SRAM lead of 30 ps, which also covers the flow's 10 ps hold margin, moved seven
  SRAMs one net higher (28 to 57 ps at FF, 56 to 111 ps at SS) and took the placed
  count to 38,974 with no hold buffer left on the SRAM data pins. Sign-off slack and
  electrical passed (+71.2 ps, +14.6 ps), but flat hold at the top's own fft_credit
  input fell to 3.1 ps in shift at FF, because flat timing counts that port from a
  different register than the top. The lead stays at 20 ps until the top's own ports
  are budgeted for flat timing.
- Hold repair on the routed wires alone, column (d), cost the top 577 hold and 739
  repair cells against (c), and its detailed route took 3.4 minutes instead of under one.
- The noise cures stay on. Turning them off is a router option, tried only in the
  scratch global route.
- The view overstates hold on the partition's outputs by 15 to 35 ps in flat timing.
  Their flat hold is 15.8 ps or more, so they carry no budget.
