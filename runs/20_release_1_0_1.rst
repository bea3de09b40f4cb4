Release 1.0.1: shift constraints and one extraction
===================================================

Release 1.0 delivered two faults in its hand-off views. A plain OpenSTA session
left most registers untimed in mode ``shift``, and the delivered parasitics came
from the router's own extraction, about 10% above the sign-off's capacitance. Release
1.0.1 changes only the hand-off views and the scripts that make or check them. The
RTL, the layouts of both levels and their sign-off figures are those of release 1.0,
and ``make`` rebuilds the same databases.

All figures below come from the release databases. The hand-off was rebuilt by
``make THREADS=4 handoff`` (``build/handoff/read_views.txt``, 12 of 12 sessions
pass). The release 1.0 hand-off folder was kept aside for the before figures, and
the sign-off figures are those of each level's whole run of release 1.0.

Shift: the cause
----------------

Every clock gate of both levels is the kit's ICGx1_ASAP7_75t_R or _L, with SE on
scan_en (77 gates in the partition, 93 at the top). The release 1.0 shift SDC held
``set_case_analysis 1`` on the scan_en port, so every gate's SE pin was a constant
1. The gate's Liberty has three CLK to GCLK arcs. Two are conditional and carry a
falling edge only, and the third has no condition and carries both edges
(``asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib``, the LVT file alike)::

  10451:        timing_type : combinational_fall;
  10452:        when : "(ENA) + (!ENA * SE)";
  10484:        timing_type : combinational_fall;
  10485:        when : "(!ENA * !SE)";
  10515:        timing_sense : positive_unate;

OpenSTA treats the arc without a condition as the default of its pin pair and
disables it once a sibling's condition is constant 1. With SE at 1,
``ENA + !ENA*SE`` is 1 whatever ENA is, so only the falling arc is left, and a
rising-edge register behind the gate has no capture edge (partition, SS)::

  CLK -> GCLK combinational
    Disabled by constant
    ^ -> ^ 20.00:22.39
  ...
  u_corr.g_sum[0].value_re[9]$_SDFF_PP0_/CLK  (core_clk v) r ---:--- f 5277.97:5321.56

  Warning: There are 5029 unconstrained endpoints.    partition, SS
  Warning: There are 8944 unconstrained endpoints.    top, SS

At SS, 3,458 of the partition's 4,980 scan flops and 4,297 of the top's 5,599 had no
rising edge at their clock pin. In func the case value is 0, neither condition is
constant, and every register is timed. The sign-off times these registers in shift,
because its own copy of the kit's sequential Liberty leaves that condition out. A
reader of the delivered views has the kit's files.

Shift: the construction
-----------------------

``flow/shift_case.tcl`` follows the scan_en net through buffers and inverters (and
into the partitions in a flat reading) and moves the case value from the port to
the loads:

=============  ===========================================  ==================
level          case value 1 at                              clock gates, SE free
=============  ===========================================  ==================
bfsync_lane    SE of 4,980 scan flops                       77
bfsync         SE of 5,599 scan flops, 4 partition pins     93
=============  ===========================================  ==================

The gates' SE pins stay free, and their CLK to SE checks are disabled. This matches
the hardware in shift. Every scan flop selects SI, as with the port held, and a gate
with SE at 1 is transparent while CLK is low, so GCLK follows CLK. With ENA and SE
free the timer keeps the unconditional arc, which is exactly that behaviour. SE is
static all through shift, so its check at the gate has nothing to judge. The
hand-off SDC, the placement-stage shift reports and the own flat checks use the
construction. Apart from the reference pins, which are chosen on the new parasitics,
the func files equal those of release 1.0, and each shift file differs only in the
case-analysis and disable lines and a three-line comment.

A first try timed the gates' SE pins from the port instead. It passed the reading
check with -3,543.5 ps of shift setup slack, because the gates outside core_clk were
then held to the 941 ps crossing bound with the port's shift input delay of
4,000 ps. The reading check prints slack and does not judge it.

Reading check
-------------

``flow/checks/read_views.tcl`` now judges the whole of ``check_setup`` in both modes.
It fails every shift session on the release 1.0 files and passes on the new ones::

  read views bfsync_lane shift SS: FAIL, 1 faults, first: shift check_setup: Warning: There are 5029 unconstrained endpoints.
  read views bfsync shift FF: FAIL, 1 faults, first: shift check_setup: Warning: There are 8914 unconstrained endpoints.
  read views bfsync_lane shift SS: pass, 18155 instances, 227 ports, setup WNS 424.7 ps, hold WNS 36.9 ps
  read views bfsync shift FF: pass, 29045 instances, 327 ports, setup WNS 762.8 ps, hold WNS 14.4 ps

A second bad input, the new partition shift SS file with every line that names
rx_clk removed, shows the other items judged in shift::

  fault: shift check_setup: Warning: There are 40 input ports missing set_input_delay.
  fault: shift check_setup: Warning: There are 2 output ports missing set_output_delay.
  fault: shift check_setup: Warning: There are 1290 unclocked register/latch pins.
  fault: shift check_setup: Warning: There are 3938 unconstrained endpoints.

Worst shift slack from the views against the sign-off runs, in ps. The middle column
reads the new SDC with the release 1.0 parasitics and Liberty.

=============  =========  ===================  ===========  ==========  ========
level          check      1.0 views            new SDC,     1.0.1       sign-off
                                               1.0 SPEF     views
=============  =========  ===================  ===========  ==========  ========
bfsync_lane    setup SS   +676.2 (untimed)     +418.9       +424.7      +424.7
bfsync_lane    hold FF    +13.4 (untimed)      +13.4        +13.2       +13.2
bfsync         setup SS   +557.4 (untimed)     +557.4       +563.3      +563.3
bfsync         hold FF    +14.5 (untimed)      +14.5        +14.4       +14.4
=============  =========  ===================  ===========  ==========  ========

The partition's worst shift setup path, the crossing into ``u_eb.data_index[11]``,
lies behind the gate ``u_eb.u_index_gate``, so release 1.0 read about 250 ps too
much slack from its views. With the new SDC the views and the sign-off name the same
worst setup endpoint at both levels.

Extraction: the cause
---------------------

Both sides read the kit's one rules file (``rcx_patterns.rules``) with model 0. On
the router's extraction, the coupling threshold, the merge resistance, the via and LEF
resistances and reading the DEF in place of the database each left the partition's
total at 1.101 of the sign-off's. The sign-off's extraction, rerun once in a session
of ours, gave its SPEF byte for byte apart from the date line, so that SPEF is
OpenRCX's own output. The difference lies in the router's capacitance model.

The excess is spread over all nets and largest on short ones:

=====================  ======  ===============
sign-off net cap       nets    router / OpenRCX
=====================  ======  ===============
under 0.2 fF           6,973   1.219
0.2 to 0.5 fF          4,532   1.207
0.5 to 1 fF            2,814   1.161
1 to 2 fF              1,719   1.120
2 to 5 fF              1,685   1.086
over 5 fF              958     1.056
=====================  ======  ===============

Fitted per layer over 18,212 nets without a non-default rule, the router gives M2
0.190 fF/um against 0.157 (+21%), M3 to M5 4 to 6% more and M6 10% less. On 483
two-pin nets on M2 alone the excess is per length, not at the ends. Test layouts of
9 um wires, extracted by both, locate it:

=======================================  =================
case                                     router / OpenRCX
=======================================  =================
lone M2 wire, or over a row of cells     1.002
M2 between neighbours at minimum pitch   1.001
M2 under M3 crossings at 36 nm (dense)   1.002
M2 under M3 crossings at 72 nm           1.136
the same at 216 nm                       1.061
the same at 576 nm                       1.027
M3 and M4 neighbours at 1 to 4 tracks    0.98 to 1.00
=======================================  =================

The router charges a wire under sparse crossings of the layer above with 3 to 14%
more capacitance, while OpenRCX weights its over and under tables by the covered
length only. M2 lies under M3, the busiest layer, and short nets run mostly under
crossings. The router also lumps most coupling to ground (16.18 pF ground and
4.90 pF coupling on the partition, against 10.09 and 9.05 pF), which moves no total.

``flow/handoff_spef.tcl`` now runs OpenRCX in ``openroad`` on the final DEF with the
kit's cut resistances, as the sign-off does, and stops in any other session. The
delivered SPEF of each level equals the sign-off's apart from the date line.

Total capacitance over the nets that both files annotate, at SS:

=============  ======  ==========================  ==========================
level          nets    1.0 SPEF / sign-off         1.0.1 SPEF / sign-off
=============  ======  ==========================  ==========================
bfsync_lane    18,681  21.08 / 19.14 pF (1.101)    19.14 / 19.14 pF (1.000)
bfsync         32,004  50.21 / 46.79 pF (1.073)    46.79 / 46.79 pF (1.000)
=============  ======  ==========================  ==========================

Delivered Liberty
-----------------

The delivered Liberty of each level is now written from the delivered SPEF into
``handoff_views/``, and the top's is written with the partition's delivered
Liberty. The partition's views in ``views/`` keep the router's extraction, because
the top's layout reads them, so both layouts rebuild unchanged. On the top's paths
the two partition Liberty sets differ by at most 2.9 ps (compared once by a scratch
script), and the top's hand-off SDC
came out byte-identical with either.

Read back from the delivered views, in ps. We take 2% of the 941 ps core period
(18.8 ps) as the bar for agreement with the sign-off.

=============  =====  =========  ==========  ==========  ========  ===========
level          mode   check      1.0 views   1.0.1       sign-off  difference,
                                             views                 1.0 / 1.0.1
=============  =====  =========  ==========  ==========  ========  ===========
bfsync_lane    func   setup SS   +63.0       +63.1       +63.1     0.1 / 0.0
bfsync_lane    func   hold FF    +13.4       +13.2       +13.2     0.2 / 0.0
bfsync_lane    shift  setup SS   +676.2      +424.7      +424.7    251.5 / 0.0
bfsync_lane    shift  hold FF    +13.4       +13.2       +13.2     0.2 / 0.0
bfsync         func   setup SS   +45.1       +48.9       +48.3     3.2 / 0.6
bfsync         func   hold FF    +14.5       +14.4       +14.4     0.1 / 0.0
bfsync         shift  setup SS   +557.4      +563.3      +563.3    5.9 / 0.0
bfsync         shift  hold FF    +14.5       +14.4       +14.4     0.1 / 0.0
=============  =====  =========  ==========  ==========  ========  ===========

Release 1.0 missed the bar only on the partition's shift setup, through its untimed
registers. Release 1.0.1 agrees to 0.6 ps everywhere.

The clock figures of the views moved with the extraction. The mean core_clk arrival
at the top's registers at SS is now 479.1 ps (was 468.9), against the sign-off's
479.3 ps, and the greatest core_clk insertion in the top's SS view is 583.8 ps (was
569.6).

Gray-bus rules
--------------

``make check-gray-lane`` and ``check-gray-top`` now run both corners and print each
corner's whole report, or the end of its log when a session stopped before one, and
fail afterwards if any corner failed. A bit without an arrival counts as a fault of
its lane. ``GRAY_SPREAD_LIMIT`` and ``GRAY_CROSSING_LIMIT`` (ps) can tighten a bound
and never loosen it. Seen to fail, on the partition with limits of 4 and 400 ps::

  -          write  rx_clk>core_clk        6      360.1      371.7       11.7  FAIL
  -          rx_clk>core_clk          61      502.6      400.0  FAIL   u_eb.data_index[11]$_SDFFE_PP0P_/D
  gray bus FAIL: 3 misses
  gray bus FAIL: 1 misses
  check-gray-lane: 2 of 2 corners failed

At the top with a spread limit of 5 ps, SS failed on all eight buses and FF was still
reported, all passing (``check-gray-top: 1 of 2 corners failed``). A limit of ``abc``
stopped both sessions before their reports (``gray bus FAIL: no report in
.../gray_lane_SS.log``), and a limit of 1000 left the bound at 150 ps.

The rules read the delivered SPEF, so their figures now rest on OpenRCX. Every lane
at the top agrees with the partition alone to 0.1 ps of spread, and the worst
crossing ends at ``u_eb.data_index[11]`` everywhere. Limits are 150 and 941 ps.

=========  ============================  ===========  ===========
corner     figure                        1.0          1.0.1
=========  ============================  ===========  ===========
SS         write pointer bit spread      11.7 ps      11.0 ps
SS         read pointer bit spread       5.3 ps       7.0 ps
SS         worst rx-to-core crossing     502.6 ps     496.7 ps
FF         write pointer bit spread      4.5 ps       4.2 ps
FF         read pointer bit spread       2.5 ps       3.1 ps
FF         worst rx-to-core crossing     259.6 ps     257.1 ps
=========  ============================  ===========  ===========

Release runs
------------

The release runs were made on a clean checkout of commit 99f221a, which first built
both levels and the hand-off with ``make THREADS=4 handoff`` (12 minutes 40 seconds,
all twelve reading sessions pass). Its final DEFs and netlists of both levels are
byte-identical to those of the release 1.0 layouts. ``signoff run --release`` then
ran on that build, the partition with ``-j 6`` and the top with ``-j 8``::

  SIGNOFF PASS bfsync_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS bfsync: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top's run gives setup 48.3 ps, hold 14.4 ps and 190.87 mW, as in release 1.0.

Open and not checked
--------------------

* The hand-off SDC chooses each reference register in its own session, the sign-off
  in its own, and the two can still differ. The 0.6 ps on the top's func setup is
  put down to that.
* OpenRCX prices the wide-rule SRAM clock nets of the partition (rule
  ``sram_clock_wide``, 120 to 160 nm) at the rules' single width. ``sram_clock977``
  has 988 ohm and 4.9 fF against the router's 276 ohm and 9.1 fF. The sign-off sees
  these nets pessimistic in resistance, and the delivered views carry the same view.
* The own checks other than the Gray-bus rules still read the flow's extraction
  (``final.spef``), among them clock insertion and skew and flat timing. They were
  not repeated on OpenRCX parasitics. We did not trace which clock pin gives the top
  view's greatest core_clk insertion of 583.8 ps, which is under the 595 ps limit.
* The flow's own shift constraints (``constraints/bfsync_lane_shift.sdc`` and
  ``constraints/bfsync_shift.sdc``) still hold scan_en at the port. The sign-off
  times them with its own Liberty copy. The project's OpenSTA readers (hand-off SDC,
  placement reports, own flat checks) now hold it at the loads.
* The own flat checks in shift were run again with the new construction, on the
  release databases: ``flat timing pass shift SS: setup WNS 418.9 ps, hold WNS 37.4
  ps`` and ``flat timing pass shift FF: setup WNS 671.2 ps, hold WNS 13.4 ps``, with
  ``scan_en held at 25519 pins at 1 and 0 at 0, free at 401 clock gates``. Their
  figures in the run record "Sign-off of both levels" (setup 781.6 ps at FF) came
  from scan_en held at the port, with the gated registers untimed.
