=============================
Beardfish-SYNC release 1.0
=============================

Release 1.0 delivers the Beardfish-SYNC block, a top level with four hardened
copies of the lane partition, as GDS and views for chip integration.

Commit
======

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - release commit
     - the commit that adds this note; its layouts and runs are those of commit 55f4aad
   * - RTL
     - frozen at f938c9f, changed once at fbe138c for failing bench runs (lane
       tracker and quantizer); the top's RTL adds assertions at a2a6b74
   * - layouts
     - built by ``make`` from the committed files at THREADS=4 (``lane-gds``,
       ``lane-views``, ``top-gds``)

Sign-off
========

Each level was judged by a whole run of the sign-off command with
``--record``, then by ``signoff run --release``, and by the own checks
(``make own-checks``). A ``make signoff THREADS=4`` from a clean checkout
rebuilt both levels to byte-identical layouts and passed as well (run record
"Sign-off of both levels").

.. list-table::
   :header-rows: 1

   * - level
     - whole run
     - release run
     - own checks
   * - lane partition (``bfsync_lane``)
     - SIGNOFF PASS, 28 passed (run record "Sign-off of both levels")
     - SIGNOFF PASS, 29 passed
     - 15 passed, 0 failed (run record "Sign-off of both levels")
   * - top (``bfsync``)
     - SIGNOFF PASS, 29 passed (run record "Sign-off of both levels")
     - SIGNOFF PASS, 30 passed
     - 15 passed, 0 failed (run record "Sign-off of both levels")

The figures of each run are in the run table of ``runs/`` and in the README.

Hand-off views
==============

``make handoff`` builds the views of both levels from a clean checkout and
gathers them in ``build/handoff/``, one folder per level. It runs the flow to
the final databases where they are not yet built.

* GDS, with the SRAMs as black boxes
* LEF abstract
* Liberty at SS, TT and FF
* routed netlist
* SPEF at SS, TT and FF, extracted on the final database
* SDC of modes ``func`` and ``shift`` at each corner, written on the final
  database with the port budgets against named reference pins, so that they
  read without the sign-off installation
* Gray-bus reports of both levels at SS and FF, by lane

The target ends by reading every delivered file in fresh timing sessions, one
for each level, mode and corner, and fails on any name that does not match.
Its result is ``build/handoff/read_views.txt``. On the release layouts all
twelve sessions pass, the top with 45.1 ps of setup slack at SS and 14.5 ps of
hold slack at FF in mode func, and every Gray bus meets its bounds at SS and
FF (at most 11.7 ps of bit spread against 150 ps and 502.6 ps of crossing
against 941 ps, at SS, in every lane). How the views are made and what the
chip must supply is in Beardfish-SYNC integration notes.

Open items
==========

* ``signoff/pending`` is empty at the release commit.
* A wrong unique lock that the next peak confirms by chance can still send a
  misplaced window as good. None was seen in 6,400 locks after the fix; the
  expected rate is about one in 50,000 locks (run record "Free symbol edges: lost
  verdicts and misplaced windows").
* Skew is judged at the midpoint of early and late arrival. The block's earliest
  early to latest late arrival spans more than 100 ps.
* The top keeps about 6,400 repair buffers from the router-stage crosstalk cures,
  which also keep its clock insertion under 595 ps; with the partitions the block
  holds about 114,789 placed cells against the estimate of about 108,000.
* In mode ``shift``, a plain OpenSTA session passes no rising clock edge
  through the kit's clock gate while its SE pin is held at 1, so the
  registers behind the clock gates are untimed there. The sign-off command
  times them.
* The delivered SPEF comes from the flow's extraction, which gives about 10%
  more capacitance than the sign-off's own extraction of the same layout.
* Power, IR drop and every path at an SRAM pin rest on the kit's typical-only
  SRAM models and are estimates.
