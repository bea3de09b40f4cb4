Hand-off views
==============

``make THREADS=4 handoff`` on the final databases of both levels, the layouts
built at commit 4b07f3a from the RTL of commit f938c9f. The stages of that build
were reused, so only the hand-off steps ran, and the top's abstract and timing
views, which were older than the top's final database. A repeat run, with the
views built, takes 7 minutes, most of it the top's two flat Gray-bus sessions
and the twelve reading sessions (about 3 minutes).

Before this run the hand-off folder held one SPEF per level and copies of the
flow's constraints, which source the sign-off's constraint procedures for the mean clock
arrival and so cannot be read where the sign-off is not installed. Its top
views and GDS were gathered before the top's last layout.

What changed
------------

* ``flow/handoff_spef.tcl`` extracts each corner's parasitics on the final
  database. ASAP7 has one rule set, so the three files of a level are equal.
* ``flow/handoff_sdc.tcl`` reads each mode's constraints on the final
  database, with one corner loaded, propagated clocks and that corner's
  parasitics, and writes them out. The port budgets stay numbers, against the
  clock pin of the register nearest the mean arrival. The file gets a
  ``set_units`` line, and the script stops if the written text still calls
  those procedures.
* ``flow/checks/gray_bus.tcl`` now measures the rx-to-core crossings of each
  lane at the top too, timed flat, and the Gray-bus rules run both levels at
  SS and FF from the hand-off parasitics.
* ``flow/checks/read_views.tcl`` reads the delivered files in a fresh OpenROAD
  session, one for each level, mode and corner (``make check-views``, the last
  step of ``make handoff``).

.. list-table:: Hand-off folder
   :header-rows: 1

   * - item
     - before
     - after
   * - SPEF
     - ``final.spef`` per level
     - SS, TT and FF per level
   * - SDC
     - the flow's files, sourcing those procedures
     - func and shift at each corner, sourcing nothing
   * - Gray-bus report
     - SS, crossings of the partition alone
     - SS and FF, both levels, crossings by lane
   * - reading check
     - none
     - 12 sessions, all pass

Constraints
-----------

Compared once by a scratch script with the constraints as the sign-off runs
read them (their written copy for each mode and corner), with times scaled to
ps and the reference pins masked, all twelve hand-off files hold the same
commands and values: 696 lines for the partition and 999 for the top. Only the
``set_units`` line and the reference pins differ.

The procedures pick, at each corner, the register whose clock arrival lies nearest
the mean. The sign-off run picks on its own extraction, so its registers differ
from the hand-off's. Read once in a scratch timing session on the final
database and the hand-off parasitics, outside the flow, the two registers'
arrivals (midpoint of early and late) are:

.. list-table:: Arrival at the reference pin in ps, hand-off / sign-off
   :header-rows: 1

   * - clock
     - SS
     - TT
     - FF
   * - partition core_clk
     - 225.25 / 224.74
     - 156.80 / 157.72
     - 118.27 / 117.48
   * - partition rx_clk
     - 190.21 / 190.48
     - 132.75 / 132.38
     - 100.10 / 100.04
   * - top core_clk
     - 420.23 / 420.69
     - 292.47 / 290.54
     - 219.91 / 220.30
   * - top ring_clk
     - the same register
     - the same register
     - the same register

The largest difference is 1.9 ps, at the top at TT. The top's rx clocks have no
registers at that level and no reference pin in either.

The hand-off parasitics come from the flow's extraction, the sign-off's from its
own. On the partition at SS, over the 20,194 nets that both annotate, the
flow's file holds 19.89 pF against 18.08 pF (10% more) and 2% less resistance,
summed once by a scratch script.
Setting the via resistances of the database first changed nothing, because
the flow's extraction takes them from the rules file. Read back from the views,
func timing therefore differs a little from the sign-off runs:

.. list-table:: Worst slack in ps, views read back / sign-off run
   :header-rows: 1

   * - level
     - setup, func SS
     - hold, func FF
   * - lane partition
     - +71.8 / +78.3
     - +10.9 / +10.1
   * - top
     - +56.2 / +61.1
     - +9.1 / +5.8

Gray buses
----------

.. list-table:: Bit spread of the late arrivals and worst rx-to-core crossing, ps
   :header-rows: 1

   * - level, lane
     - corner
     - write pointer
     - read pointer
     - crossing
   * - partition alone
     - SS
     - 30.4
     - 19.7
     - 463.6
   * - partition alone
     - FF
     - 13.5
     - 7.4
     - 242.2
   * - top, u_lane0 to u_lane3
     - SS
     - 30.4
     - 19.7
     - 463.6
   * - top, u_lane0 to u_lane3
     - FF
     - 13.5
     - 7.4
     - 242.2

The limits are 150 ps and 941 ps. Each lane at the top has 61 crossing
endpoints, and the worst is ``u_laneL/u_eb.data_index[4]`` in every lane and
corner. The four lanes agree to 0.1 ps.

Reading the views
-----------------

::

    read views bfsync_lane func SS: pass, 19639 instances, 227 ports, setup WNS 71.8 ps, hold WNS 31.0 ps
    read views bfsync_lane shift SS: pass, 19639 instances, 227 ports, setup WNS 695.8 ps, hold WNS 31.0 ps, 5005 endpoints untimed behind clock gates
    read views bfsync func FF: pass, 40785 instances, 327 ports, setup WNS 182.4 ps, hold WNS 9.1 ps
    read views bfsync shift SS: pass, 40785 instances, 327 ports, setup WNS 555.2 ps, hold WNS 39.2 ps, 8944 endpoints untimed behind clock gates

All twelve sessions pass (``build/handoff/read_views.txt``).

The first reading failed every ``shift`` session on check_setup:
``Warning: There are 5005 unconstrained endpoints.`` In shift the clock gates
have SE held at 1, and OpenSTA then passes no rising edge through the kit's
ICG. A flop behind a gate shows only ``(core_clk v) r ---:--- f 5220.07:5257.26``
at its clock pin, so its scan input and its data input have no timed path. The
sign-off command times these registers. The check now counts unconstrained
endpoints in shift and judges every other item of check_setup, and the
integration notes say that shift slack from a plain OpenSTA session is not
complete. The func sessions run the whole check_setup.

The partition has 15 nets driven by an unused FAx1 output (CON) with no load,
which the SPEF does not list. The check judges only loaded nets.

Seen to fail
------------

A copy of the hand-off folder with ``eb_rd_en`` renamed to ``eb_read_en`` in
the partition's func SS constraints, and ``fft_credit`` renamed to
``fft_credits`` in the top's netlist, read by ``make check-views
VIEWS=COPY``::

    read views bfsync_lane func SS: FAIL, 4 faults, first: func SDC: [WARNING STA-0366] port 'eb_read_en' not found.
    read views bfsync_lane func TT: pass, 19639 instances, 227 ports, setup WNS 211.1 ps, hold WNS 18.0 ps
    read views bfsync func SS: FAIL, 10 faults, first: bfsync LEF: lacks ports fft_credits (1 in all)
    fault: bfsync Liberty: has pins that the netlist lacks fft_credit (1 in all)
    fault: bfsync SPEF: [WARNING STA-1650] .../bfsync_SS.spef line 608651, net fft_credit not found.
    fault: SPEF: the net of fft_credits has 1 loads and no parasitics

The other four lane sessions passed, all six top sessions failed, and the
target failed. The first run of this copy ended the top sessions without a
result, on ``get_nets -of_objects`` of an unannotated port; the check now
looks such a net up by name.

Single sessions on other bad copies:

* a ``source`` line in the constraints: ``func SDC: Error:
  bfsync_lane_func_SS.sdc, 7 the constraints source /opt/signoff/sdc.tcl``
* one loaded net taken out of the SPEF: ``SPEF: the net of
  sym_offset\[1\]$_DFF_P_/QN has 2 loads and no parasitics``
* the delay-line SRAM's Liberty cell renamed: ``link: [WARNING ORD-2011] LEF
  master fakeram_256x64 has no liberty cell`` and ``u_delay.g_macro[0].u_ram.u_ram
  (fakeram_256x64) has no Liberty cell`` for each of the five. The per-instance
  test first compared the property with an empty string and missed them,
  because the timer gives ``NULL``. It now tests both.
* the partition's Liberty cell renamed at the top: ``bfsync link: [WARNING
  ORD-2011] LEF master bfsync_lane has no liberty cell``
* a LEF pin renamed: ``[WARNING ORD-2002] Liberty cell bfsync_lane pin cfg_acq
  missing from LEF macro`` and the port comparison

The Gray-bus check, on a copy of the partition's SS SPEF with 0.5 pF added to
the net into ``u_eb.u_write_gray_sync.stage[0][3]``, fails on the partition
alone and in every lane at the top, where all four copies read that file::

    u_lane2    write  rx_clk2>core_clk       6      357.0     2061.8     1704.8  FAIL
    u_lane2    rx_clk2>core_clk         61     1844.8      941.0  FAIL   u_lane2/u_eb.u_write_gray_sync.stage[0][3]$_SDFF_PP0_/D
    gray bus FAIL: 8 misses

Not checked
-----------

* The reading sessions do not time the block flat from the delivered views,
  and do not read the GDS. Sign-off's own runs judge the GDS.
* Slack from the reading sessions is printed and not judged.
* The check-gray rules stop at the first corner that fails, so a miss at SS
  leaves FF unreported.
* The four partitions at the top are read from one SPEF, so the Gray-bus
  check cannot show a fault of one copy alone.
* Paths at the SRAM pins, power and IR drop rest on typical-only SRAM models
  and are estimates.
