Top to GDS
==========

The top went from placement through clock trees, routing and GDS with the routed
lane's views, and then through ``signoff run --only
slack,electrical,clocks,routing,placement,macros,grid,antenna,ir`` (4 threads,
about 9 minutes). All of these passed except ir, which needs the workload's
activity on the final netlist; the workload did not pass on the RTL of that time.

==================  ============  ============
corner              setup WNS     hold WNS
==================  ============  ============
SS, func / shift    +82.1 ps      +27.5 ps
TT, func / shift    +165.2 ps     +20.6 ps
FF, func / shift    +193.8 ps     +9.0 ps
==================  ============  ============

Detailed routing went from 1,748 violations to 0 in six iterations. Two faults were
found on the way:

- The router could reach none of 674 partition pins (DRT-0073). The partitions sat
  off the 48 nm pitch of the M4 and M5 tracks that their pins use, so each partition
  origin is now rounded to that pitch.
- Hanging each window-buffer SRAM straight on a clock branch gave 358 ps of slew at
  its pin and missed hold by 130 ps. Each SRAM has its own buffer beside its pin.

Open: about 11,500 hold buffers in all, 5,400 of them in front of the window-buffer
SRAMs' write-data pins (the SRAMs need 50 ps of hold and are clocked with the
registers that feed them) and 3,500 on scan paths. Clocking the SRAMs about 50 ps
ahead of their registers is the next thing to try. Repair at global route also adds
about 6,500 buffers on nets into or over the macros.
