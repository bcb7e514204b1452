====================================================
Stream security filter: release 1.0 (not yet made)
====================================================

Release 1.0 has not been made. This note names the candidate and what stands
between it and the release.

Candidate
=========

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - flow scripts
     - commit eb1366f (``flow/eco.tcl``, ``flow/eco_skew.tcl``,
       ``flow/signoff.mk`` with two ECO passes); later commits change records
       and documents only
   * - RTL
     - frozen at commit 2334584 (README, RTL freeze)
   * - reference run
     - r24f: base run r24 (clean ``make signoff`` from a fresh clone of
       6737222, a1a50af fast-forwarded before its ECO stage), first ECO pass
       r24e, second ECO pass r24f on r24e at eb1366f (run records, Closure: an
       ECO whose figures hold once routed)
   * - sign-off
     - SIGNOFF OPEN: 26 checks pass, the outline goal open (37,324.8 um2
       against 30,450 um2, design review DR-9); not signed off
   * - project checks on r24f
     - SLVT 8.84%; floorplan and scan targets met; scan shift 12 of 12; four-
       state pass; TAP MBIST 9 of 9; drop at 1.25 times the stated load 2.99%
       VDD and 2.73% VSS (derived, estimate); clock check MISS (clk_fab spread
       87.4 ps at SS against the project's 30 ps)
   * - views
     - ``make views FLOW_VARIANT=r24f``: GDS, LEF, netlists with and without
       supplies, SPEF per corner, SDC per mode, Liberty at SS and FF for func,
       capture and shift; ``make views-check`` ends with 4 misses on output
       clock-to-output arcs (19.69 ps at SS, 25.54 ps at FF); ``make
       views-top`` routes 15 of 15 pins with 0 markers (views notes)

Timing through the macros, power and IR drop rest on the fakeram models'
typical view and are estimates.

What the release still needs
============================

* One ``make signoff`` from a clean checkout of the release commit, with both
  ECO passes in that one run, and the views target after it; the README's
  figures compared with that run. r24f's chain ran the first pass with the
  earlier useful skew rule, so it is not that run.
* A decision on the outline goal, which a 5:1 die that holds the 84 um data
  macro cannot meet; while it stays open the sign-off run ends SIGNOFF OPEN,
  not SIGNOFF PASS.
* Acceptance of the abstract in the top-level floorplan, which is the
  translation-unit owner's and is awaited.
