Lane partition: hold buffers by class
=====================================

The routed partition of commit 4b07f3a (RTL of f938c9f) held 2,821 hold buffers in
20,406 placed cells, 14% of the cells. We traced every hold buffer forward through
the logic to the endpoints that it delays, and read the hold paths at FF, before
changing the flow. Four classes came out, each with its own cause. All layouts below
come from ``make lane-gds lane-views`` with THREADS=4 from the same netlist, and the
breakdowns from ``flow/cell_classes.tcl`` on each final database.

Cells by class
--------------

============  ==============  ==============
class         before          after
============  ==============  ==============
logic         10,674          10,652
flops         4,945           4,945
clock tree    459             459
hold          2,821           243
repair        724             798
taps, ties    783             783
placed        20,406          17,880
cell area     3,268.6 um2     3,069.3 um2
macros        5 SRAMs         5 SRAMs
============  ==============  ==============

The clock tree counts its buffers, the five SRAM clock buffers and the 77 clock
gates. Repair counts setup and slew buffers, logic rebuilt by setup repair and the
202 port buffers. The top's final database, unchanged here, holds 50,841 placed cells
of its own: 10,885 logic, 5,599 flops, 633 clock tree, 13,699 hold, 9,953 repair
(6,227 of them slew and load buffers) and 10,072 taps and ties, beside its 12 macros.

Hold buffers by class
---------------------

Each column adds one fix to the one before it. The last column was built after the
partition's constraints gave ``scan_in`` a hold budget of 30 ps, and is the layout
that the timing below was judged on.

======================  ======  ===========  ============  ======  ===========
class                   before  lead and     hold on       gate    scan_in
                                leaf order   routed wires  pairs   budget
======================  ======  ===========  ============  ======  ===========
SRAM inputs             1,217   45           0             0       0
scan shift (SI)         1,305   26           27            34      49
gated bank transfer     169     336          277           35      33
input ports             117     144          159           146     145
other                   13      3            2             18      16
total                   2,821   554          465           233     243
placed cells            20,406  18,200       18,111        17,865  17,880
======================  ======  ===========  ============  ======  ===========

**SRAM inputs.** The SRAM clock buffer hung one level above the register leaves,
and its 42 um climb to the pin made the SRAM the latest sink of its branch. Routed,
each SRAM was clocked 3 to 13 ps after the registers that write it at FF, against a
50 ps hold::

  108.1 ^ u_delay.g_macro[0].ram_we$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
  181.9 ^ hold1670/Y (BUFx2_ASAP7_75t_R)          first of three on we_in
  133.7 ^ u_delay.g_macro[0].u_ram.u_ram/clk (fakeram_256x64)
   42.8   slack (MET)

At global route the estimate gave the SRAM clock pins 106 ps of slew (31 ps
extracted), and that stage alone put over 1,100 hold buffers on the SRAM inputs,
which the extracted wires then left 40 to 155 ps beyond their margin. The clock tree
stage now clocks each SRAM at least ``sram_clock_lead`` (20 ps) ahead of its earliest
write register at FF, as the specification derives it, by choosing the tree net that
its buffer hangs on. All five buffers landed on the root net, 18 to 23 ps ahead on
placement estimates and 34 to 37 ps ahead at FF (72 to 78 ps at SS) once routed.

**Scan shift.** 3,505 of the 4,945 scan links joined flops on different clock
leaves, and every one of the 1,305 SI hold buffers sat on such a link; the 1,440
links within one leaf had none. The clock tree stage now stitches the chains again
once the tree stands, in the same lengths and to the same ports: each domain's flops
follow a depth-first walk of its tree, each buffer's branches latest first, and
nearest neighbour within a leaf. 300 links cross leaves afterwards, and 21 of them
have hold buffers. Of the 49 SI buffers in the last column, 37 sit behind the
``scan_in`` port buffers and on the few links that setup repair had buffered, where
the 30 ps budget now asks for delay. The first stitch after rough placement is
unchanged and serves the top as before (its chains and DEF came out identical).

**Global-route hold repair.** With the SRAM and scan classes gone, the global-route
stage still added 372 hold buffers, whose endpoints then read 29 to 31 ps of hold
slack on extracted wires against an 8 ps margin. The estimate there makes clock nets
slow and uneven, so hold is now repaired only on the extracted wires of the detailed
route stage and in the ECO stage. The global-route stage serves the top too. Rerun
there from today's tree and partition views, the top ended with 13,311 hold buffers
instead of 13,699, +45.7 ps of setup at SS (+49.3 before) and +11.2 ps of hold at FF
(+11.7), with no router violation, in the flow's own figures.

**Gated bank transfer.** The delay line's upper word is loaded from next_upper
through one inverter, and the two banks sit behind the tap's word-end and fetch clock
gates, which the tree builder had hung on branches that part at the root. The 5%
derates on about 90 ps of unshared clock path on each side cost about 12 ps of the
path's 47 ps::

  117.1 ^ u_delay.g_carrier[0].g_tap[0].next_upper[30]$_DFF_P_/CLK   launch, early
  140.4 ^ u_delay.g_carrier[0].g_tap[0].upper[30]$_DFF_P_/CLK        capture, late

The clock tree stage now moves a capture gate onto the tree net of the gate that
feeds most of its registers, where the two gates pair one to one and the net takes
no other joining gate. Five of the eleven pairs moved. Moving all eleven left 191
hold buffers but put three gates on one leaf and widened the partition's core_clk
skew to 44.8 ps. Moving the feeding gate onto the capture gate's net instead gave 509
hold buffers and 53.7 ps, and was dropped. ``join_gate_pairs`` turns the step off.

**Input ports.** The inputs have a minimum delay of 0 at the mean clock arrival of
the registers, so a port flop on a late leaf needs delay behind its port buffer.
This class is left as it is, because it is the partition's boundary hold budget,
which belongs with flat timing.

Timing
------

``signoff run signoff/bfsync_lane.toml --only slack,electrical`` with the current
constraints. The first column is today's routed lane, the second the same database
after the new ECO stage, and the third the new layout. Electrical passed in all three.

==========================  =============  =============  =============
figure                      before         before, ECO    after
==========================  =============  =============  =============
setup, func SS              +78.3 ps       +71.5 ps       +73.9 ps
hold, func FF               -12.4 ps       +10.4 ps       +12.9 ps
setup, shift SS             +457.3 ps      +457.3 ps      +432.6 ps
hold, shift FF              -12.4 ps       +10.4 ps       +12.9 ps
hold, func TT               +1.3 ps        +17.3 ps       +23.3 ps
hold, func SS               +27.0 ps       +30.1 ps       +36.9 ps
slack check                 FAIL           PASS           PASS
==========================  =============  =============  =============

With the constraints of the last lane record, the same database had +10.1 ps of
hold at FF. Before the ECO stage, eight scan inputs missed the new budget::

  fail hold/func/FF: -0.012429 ns (at least 0), scan_in[3] to u_eb.rd_data[9]$_DFF_P_/SI;
  8 of 10325 endpoints miss, by 0.05622 ns in all

The new layout's worst func setup path is a chain head, from ``scan_in[6]`` to
``u_eb.rd_index[11]``, whose flop the leaf order put about 90 um from its port.

The project's clock tree check at SS, and the SRAM paths with the flow's extraction:

==========================  ==============  ==============
figure                      before          after
==========================  ==============  ==============
core_clk flops              197 to 257 ps   204 to 280 ps
core_clk skew               22.9 ps         38.1 ps
rx_clk flops                166 to 213 ps   167 to 214 ps
rx_clk skew                 15.5 ps         15.0 ps
SRAM read, setup SS         +543.6 ps       +659.2 ps
SRAM write, setup SS        +255.1 ps       +296.0 ps
SRAM write, hold FF         +42.8 ps        +37.2 ps
SRAM read, hold FF          +171.3 ps       +125.8 ps
==========================  ==============  ==============

The read paths gain what the lead takes from the write paths, and the write paths
still gained setup slack because the hold buffers that slowed them are gone. About
20 ps of the insertion comes from the five SRAM buffers on the root net, and 14 ps
of the skew from the five gate joins.

ECO stage
---------

A scripted ECO stage (``12_eco``) now stands between detailed routing and the final
stage at both levels. It extracts the routed database, reads the extraction for each
corner by name, and looks for negative setup or hold slack at SS and FF and for slew,
capacitance or fanout violations. When there are none it writes the database
unchanged. Otherwise it repairs design and timing to the flow's margins, locks every
untouched cell through legalization, takes up the wires of the nets on new and
resized cells, and routes them again incrementally. Should the router stop on
DRT-1231, it routes once more with every signal wire taken up.

- On the new lane and on today's top, both with nothing to repair, the stage only
  wrote the database (13 s for the top's ECO and final stages).
- On today's lane database it found FF hold at -12.1 ps, close to sign-off's
  -12.4 ps, added 558 hold buffers, routed 1,170 nets again with no router violation
  in 6 s, and sign-off then passed (second column above).
- On a copy of the new lane with the hold uncertainty raised to 30 ps, FF hold went
  from -8.8 to +9.0 ps with 3,470 hold buffers on 6,937 rerouted nets, with no router
  violation, in 10 s.

The ECO stage times SS and FF only. The final stage also loads TT, and in that session
its FF hold on today's lane read +10.9 ps where sign-off read -12.4 ps, because the
port budgets take one reference register for all loaded corners.

What was not checked
--------------------

- The top was not rebuilt on the new partition views. The partition's core_clk
  insertion grew by about 23 ps and its skew from 22.9 to 38.1 ps, against a block
  skew of 86.2 ps of 100 ps in the last own checks, so the top's tree and its flat
  skew must be read again.
- Of the sign-off checks only slack, electrical, routing and drc ran on the new
  layout (routing and drc passed, with 14,966 unjudged markers in the stock rules
  against 14,886 before), and of the own checks the clock tree and scan shift checks
  (8 chains pass). Equivalence, gate-level simulation, flat timing and the Gray-bus
  report were not run on it.
- The SRAM timing rests on the kit's typical-only SRAM view and is an estimate.
- The top's clock tree stage does not stitch its chains again after the tree, so its
  3,500 scan hold buffers are untouched.
