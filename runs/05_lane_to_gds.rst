Lane partition to GDS and its first whole sign-off
==================================================

The lane went from its placed database through clock trees, routing, fill and GDS,
and then through a whole ``signoff run`` (6 threads, about 7 minutes). The build was
made from the RTL of about 14:40, before the tracker and delay-line fixes of the later
records, so its function checks are out of date.

Every layout and timing check passed: placement, grid, macros, routing (0 router
violations), drc (258 rules, only the kit's stock markers), lvs, parasitics, slack,
corners, clocks, electrical, sdc, constrained, exceptions, size, equiv, crossings and
lock.

==================  ============  ============
mode, corner        setup WNS     hold WNS
==================  ============  ============
func SS             +77.5 ps      +30.0 ps
func TT             +204.9 ps     +18.3 ps
func FF             +243.1 ps     +9.3 ps
shift SS            +447 ps       +30.0 ps
==================  ============  ============

core_clk mean arrival 218 ps at SS, skew 30 ps; rx_clk 176 to 200 ps from the
partition pin, skew 24 ps; clock-pin slew at TT 30 ps at the registers and 35 ps
with the SRAM pins. Cell area 3,259 um2, 19,994 placed cells, 61.7% of the row area.

What failed and why:

- bench, coverage, mutants, power, ir: the bench did not build at the lane level,
  because the top's window-buffer SRAM had no entry in the lane's configuration. The
  entry was added.
- structure: 23 unread inputs, bits 9 to 31 of ``cfg_wdata``. The lane's writable
  fields use bits 8:0 of the 32-bit register bus; they are listed with that reason.
- record: no row in ``runs/signoff.csv`` yet.

Three fixes came from reading the layout:

- The SRAM clock pin sits 42 um above the nearest row and loads 25 fF, so on a leaf
  net its slew was 97 ps. Each SRAM now has its own buffer one level above the leaves
  and a wider wire, which brings it to 38 ps at TT.
- ASAP7's width tables have no double width for clock wires (M2 and M3 go from
  0.018 to 0.090 um), and with double width and spacing asked for, the router drew
  12,423 um of clock wire at the least width without the spacing. Clock nets have a
  double-spacing rule alone.
- After the first detailed route, ``scan_in[7]`` missed hold by 12.5 ps at FF: the
  global-route estimate made its input net twice as slow as extraction did. The
  detailed-route stage now extracts, repairs hold and reroutes the changed nets.
