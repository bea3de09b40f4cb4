Own checks seen to fail
=======================

Each check that the project writes was run once on a bad input.

Floorplan and scan target check. A copy of the placed lane DEF with one SRAM moved
down to y = 20 um and mirrored, and a copy of the settings with ``max_layer M7``::

    FAIL settings/max_layer: routing up to M7, target M6
    FAIL macros/orientation/u_delay.g_macro\[0\].u_ram.u_ram: MY, allowed ['R0']
    FAIL macros/north/u_delay.g_macro\[0\].u_ram.u_ram: top edge 62.00 um, die top 96.12 um
    FAIL keepouts: 1912 cells inside a macro halo of 1.0 um
    29 passed, 4 failed

The first top run failed it on five over-long chains (see the top placement record).

Placement checks. A database with one SRAM unfixed and another's VDD pin disconnected,
read with constraints that name a port the design lacks::

    FAIL func constraints: [WARNING STA-0366] port 'nothing_here' not found.
    FAIL macro u_delay.g_macro\[0\].u_ram.u_ram is PLACED, not fixed
    FAIL supply pin u_delay.g_macro\[1\].u_ram.u_ram/VDD is unconnected
    placement checks: 3 failed

and the placed lane with its output delays left out::

    FAIL func constraints: 134 unconstrained endpoints
    placement checks: 1 failed

Equivalence. A copy of the placed lane netlist with one gate inverted ends with exit 1
in about two minutes, at the SRAM data input that the gate feeds
(``u_delay.g_macro[0].u_ram.u_ram.wd_in[9]``). A first job that named no reset ended
with exit 2, no answer, on that copy; the job now names both resets.
