Release run of release 1.2 (r27)
================================

r27 builds release 1.2 with the corrected shift constraints and the mode check, on release 1.1's footprint, in one
``make signoff`` from a clean checkout of one commit. r27 is the routed base, r27e and r27f the two ECO passes, and
r27g the last-miss stage; r27g is the layout of release 1.2. No input of synthesis, the flow, the ECO passes or the
last-miss stage's Tcl changed between release 1.1 and this commit, so the run also repeats release 1.1's run r26
from scratch, which release 1.1 left open.

What was run
------------

* ``git clone`` of main into an empty folder, checked out at bcd819f, ``build/`` linked to an empty cache folder,
  the locked limits copied in (no file changed by them), then one script, started at 06:45:25:
  ``make signoff FLOW_VARIANT=r27 FLOW_CORES=8`` (synthesis to detailed routing, both ECO passes, the last-miss
  stage, the whole sign-off run on r27g with ``--record`` and the project's checks), then ``make views``,
  ``make views-check``, ``make views-check-fails``, ``make views-top``, ``make footprint-check`` with
  ``FLOW_VARIANT=r27g`` and ``make layout-check-tests``. Nothing in the clone changed while it ran, and nothing
  was reused from an earlier build.
* After it, in the same clone: ``make scan-shift-cut`` and ``make tap-mbist-fault`` on r27g's final database and
  ``make record-images FLOW_VARIANT=r27g``.
* ``make compare-runs`` (``flow/compare_runs.py``) of r27 against release 1.1's r26, from this repository at
  f2f4957 (the script is not in bcd819f; it only reads both runs' files).
* A probe of the global route stage: ORFS's ``do-5_1_grt`` with the same settings (8 threads, variant r27) on a
  copy of r27's ``4_cts.odb`` in a scratch folder, and a dump of every instance, net, connection, guide and object
  id of both results (``openroad -python``).

.. list-table:: Stages (file times in the clone, 2026-12-26)
   :header-rows: 1

   * - stage
     - from
     - to
     - note
   * - synthesis to detailed route (r27)
     - 06:45
     - 08:03
     - global route 0 overflow; detailed route 45 minutes on 8 threads, peak 27.8 GB, 0 violations
   * - first ECO pass with its GDS (r27e)
     - 08:03
     - 09:00
     -
   * - second ECO pass with its GDS (r27f)
     - 09:00
     - 09:55
     -
   * - last-miss stage (r27g) with its GDS
     - 09:55
     - 10:03
     - one flop swapped, as in r26g
   * - whole sign-off run on r27g, project checks
     - 10:03
     - 10:26
     - SIGNOFF OPEN; ``make signoff`` exits 2 on the listed clock check MISS

221 minutes from the clean checkout to the end of the checks, 190 minutes to r27f (r26: 206).

Comparison with release 1.1's run
---------------------------------

``make compare-runs COMPARE_A=<r27's results> VARIANT_A=r27 COMPARE_B=<r26's results> VARIANT_B=r26``:

::

  file              r27                               r26                               result
  base 1_2_yosys.v  c313466d186ad7eb42c4c4412e16f21d  c313466d186ad7eb42c4c4412e16f21d  same bytes
  base 3_place.odb  a51a46108e7d41b832f28fc9f1909390  a51a46108e7d41b832f28fc9f1909390  same bytes
  base 4_cts.odb    4ef367d840a5d981181f8ecd4d09ed82  4ef367d840a5d981181f8ecd4d09ed82  same bytes
  base 5_1_grt.odb  22e65ec75ca9ed957487d5829da43cdf  c8cddd0b8ad94e9f0e950235d3aa1790  same content (DEF written by OpenROAD)
  base 5_route.odb  269322a97959fe3b4c9d4e081d461d3c  b3bb3359109fb43606058c12f76c4b65  same content (DEF written by OpenROAD)
  e 6_final.odb     a8668514c770496ad31d8d05b2da1db0  54b432298d6d79ffbdb31456940b9fd3  same content (DEF written by OpenROAD)
  e 6_final.def     f20be637226e3b70fc4bf80925ea4add  f20be637226e3b70fc4bf80925ea4add  same bytes
  e 6_final.v       1979ff7a07308731d62475c6821e8d06  1979ff7a07308731d62475c6821e8d06  same bytes
  e 6_final.spef    8c7c82f8b9d9716308029ae9f9e7b829  d858c1f246d18329c4579589c2541f91  same content (SPEF without *DATE)
  e 6_final.gds     4c83c3f5a76b6fd6dc229790a2c1adb4  1ae2f875a6dcd064cb051b8dfc859faf  same content (GDS without record dates)
  f 6_final.odb     f5d175e90dd3894b05cb3cc392508baa  d6294c788f9649419d2c07a280dc69df  same content (DEF written by OpenROAD)
  f 6_final.def     aa99b8da8e91ea7c696bea9c9ecc3117  aa99b8da8e91ea7c696bea9c9ecc3117  same bytes
  f 6_final.v       58ae8c216603e800c33ffee392fa396e  58ae8c216603e800c33ffee392fa396e  same bytes
  f 6_final.spef    634539e30844216390a78ec8ff14ca7d  5f37d52c365315d5390ece9a3b4e8cad  same content (SPEF without *DATE)
  f 6_final.gds     5361194b4b5465dce58fa21d1648e008  3c43fb384a2da4ce5e7067ab2c76aaec  same content (GDS without record dates)
  g 6_final.odb     1c83e8f40a6800dd66cb731daf8146db  63433ad27bfe0835dd5dcec1f91f87f3  same content (DEF written by OpenROAD)
  g 6_final.def     310a52c6f59a851bbe5c9b6489c6e905  310a52c6f59a851bbe5c9b6489c6e905  same bytes
  g 6_final.v       dbce38f8a1811db804bfc57992b16ed8  dbce38f8a1811db804bfc57992b16ed8  same bytes
  g 6_final.spef    7e322d811faea7c69955a459ef65a8b1  a129ae0a7f9160950ba8eba05e37b5eb  same content (SPEF without *DATE)
  g 6_final.gds     61a5aa9434c8cc321234053b8ba04dce  335e428179cba3af6fa8b714f63d88f5  same content (GDS without record dates)
  COMPARE RUNS PASS: 0 files differ in content or could not be read

Every stage's content equals release 1.1's. The synthesis netlist, the placed and the tree databases are equal to
the byte. The first stage whose MD5 sum differs is global routing (``5_1_grt.odb``), and every database after it
differs in its bytes while its DEF (every instance, net, wire and via) is equal; the final DEFs and netlists are
equal to the byte, the SPEF files differ only in their ``*DATE`` line and the GDS files only in the dates of their
library and structure records. The global route stage's log equals r26's line for line apart from run times and
folder names. Repeated on a copy of r27's ``4_cts.odb`` with the same settings and the same variant name, it gave a
third sum (``ab87f555dc520826e987c2af6f5fc24d``) with every instance, net, connection, guide and object id equal
to r27's, so the database bytes of that stage are not repeatable from run to run while their content is. Which
stored table differs (the first differing byte is at offset 685,388 of 71.8 MB) was not looked into. So release
1.1's MD5 sums are not given again from the global route stage on, and release 1.1 is reproduced in content:
r26g's layout, netlist, parasitics and GDS are what a clean run at one commit gives.

The comparison fails as it must on a bad input: r25 (release 1.0) against r26 gave ``COMPARE RUNS FAIL: 19 files
differ in content or could not be read`` (every database from placement on through its DEF, the final DEFs,
netlists, SPEF and GDS, and r25g's missing files), and ``tests/compare_runs_fails.sh`` (in CI) makes it fail on a
moved shape, a changed SPEF value and a missing file.

Sign-off of r27g
----------------

``signoff run signoff/ssf.toml -D variant=r27g --record``: **SIGNOFF OPEN ssf (not signed off): 26 passed; open:
goals**, the outline goal (37,324.8 um2 against 30,450 um2) alone open, as in release 1.1. ``runs/signoff.csv``
is this run's record; against r26g's it changes one figure, ``timed_endpoints`` 83,748 to 84,495, the 747 clock
gate enable checks that shift adds.

.. list-table:: Shift in the sign-off command, r26g (release 1.1's constraints) against r27g (ns)
   :header-rows: 1

   * - item
     - r26g
     - r27g
   * - setup, SS
     - 4.4845, aw_valid to ``u_aw_ingress.ready_q``/D
     - 4.0573, scan_en to ``u_walk.g_mt[2].u_mt_gate.u_icg_part11``/SE
   * - setup, FF
     - 4.6773, aw_valid to a clock gate's ENA
     - 4.3372, scan_en to the same gate's SE
   * - output setup, SS / FF
     - 4.4678 / 4.6599
     - 4.4678 / 4.6599
   * - hold, SS
     - 0.022749 (SI)
     - 0.022749 (SI)
   * - hold, FF
     - 0.009583, ``u_ar_ingress.g_slot[3].data_q[42]`` to ``u_ar_result.rr_cache_q[1]``/D
     - 0.009583, the same path
   * - output hold, SS / FF
     - 0.09278 / 0.037304
     - 0.09278 / 0.037304
   * - scan_clk mean arrival at the port registers, SS / FF
     - 0.3321 / 0.1951
     - 0.3321 / 0.1951

Every other sign-off figure equals r26g's: setup +2.1 ps at SS in func, mbist and capture (aw_valid to
``u_aw_ingress.ready_q``), outputs +31.2 ps, hold +9.6 ps at FF in every mode, clock slew 53.7 ps at TT, clk_fab
port skew 38.4 ps at SS against 46.9 ps in func (scan_clk 38.7 ps against 500 ps in shift), worst electrical slew 315.2 ps against 320 ps, power 62.96 mW, IR drop
1.24%, 0 DRC violations, routing, drc and lvs pass, mutants 27 of 30 and 19 of 20, coverage 98.2% and 95.2%.

Project checks on r27g
----------------------

From ``make signoff``'s own log:

* ``make mode-check``: MODE CHECK PASS, 9,506 register clock pins, 0 clock arcs stopped by a constant and 0
  registers without their active edge in func, shift, capture and mbist at SS and FF.
* SLVT 8.12% of cells; floorplan and scan targets met; clk_fab spread 69.0 ps at SS and 53.9 ps at FF (MISS
  against the project's 30 ps, listed in ``signoff/pending``), mean insertion 355.3 ps at SS (329.1 to 398.1) and
  208.3 ps at FF.
* Scan shift on the final netlist: 12 passed, 0 failed, chains of 788 and 789, 9,466 of 9,466 scan flops;
  FOUR-STATE PASS; TAP MBIST PASS, 9 of 9 macros.
* Drop at the stated load: IR STATED LOAD PASS, 2.101% VDD and 2.285% VSS, equal to r26g's.

Negative tests on r27g
----------------------

* ``make layout-check-tests`` (in the release script): the SLVT check failed at a 5% limit, the clock check at
  1 ps, the floorplan check on a signal wire on M8, the stated-load map with the walk unit at three times its
  power (4.128% VDD) and without instance powers, and the mode check on release 1.1's shift constraints (1,494
  arcs and 6,817 registers at SS and FF), each as it must.
* ``make scan-shift-cut``: the scan input of flop 395 of chain 5 left open, ``chain  5: FAIL (no delay repeats
  the pattern)``, ``11 passed, 1 failed``. ``make tap-mbist-fault``: each of the nine faulted macros read alone
  as failing (exit 0 of the target).

Views
-----

In the release clone at bcd819f, on r27g:

* ``make views``: every Liberty view (late and early, func, capture and shift at SS and FF), the LEF and the func,
  mbist and capture SDC equal release 1.1's views of r26g to the byte; the shift SDC differs, since the constant
  now sits on the scan flops' SE pins in the delivered file too.
* ``make views-check``: VIEWS CHECK PASS (0 misses); inputs exact, outputs within 0.22 ps late and early in every
  mode and corner; in the flat netlist 0 stopped clock arcs and 0 of 9,506 register clock pins without a rising
  clock in func, capture and shift at SS and FF; 121 inputs and 17 outputs untimed in func, 123 and 18 in shift.
* ``make views-check-fails``: **failed**. Its first two cases failed the check as they must; the third plants
  ``scan_en`` back on the port in the models' constraints, and the check ended VIEWS CHECK FAIL, but with
  ``check could not run: shift ss abstract: sta exited 1`` in place of the stopped-arc miss that the target looks
  for. The shift budgets' reference register is now chosen with every register clocked
  (``u_regfile.g_region[4].limit_high[16]``, where release 1.1's file chose ``g_bank[3].u_bank.cmp_entry[59]``),
  and it sits behind a gate that the planted constant stops, so its arrival was -INF and INF and the abstract's
  budgets came out infinite.
* ``make views-top``: 15 of 15 pins routed, 0 detailed routing markers. ``make footprint-check``: FOOTPRINT PASS.

The fix is in the check's error path only (commits 8293e3b, 35b91ea, e678b01): a reference pin without a finite
arrival stops the comparison with the flat clock counts in the miss, and the target accepts that miss. In a
second clone, with the same r27g final database, ``make views``, ``make views-check``, ``make views-top`` and
``make footprint-check`` passed at 8293e3b (the views equal the release clone's to the byte but the SPEF date
lines), and at e678b01 ``make views-check`` passed again (VIEWS CHECK PASS, 0 misses) and ``make
views-check-fails`` passed: ``MISS  check could not run: shift ss: a
reference pin has no clock arrival (...); shift ss flat: 1494 clock arcs stopped by a constant, 6817 of 9506
register clock pins without a rising clock`` and VIEWS CHECK FAIL. 8293e3b printed the counts as ``1494.0`` and
35b91ea stopped on a type error, so the target failed at both; each is kept in the history.

Pictures
--------

``make record-images FLOW_VARIANT=r27g``: ``runs/r27g_routing.png``, ``runs/r27g_clocks.png`` and
``runs/r27g_congestion.png``, equal to r26g's pictures to the byte.

Before and after
----------------

.. list-table:: r26g (release 1.1) against r27g (release 1.2)
   :header-rows: 1

   * - figure
     - r26g
     - r27g
   * - shift constraints
     - ``scan_en`` at 1 on the port
     - the constant on the 9,466 scan flops' SE pins
   * - mode check, shift at SS and FF (1.1's file on r26g)
     - 1,494 stopped arcs, 6,817 registers without their active edge
     - 0 and 0
   * - sign-off shift setup at SS
     - 4.4845 ns (data pin)
     - 4.0573 ns (clock gate SE)
   * - sign-off shift hold, SS / FF
     - 22.7 / 9.6 ps
     - 22.7 / 9.6 ps
   * - timed endpoints in sign-off
     - 83,748
     - 84,495
   * - every other sign-off figure
     - runs/signoff.csv of 1.1
     - equal
   * - layout, netlist, parasitics, GDS
     - r26g
     - equal in content
   * - views
     - r26g's
     - equal but the shift SDC
   * - commit and run
     - 449963c to r26f, 23f026f for r26g in the same clone
     - bcd819f, one clean run

Not checked or open
-------------------

* Why the global route stage's database bytes differ from run to run while its content is equal was not looked
  into; the first differing byte lies at offset 685,388 of 71.8 MB.
* ``make views-check-fails`` did not pass at the release commit; it passed at e678b01 on the same database (above).
* The shift endpoint listing by clock root was made on r26g (run record "Shift timing of r26g with the corrected
  constraints"), not again on r27g, whose layout and parasitics are equal in content.
* Open as in release 1.1: the outline goal (SIGNOFF OPEN), the project's clk_fab spread (69.0 ps), setup margin
  +2.1 ps on one input path, four surviving mutants, the TU owner's acceptance of the abstract.
