Release run of release 1.2.1 (r28)
==================================

r28 lays out the RTL with the two mends of commit d4f395e: a sync marks the requests parked with a fault code
(design review, DR-21), and the register port's refuse path stays shut while the fab reset is asserted (DR-11).
The constraints, the flow and the sign-off configuration are release 1.2's, but for the held fields' crossing
reason, so r28 runs release 1.2's ``make signoff`` on new RTL: r28 is the routed base, r28e and r28f the two ECO
passes, and r28g the last-miss stage. The lock ECO was taken out of ``make signoff`` first (b0a6392).

What was run
------------

* ``git clone`` of main into an empty folder at b0a6392, ``build/`` linked to an empty cache folder, the locked
  limits copied in, then ``make signoff FLOW_VARIANT=r28 FLOW_CORES=8`` from 00:58. Nothing in the clone changed
  while it ran. The bench gained the tests of the two mends after b0a6392; the RTL, constraints, flow and sign-off
  configuration are the same at both commits.
* The run was stopped in its last-miss stage, since that stage could not mend r28f's misses (below). In a second
  clone, with ``build/`` linked to the same folder, ``make eco-swap FLOW_VARIANT=r28g ECO_FROM=r28f`` ran again with
  the extended ``flow/eco_swap.tcl`` of 6d31502, then ``make signoff-run signoff-checks FLOW_VARIANT=r28g
  FLOW_CORES=8`` (the whole sign-off run with ``--record`` and the project's checks, the targets that ``make
  signoff`` calls) and ``make record-images``, and beside them ``make views``, ``make views-check``, ``make
  footprint-check`` and ``make views-top`` with ``FLOW_VARIANT=r28g``. A ``make signoff FLOW_VARIANT=r28`` at 6d31502
  or later gives the same stages: the earlier stages' inputs did not change, and the last-miss stage is redone
  from its inputs' sums.

.. list-table:: Stages (file times, 2026-12-27)
   :header-rows: 1

   * - stage
     - from
     - to
     - note
   * - synthesis to detailed route (r28)
     - 00:58
     - 02:52
     - global route 0 overflow; detailed route 0 violations, 68 minutes on 8 threads beside three testbench jobs
   * - first ECO pass with its GDS (r28e)
     - 02:52
     - 04:23
     - routing 67 minutes
   * - second ECO pass with its GDS (r28f)
     - 04:23
     - 05:56
     -
   * - last-miss stage (r28g) with its GDS, second clone
     - 06:09
     - 06:22
     - 8 flops and 46 gates swapped to SLVT
   * - whole sign-off run on r28g, project checks
     - 06:22
     - 06:58
     -

Timing through the stages
-------------------------

The flow's own figures are read with both corners loaded; the last-miss stage reads the mode constraints at SS.

.. list-table::
   :header-rows: 1

   * - point
     - setup (ps)
     - hold (ps)
     - note
   * - r28 routed, read by the first ECO pass
     - -20.3
     - -4.2
     - slew over 320 ps on 25 pins
   * - r28e after its repair, before routing
     - +16.4
     - +10.0
     - 3 clock gates sized, 28 gate parts delayed, 84 hold buffers, 425 cells new or resized
   * - r28e routed
     - -36.2
     - +8.7
     - ``u_aw_ingress.ready_q`` from ``ar_sid[9]`` through a 151 ps hold buffer at the port: -28.9 at SS in func
   * - r28f after its repair, before routing
     - +17.3
     - +10.2
     - 38 gate parts delayed, 33 hold buffers, 202 cells new or resized
   * - r28f routed
     - -10.2
     - +9.5
     - at SS in func -13.7 ps on ``tu_ar_ctx[11]``: ``u_ar_result.out_slot`` through the verdict select (OR3x4 RVT,
       84 ps), its buffer tree and an LVT output buffer
   * - r28g
     - +5.43 (SS, func, mbist, capture)
     - +9.55 (FF, func, mbist, capture)
     - 8 capture flops and 46 path gates to SLVT

The last-miss stage of b0a6392 swaps only capture flops, and r28f's worst misses end at output ports
(``tu_ar_ctx``, ``tu_ar_sec``, ``tu_ar_fault``, ``tu_ar_len``, ``tu_ar_prot``), so it left -13.7 ps. The stage now
takes every combinational cell of such a path, between the launching flop and the port, to its SLVT twin, which
has the same footprint and pins. A first pass of that left -4.23 ps at ``u_walk.g_mt[1].sid_r[17]``, whose flop
was SLVT already, and the path's next branch; the stage now works in rounds and treats a path into an SLVT flop
like an output path. Hold buffers and the launching flops are left, the first for hold and the second because an
earlier clock to QN would also move its scan link's hold. Two rounds gave +5.43 ps, and hold at FF stayed
+9.55 ps in func, mbist and capture.

Sign-off of r28g
----------------

``signoff run signoff/ssf.toml -D variant=r28g --record`` at 6d31502 (the bench of the release,
the RTL of d4f395e and the last-miss stage that made r28g): **SIGNOFF OPEN ssf (not signed off): 26 passed; open: goals**,
the outline goal (37,324.8 um2 against 30,450 um2) alone open, as in release 1.2. The lock check is not applicable
in that clone, which has no locked folder beside it; ``signoff run --only lock`` in the working tree passed 2 of 2.
``runs/signoff.csv`` is this run's record.

::

  PASS  equiv        6 of 6 items passed
  PASS  bench        17 of 17 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  slack        78 of 78 items passed
  PASS  electrical   25 of 25 items passed
  PASS  clocks       38 of 38 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  PASS  routing      6 of 6 items passed
  PASS  ir           2 of 2 items passed
  OPEN  goals        2 of 3 items passed
  setup/func/SS     0.005426 ns, u_walk.mt_valid_q[3]/QN to u_walk.g_mt[1].sid_r[2]/D
  output_setup/SS   0.029756 ns, u_aw_result.out_slot[1]/QN to tu_aw_ssid[11]
  hold/func/FF      0.009546 ns, u_reg_port.acc_wdata[1]/QN to u_walk.g_mt[3].entry_r[61]/SI
  setup/shift/SS    4.1026 ns, scan_en to u_walk.g_mt[3].u_mt_gate.u_icg_part10/SE
  hold/shift/SS     0.009518 ns

The gate-level runs of the sign-off bench include the new cases of both mends (the faulted request behind a held
walk in ``walk_errors``, the fab reset from each clk_fab cycle of a register access in ``resets`` and
``reset_min``, the reset-to-ready counts), so they pass on r28g's netlist.

Project checks on r28g
----------------------

From ``make signoff-checks`` in the second clone:

* ``make mode-check``: MODE CHECK PASS, 9,506 register clock pins, 0 clock arcs stopped by a constant and 0
  registers without their active edge in func, shift, capture and mbist at SS and FF.
* SLVT 7.90% of cells (4,532 of 57,398); floorplan and scan targets met; clk_fab spread 92.9 ps at SS (333.5 to
  426.4 ps, mean 354.8) and 71.0 ps at FF (MISS against the project's 30 ps, in ``signoff/pending``).
* Scan shift on the final netlist: 12 passed, 0 failed, chains of 788 and 789, 9,466 of 9,466 scan flops;
  FOUR-STATE PASS; TAP MBIST PASS, 9 of 9 macros.
* Drop at the stated load: the target failed in ``signoff-checks`` with ``IR STATED LOAD FAIL: no macro figures or
  power sources: 'power'``. ``flow/ir_stated_load.py`` read the power sources from ``signoff/ssf.toml``, which since
  the configuration's split keeps them in the included ``signoff/ssf_block.toml``; the script now takes them from
  an included file. Run again on the same sign-off folder: IR STATED LOAD PASS, 2.211% VDD and 2.359% VSS at
  98.57 mW, worst at ``u_walk.g_mt[3].u_mt_gate.u_icg_part10``. Its negative test (``tests/ir_stated_load_fails.sh``) on
  the same folder after the change rejected the walk unit at three times its power (4.727% VDD) and a run without
  instance powers, as it must.

``make record-images FLOW_VARIANT=r28g``: ``runs/r28g_routing.png``, ``runs/r28g_clocks.png`` and
``runs/r28g_congestion.png``.

Views
-----

In the second clone, on r28g: ``make views`` built every view; ``make views-check``: VIEWS CHECK PASS (0 misses),
inputs and outputs within 0.28 ps of flat timing late and early in every mode and corner; ``make views-top``: 15 of
15 pins routed, 0 detailed routing markers. ``make views-check-fails`` was not run in this session.

``make footprint-check``: **FOOTPRINT FAIL**. The outline and the pin order on all four edges pass, and the west and
east pins are in place, but each of the 564 north and south pins lies 0.96 to 1.25 um west of release 1.0's::

  pass  order of the north edge pins, 244 pins
  pass  order of the south edge pins, 320 pins
  MISS  pin ar_addr[0]: rectangle 178.272 86.208 178.296 86.4 in the table, 177.072 86.208 177.096 86.4 in the LEF
  MISS  pin tu_aw_valid: rectangle 276.864 0 276.888 0.192 in the table, 275.904 0 275.928 0.192 in the LEF

The flow's pin placement keeps the order and the sides of the pin order file but places the pins for the netlist
that it is given. Releases 1.1 and 1.2 kept the pins because their netlists were release 1.0's to the byte; r28's
netlist is new. The next run must place every pin from release 1.0's table.

Before and after
----------------

.. list-table:: r27g (release 1.2) against r28g (release 1.2.1)
   :header-rows: 1

   * - figure
     - r27g
     - r28g
   * - setup at SS, func/mbist/capture
     - +2.1 ps
     - +5.4 ps
   * - output setup at SS
     - +31.2 ps
     - +29.8 ps
   * - hold at FF
     - +9.6 ps
     - +9.5 ps
   * - shift setup at SS
     - +4.057 ns
     - +4.103 ns
   * - clock slew at TT, clk_fab port skew at SS
     - 53.7 ps, 38.4 ps
     - 44.8 ps, 34.0 ps
   * - worst electrical slew
     - 315.2 ps
     - 278.6 ps
   * - clk_fab spread at SS / FF (project)
     - 69.0 / 53.9 ps
     - 92.9 / 71.0 ps
   * - cells synthesised, placed
     - 47,704, 58,688
     - 46,783, 57,398
   * - SLVT share
     - 8.12%
     - 7.90%
   * - power, IR drop VDD / VSS
     - 62.96 mW, 1.21 / 1.24%
     - 62.82 mW, 1.24 / 1.27%
   * - mutants, coverage
     - 27 of 30 and 19 of 20, 98.2% / 95.2%
     - 27 of 30 and 19 of 20, 97.8% / 94.7%
   * - footprint
     - FOOTPRINT PASS
     - FOOTPRINT FAIL (north and south pins about 1 um west)

Not checked or open
-------------------

* Footprint: FOOTPRINT FAIL on the north and south pins (above).
* ``make views-check-fails``, ``make layout-check-tests``, ``make scan-shift-cut`` and ``make tap-mbist-fault`` were
  not run on r28g.
* The r28 clone's own ``make signoff`` did not finish: it was stopped in the last-miss stage, and r28g was made again
  in the second clone with the extended stage. A single clean run at one commit of the whole release was not made.
* Open as in release 1.2: the outline goal (SIGNOFF OPEN), the project's clk_fab spread (92.9 ps, grown with the ECO
  passes' useful skew), four surviving mutants, the TU owner's acceptance of the abstract.
