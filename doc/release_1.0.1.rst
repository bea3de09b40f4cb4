===============================
Beardfish-SYNC release 1.0.1
===============================

Release 1.0.1 delivers the Beardfish-SYNC block, a top level with four hardened
copies of the lane partition, as GDS and views for chip integration. The RTL, the
layouts of both levels and their sign-off figures are those of release 1.0, and
``make`` rebuilds the same databases. Only the hand-off views and the scripts that
make and check them have changed.

Commit
======

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - release commit
     - 99f221a (hand-off and release runs)
   * - RTL and layouts
     - as in release 1.0 (Beardfish-SYNC release 1.0, section Commit)

What changed against 1.0
========================

.. list-table::
   :header-rows: 1

   * - item
     - 1.0
     - 1.0.1
   * - delivered SPEF
     - the router's own extraction, 10.1% more capacitance than the sign-off's on
       the partition and 7.3% more on the top
     - OpenRCX on the final DEF, as at sign-off, equal to the sign-off's SPEF apart
       from the date line
   * - delivered Liberty
     - written from the router's extraction
     - written from the delivered SPEF
   * - shift SDC
     - scan_en held at the port, so a plain OpenSTA session left 5,029 endpoints of
       the partition and 8,944 of the top untimed
     - scan_en held at the scan flops, the clock gates' SE free with their CLK to SE
       checks disabled, every register timed
   * - reading check
     - unconstrained endpoints in shift counted, not judged
     - the whole of ``check_setup`` judged in both modes
   * - Gray-bus rules
     - stopped at the first corner that failed
     - both corners reported, then the verdict

The cause of each change, its checks and the figures before and after are in the run
record "Release 1.0.1: shift constraints and one extraction". Read back from the
delivered views, worst setup at SS and hold at FF agree with the sign-off runs to
0.6 ps at both levels in both modes. In release 1.0 the partition's shift setup was
251.5 ps off.

Sign-off
========

The sign-off figures are those of release 1.0 (Beardfish-SYNC release 1.0, section
Sign-off).

``signoff run --release`` on a clean checkout of commit 99f221a, after ``make
THREADS=4 handoff`` rebuilt both levels to byte-identical DEFs and netlists:

* the partition: ``SIGNOFF PASS bfsync_lane: 29 passed``
* the top: ``SIGNOFF PASS bfsync: 30 passed``

Run record "Release 1.0.1: shift constraints and one extraction".

Hand-off views
==============

``make handoff`` builds the same set of files as in release 1.0 and gathers them
in ``build/handoff/``. All twelve reading sessions pass. The top reads 48.9 ps of
setup slack at SS and 14.4 ps of hold slack at FF in mode func, and 563.3 and
14.4 ps in mode shift. Every Gray bus meets its bounds at SS and FF, from OpenRCX
parasitics:

.. list-table::
   :header-rows: 1

   * - corner
     - write / read pointer bit spread
     - worst rx-to-core crossing
   * - SS
     - 11.0 / 7.0 ps (limit 150)
     - 496.7 ps (limit 941)
   * - FF
     - 4.2 / 3.1 ps
     - 257.1 ps

The four lanes at the top agree with the partition alone to 0.1 ps. How the views
are made is in Beardfish-SYNC integration notes, section Hand-off views.

Open items
==========

* The open items of release 1.0 stand, except the two fixed here (Beardfish-SYNC
  release 1.0, section Open items).
* The hand-off SDC and the sign-off choose their reference registers in separate
  sessions and can differ. The top's func setup read back from the views is 0.6 ps
  above the sign-off's.
* OpenRCX prices the partition's wide-rule SRAM clock nets at the default width, so
  their resistance is pessimistic. The sign-off and the delivered views carry this
  same view.
* The own checks other than the Gray-bus rules still read the flow's extraction.
* The flow's own shift constraints still hold scan_en at the port. The sign-off times
  them with its own copy of the kit's sequential Liberty, while the project's OpenSTA
  readers (hand-off SDC, placement reports, own flat checks) hold it at the loads.
