==========================================
Stream security filter: releases
==========================================

Release 1.2.1
=============

Release 1.2.1 is the layout of run r28g. It mends two faults of release 1.2's
RTL and adds no feature. It keeps release 1.2's flow, constraints and sign-off
configuration, and release 1.0's outline, macro sites and pin order. It does
**not** keep release 1.0's pin positions: every north and south pin lies 0.96
to 1.25 um west of its place (``make footprint-check``: FOOTPRINT FAIL), since
the flow places the pins for the netlist it is given and the netlist changed.
A top level that placed the 1.0 to 1.2 abstracts must take the 1.2.1 pins
from its LEF. It is **not signed off**: only SIGNOFF PASS signs off.

What changed, and why
---------------------

* Sync marks (design review, DR-21). The miss queue counted a request parked
  with a fault code as parked, so a sync left it unmarked and completed before
  it. A repaired, invalidated and synced stream table entry could then still
  be answered with its old fault. Such a request is now marked, and a request
  that parks or goes back to waiting with a fault code keeps its mark. A
  sync that such a request holds has a bound of its own, and other syncs keep
  release 1.2's figure (specification, Commands, invalidation and sync).
* Register port (DR-11). The fab reset left the refuse path open while the
  front end's request was still high, so the held read word and error were
  reloaded while clk_cfg could be taking them. The refuse path is now shut
  during the fab reset. The held fields' crossing reason in the sign-off
  configuration says when they are loaded.
* Tests. The bench repairs, invalidates and syncs a stream table entry whose
  request waits faulted behind a held walk (``test=walk_errors``), runs reads
  and writes with a fab reset from each clk_fab cycle of the access
  (``test=resets``, ``test=reset_min``), and checks the edge counts from the
  fab reset's release to ready. ``make reg-hold`` checks the held word inside
  the port. Each fails on release 1.2's RTL.
* Documents. The specification and the interface specification settle
  fifteen rules of the ports and registers that a reader could not tell
  (arbitration after reset, the LFSR seed, address wrap, tracker priority,
  DISABLED on a faulted replay, command order, reset to ready, the register
  handshake, STATUS, WALK_ATTR, ERR_INJECT, ECC_STATUS, stale walks and the
  sync bound).
* The last-miss stage also swaps the combinational cells of a missing path to
  their SLVT twins where the path ends at an output port or at a flop that is
  SLVT already, in rounds (``flow/eco_swap.tcl``).
* The configuration lock's ECO is no longer part of ``make signoff`` or CI;
  it runs as it stands at commit bb56e2d (``eco/lock/README.md``).

Release
-------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - commits
     - b0a6392 for r28, r28e and r28f (one clean ``make signoff``, stopped in
       its last-miss stage); 6d31502 for r28g, its sign-off run and the
       project's checks, on the same build folder
   * - RTL
     - commit d4f395e
   * - run
     - r28 (routed base), r28e and r28f (ECO passes), r28g (last-miss stage:
       8 flops and 46 path gates to SLVT); 298 minutes to r28f on 8 threads
       beside the testbench jobs of the release
   * - sign-off
     - ``signoff run signoff/ssf.toml -D variant=r28g --record``: SIGNOFF OPEN,
       26 checks pass, the outline goal open; record in ``runs/signoff.csv``
   * - timing
     - setup +5.4 ps at SS (func, mbist, capture), outputs +29.8 ps; shift
       setup +4.103 ns at SS (a clock gate's enable check), shift outputs
       +4.468 ns; hold +9.5 ps at SS and FF in every mode; clock slew 44.8 ps
       at TT; clk_fab port skew 34.0 ps against 46.9 ps
   * - power and IR drop (estimates)
     - 62.82 mW at the workload; drop 1.24% VDD and 1.27% VSS against 2.4%
   * - bench
     - 17 of 17 sign-off bench items, 24 of 24 on the netlist with the cases
       of both mends; 27 of 30 mutants and 19 of 20 in control logic caught;
       97.8% of lines and 94.7% of branches
   * - views
     - ``make views``, ``make views-check`` (VIEWS CHECK PASS, within
       0.28 ps), ``make views-top`` (15 of 15 pins, 0 markers); ``make
       footprint-check``: FOOTPRINT FAIL (pins above)
   * - MD5 sums of r28g
     - ``6_final.odb`` b35174fd6174c8b8505196193bf6bffa, ``6_final.def``
       134b35533b5dcbc1e5147a0e1b73b68f, ``6_final.v``
       3c34edd79ee37441bd0f27a86434f499, ``6_final.spef``
       01c77870890614f688e96651aee0e094, ``6_final.gds``
       b883b2c645beb7a5bdc8f3817290880e; the database sums from global routing
       on do not repeat from run to run, their content does

To build release 1.2.1 again, check out 6d31502 or later into an empty folder,
link ``build/`` to an empty folder, copy the locked limits in and run ``make
signoff FLOW_VARIANT=r28 FLOW_CORES=8``, then ``make views``, ``make
views-check`` and ``make views-top`` with ``FLOW_VARIANT=r28g``. To build
release 1.2, check out bcd819f and run ``make signoff FLOW_VARIANT=r27
FLOW_CORES=8``.

Open items
----------

* Footprint: the north and south pins moved by about 1 um (above). The
  next run must place every pin from release 1.0's table
  (``flow/footprint_r25f.tsv``).
* Outline goal: 37,324.8 um2 against 30,450 um2 (design review, DR-9); in
  ``signoff/pending``. This is why the verdict is OPEN.
* Project clock check: clk_fab spread 92.9 ps at SS and 71.0 ps at FF against
  the project's 30 ps; in ``signoff/pending``.
* Setup margin +5.4 ps at SS, after the last-miss stage took 46 gates to SLVT.
* The sync bound holds only under the specification's conditions; the mark
  on a request that parks in its StreamID's fault broadcast is reached by no
  test; a fab reset shorter than 20 ns can still tear the held read word
  (README, weaknesses).
* Mutants: four survivors with their reasons (run records, Release run of
  release 1.0).
* Acceptance of the abstract in the top-level floorplan is the
  translation-unit owner's and is awaited.

Release 1.2
===========

Release 1.2 is the layout of run r27g, built by one ``make signoff
FLOW_VARIANT=r27 FLOW_CORES=8`` from a clean checkout of commit bcd819f with
``build/`` on an empty folder, no fast-forward and nothing reused. It keeps
release 1.0's footprint and the RTL frozen at 2334584 (``make
footprint-check``: FOOTPRINT PASS). Its layout, netlists, parasitics and GDS
are release 1.1's in content (below). It is **not signed off**: its sign-off
run ends SIGNOFF OPEN on the outline goal, and only SIGNOFF PASS signs off.

What changed, and why
---------------------

* Shift constraints. Release 1.1's ``constraints/ssf_shift.sdc`` held
  ``scan_en`` at 1 on its port. The constant reached the clock gates' test
  enables, and with an ICG's SE at 1 OpenSTA disables the gate's rising clock
  arc, so an OpenSTA session reading the delivered file clocked only the
  registers outside the gates (on r26g 6,817 of 9,506 register clock pins
  without a rising edge; 6,690 of 21,677 shift endpoints timed). The file now
  puts the constant on the scan flops' SE pins and leaves the gates' SE pins
  free (design review, DR-29). The sign-off command had timed the gated
  registers with either file: its shift hold and output figures are unchanged,
  and its worst shift setup now lies on the gate enable checks that the free
  SE pins add (run record "Shift timing of r26g with the corrected
  constraints").
* Mode check. ``make mode-check`` reads func, shift, capture and mbist as
  delivered at SS and FF and fails on any clock arc stopped by a constant or
  register clock pin without its active edge; it runs in ``make signoff`` and
  in CI, and fails on release 1.1's shift file (DR-30). The views' constraints
  step no longer moves constants and stops on a stopped arc.
* No hold step. With every register clocked nothing misses in shift at SS or
  FF, so no shift-only exception and no hold stage were added (DR-31, DR-32).

Release
-------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - commit
     - bcd819f, one clean ``make signoff`` and the views after it in the same
       clone, nothing changed while it ran
   * - RTL
     - frozen at commit 2334584
   * - run
     - ``make signoff FLOW_VARIANT=r27 FLOW_CORES=8``: r27 (routed base),
       r27e and r27f (ECO passes), r27g (last-miss stage, one flop swapped);
       190 minutes to r27f, 221 minutes to the end of the checks, on 8 threads
   * - sign-off
     - ``signoff run signoff/ssf.toml -D variant=r27g --record``: SIGNOFF OPEN,
       26 checks pass, the outline goal open; record in ``runs/signoff.csv``
   * - timing
     - setup +2.1 ps at SS (func, mbist, capture), outputs +31.2 ps; shift
       setup +4.057 ns at SS (a clock gate's enable check from the ``scan_en``
       budget), shift outputs +4.468 ns; hold +9.6 ps at FF in every mode
       (shift +22.7 ps at SS, +9.6 ps at FF, every register clocked); clock
       slew 53.7 ps at TT; clk_fab port skew 38.4 ps against 46.9 ps
   * - modes
     - ``make mode-check``: MODE CHECK PASS, no clock arc stopped and all
       9,506 register clock pins with their active edge in func, shift,
       capture and mbist at SS and FF
   * - power and IR drop (estimates)
     - 62.96 mW at the workload; drop 1.21% VDD and 1.24% VSS against 2.4%; at
       1.25 times the stated load (98.73 mW, 141 mA a rail) 2.10% VDD and 2.29%
       VSS against 3%, from the bump pads as ideal sources
   * - test
     - 12 chains of 788 and 789 flops shift on the final netlist; TAP MBIST 9
       of 9 macros pass; the four-state reset check passes; each negative test
       fails as it must (test procedures)
   * - bench
     - 17 of 17 sign-off bench items; 27 of 30 mutants and 19 of 20 in
       control logic caught; 98.2% of lines and 95.2% of branches
   * - project checks
     - SLVT 8.12%; floorplan and scan targets met; mode check; footprint of
       release 1.0; drop at the stated load; views check; clock check MISS
       (below)

Reproduction of release 1.1
---------------------------

No input of synthesis, the flow, the ECO passes or the last-miss stage's
script changed between release 1.1 and bcd819f, so r27 repeats r26 from
scratch. ``make compare-runs`` compares every stage (run records, Release
run of release 1.2). The synthesis netlist, placed and tree databases have
release 1.1's MD5 sums. The first stage whose sum differs is global routing:
from there on each database's bytes differ while the DEF that OpenROAD writes
of it (every instance, net, wire and via) is equal, and the global route
stage repeated on the same input gave yet another sum with the same content.
The final DEFs and netlists are equal to the byte, the SPEF files differ only
in their ``*DATE`` line and the GDS files only in their record dates. So the
MD5 sums of release 1.1's databases from global routing on, and of its GDS,
cannot be given again; its content is, and that closes release 1.1's open
reproduction.

.. list-table:: MD5 sums of release 1.2's run, beside release 1.1's
   :header-rows: 1

   * - file
     - release 1.2 (r27)
     - release 1.1 (r26)
     - content
   * - synthesis netlist ``1_2_yosys.v``
     - c313466d186ad7eb42c4c4412e16f21d
     - c313466d186ad7eb42c4c4412e16f21d
     - same bytes
   * - ``3_place.odb``
     - a51a46108e7d41b832f28fc9f1909390
     - a51a46108e7d41b832f28fc9f1909390
     - same bytes
   * - ``4_cts.odb``
     - 4ef367d840a5d981181f8ecd4d09ed82
     - 4ef367d840a5d981181f8ecd4d09ed82
     - same bytes
   * - ``5_1_grt.odb``
     - 22e65ec75ca9ed957487d5829da43cdf
     - c8cddd0b8ad94e9f0e950235d3aa1790
     - same DEF
   * - ``5_route.odb``
     - 269322a97959fe3b4c9d4e081d461d3c
     - b3bb3359109fb43606058c12f76c4b65
     - same DEF
   * - e ``6_final.odb``
     - a8668514c770496ad31d8d05b2da1db0
     - 54b432298d6d79ffbdb31456940b9fd3
     - same DEF
   * - f ``6_final.odb``
     - f5d175e90dd3894b05cb3cc392508baa
     - d6294c788f9649419d2c07a280dc69df
     - same DEF
   * - g ``6_final.odb``
     - 1c83e8f40a6800dd66cb731daf8146db
     - 63433ad27bfe0835dd5dcec1f91f87f3
     - same DEF
   * - g ``6_final.def``
     - 310a52c6f59a851bbe5c9b6489c6e905
     - 310a52c6f59a851bbe5c9b6489c6e905
     - same bytes
   * - g ``6_final.v``
     - dbce38f8a1811db804bfc57992b16ed8
     - dbce38f8a1811db804bfc57992b16ed8
     - same bytes
   * - g ``6_final.spef``
     - 7e322d811faea7c69955a459ef65a8b1
     - a129ae0a7f9160950ba8eba05e37b5eb
     - same but ``*DATE``
   * - g ``6_final.gds``
     - 61a5aa9434c8cc321234053b8ba04dce
     - 335e428179cba3af6fa8b714f63d88f5
     - same but record dates

To build release 1.2 again, check out bcd819f into an empty folder, link
``build/`` to an empty folder, copy the locked limits in, run ``make signoff
FLOW_VARIANT=r27 FLOW_CORES=8``, then ``make views``, ``make views-check``,
``make views-top`` and ``make footprint-check`` with ``FLOW_VARIANT=r27g``.
Compare with ``make compare-runs`` from a later commit; the MD5 sums of the
databases from global routing on and of the GDS will differ, their content
must not.

Clock latency for the chip's tree
---------------------------------

Equal to release 1.1's, since the layout is. Mean insertion from the layout's
clock check over every register; the port registers' mean clock arrival from
sign-off's port skew item (func mode).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (r26g), SS
     - release 1.2 (r27g), SS
     - release 1.1 (r26g), FF
     - release 1.2 (r27g), FF
   * - clk_fab mean insertion, every register
     - 355.3 ps
     - 355.3 ps
     - 208.3 ps
     - 208.3 ps
   * - clk_fab, port registers (mean)
     - 332.3 ps
     - 332.3 ps
     - 195.3 ps
     - 195.3 ps
   * - clk_cfg, port registers (mean)
     - 311.0 ps
     - 311.0 ps
     - 179.6 ps
     - 179.6 ps
   * - tck, port registers (mean)
     - 331.0 ps
     - 331.0 ps
     - 193.2 ps
     - 193.2 ps
   * - scan_clk, port registers in shift (mean)
     - 332.1 ps
     - 332.1 ps
     - 195.1 ps
     - 195.1 ps

Views
-----

Built from r27g by ``make views FLOW_VARIANT=r27g`` in the release clone. Every
Liberty view (late and early, func, capture and shift at SS and FF), the LEF,
and the func, mbist and capture SDC equal release 1.1's to the byte; the
shift SDC now carries the constant on the scan flops' SE pins.

* ``make views-check`` at bcd819f: VIEWS CHECK PASS (0 misses). In func,
  capture and shift at SS and FF, inputs agree with flat timing exactly and
  outputs within 0.22 ps, late and early; no clock arc stopped and every
  register clock pin clocked in the flat netlist of every mode and corner.
* ``make views-check-fails`` at bcd819f failed its third case: with
  ``scan_en`` planted back on the port, the shift budgets' reference register
  (chosen now with every register clocked) sits behind a stopped gate, so the
  check stopped on a reference pin without arrival instead of printing the
  stopped arcs that the target looks for. The check ended VIEWS CHECK FAIL,
  as it must, but the target failed. Commit 8293e3b makes the check name the
  flat clock figures in that miss and the target accept it; 35b91ea and
  e678b01 mend two slips in that change. On the same database, at e678b01,
  ``make views-check`` passed again and ``make views-check-fails`` passed
  (run records, Release run of release 1.2).
* ``make views-top``: 15 of 15 pins routed, 0 detailed routing markers.
* ``make footprint-check``: FOOTPRINT PASS.

Open items
----------

* Outline goal: 37,324.8 um2 against 30,450 um2 (design review, DR-9); in
  ``signoff/pending``. This is why the verdict is OPEN.
* Project clock check: clk_fab spread 69.0 ps at SS and 53.9 ps at FF against
  the project's 30 ps (design review, DR-27); in ``signoff/pending``.
* Setup margin: +2.1 ps at SS on aw_valid to ``u_aw_ingress.ready_q``.
* The MD5 sums of the databases from global routing on are not repeatable
  from run to run (their content is); which stored table differs was not
  looked into.
* Mutants: four survivors with their reasons (run records, Release run of
  release 1.0).
* Acceptance of the abstract in the top-level floorplan is the
  translation-unit owner's and is awaited.

Release 1.1
===========

Release 1.1 is the layout of run r26g. It keeps release 1.0's footprint, so a
top level that placed the 1.0 abstract can place the 1.1 abstract in the same
site: the RTL frozen at 2334584, the outline of 432 x 86.4 um, the macro sites
and orientations, every pin's side, layer, position and order, and the supply
shapes on M8 and M9 (``make footprint-check``: FOOTPRINT PASS against the table
of r25f's LEF). Its M5 straps stand every 2.16 um in place of 5.4 um, so the
placement, the clock trees and every timing view are new. It is **not signed
off**: its sign-off run ends SIGNOFF OPEN on the outline goal, and only
SIGNOFF PASS signs off.

What changed, and why
---------------------

* Drop at the stated load. Release 1.0's 2.99% was derived by one power ratio
  and is not a bound. Solved on its own map, r25f reads 4.76% on VDD at a rail
  end beside bank 0's data macro, two thirds of it between M5 and M2 (design
  review, DR-24; run records, Drop at the stated load on r25f). With M5 straps
  every 2.16 um, r26g reads 2.10% VDD and 2.29% VSS, within the 2.7% aimed at.
* Output timing views. The timing model took the outside load as if it sat at
  the port driver and left out the port wire in front of it, so func and
  capture arcs were up to 19.7 ps (SS) and 25.5 ps (FF) fast. Every output is
  now timed again at seven loads, an early view stands beside each late one,
  and shift's clock gates pass the clock in the views' own constraints (design
  review, DR-26; run records, Output views of r25f).
* Last-miss stage. The second ECO pass times the flow's own constraints, and
  r26f's sign-off run read -0.66 ps on aw_valid to ``u_aw_ingress.ready_q``. A
  scripted stage reads the mode constraints at the final parasitics and swaps
  capture flops under 5 ps to SLVT in place (one flop in r26g, +2.1 ps).

Release
-------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - commit
     - The flow to r26f ran at 449963c from a clean clone (no change while it
       ran); the last-miss stage, the sign-off run and the project's checks at
       23f026f in the same clone and build folder, which found r26 to r26f up
       to date by their inputs' content sums; the views at 23f026f as well.
       Between 449963c and those commits no input of synthesis, the flow or the
       ECO passes changed. A clean ``make signoff`` of 23f026f from scratch has
       not been run.
   * - RTL
     - frozen at commit 2334584
   * - run
     - ``make signoff FLOW_VARIANT=r26 FLOW_CORES=8``: r26 (routed base),
       r26e and r26f (ECO passes), r26g (last-miss stage), 206 minutes to r26f
       on 8 threads
   * - sign-off
     - ``signoff run signoff/ssf.toml -D variant=r26g --record``: SIGNOFF OPEN,
       26 checks pass, the outline goal open; record in ``runs/signoff.csv``
   * - timing
     - setup +2.1 ps at SS (func, mbist, capture), outputs +31.2 ps, shift
       +4.48 ns; hold +9.6 ps at FF in every mode; clock slew 53.7 ps at TT;
       clk_fab port skew 38.4 ps against 46.9 ps
   * - power and IR drop (estimates)
     - 62.96 mW at the workload; drop 1.21% VDD and 1.24% VSS against 2.4%; at
       1.25 times the stated load (98.73 mW, 141 mA a rail) 2.10% VDD and 2.29%
       VSS against 3%, from the bump pads as ideal sources
   * - test
     - 12 chains of 788 and 789 flops shift on the final netlist; TAP MBIST 9
       of 9 macros pass; the four-state reset check passes; each negative test
       (chain 5 cut, each macro faulted) fails as it must (test procedures)
   * - bench
     - 17 of 17 sign-off bench items; 27 of 30 mutants and 19 of 20 in
       control logic caught; 98.2% of lines and 95.2% of branches
   * - project checks
     - SLVT 8.12%; floorplan and scan targets met; footprint of release 1.0;
       drop at the stated load; views check; clock check MISS (below)

.. list-table:: MD5 sums of release 1.1's run
   :header-rows: 1

   * - file
     - MD5
   * - synthesis netlist ``1_2_yosys.v``
     - c313466d186ad7eb42c4c4412e16f21d
   * - r26 ``3_place.odb``
     - a51a46108e7d41b832f28fc9f1909390
   * - r26 ``4_cts.odb``
     - 4ef367d840a5d981181f8ecd4d09ed82
   * - r26 ``5_route.odb``
     - b3bb3359109fb43606058c12f76c4b65
   * - r26e ``6_final.odb``
     - 54b432298d6d79ffbdb31456940b9fd3
   * - r26f ``6_final.odb``
     - d6294c788f9649419d2c07a280dc69df
   * - r26g ``6_final.odb``
     - 63433ad27bfe0835dd5dcec1f91f87f3
   * - r26g ``6_final.gds``
     - 335e428179cba3af6fa8b714f63d88f5

To build release 1.1 again, check out 23f026f into an empty folder, link
``build/`` to an empty folder, copy the locked limits in, and run ``make
signoff FLOW_VARIANT=r26 FLOW_CORES=8``, then ``make views``, ``make
views-check``, ``make views-top`` and ``make footprint-check`` with
``FLOW_VARIANT=r26g``. That commit has release 1.1's shift constraints, which
hold ``scan_en`` at 1 on its port, and no mode check. The thread count must
stay at 8.

Clock latency for the chip's tree
---------------------------------

The chip balances its clock tree to the block's insertion delay, so the figures
moved with the rebuild. Mean insertion comes from the layout's clock check over
every register, and the port registers' mean clock arrival from sign-off's
port skew item (func mode).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (r25f), SS
     - release 1.1 (r26g), SS
     - release 1.0 (r25f), FF
     - release 1.1 (r26g), FF
   * - clk_fab mean insertion, every register
     - 360.1 ps
     - 355.3 ps
     - 211.0 ps
     - 208.3 ps
   * - clk_fab, port registers (mean)
     - 336.8 ps
     - 332.3 ps
     - 197.7 ps
     - 195.3 ps
   * - clk_cfg, port registers (mean)
     - 312.4 ps
     - 311.0 ps
     - 180.5 ps
     - 179.6 ps
   * - tck, port registers (mean)
     - 329.2 ps
     - 331.0 ps
     - 192.4 ps
     - 193.2 ps

Views
-----

Built from r26g by ``make views FLOW_VARIANT=r26g``: GDS with fill as signed
off, LEF abstract, Verilog netlists with and without supply pins, SPEF at SS,
FF and TT, SDC for func, mbist, capture and shift, and for func, capture and
shift at SS and FF a late Liberty view and an early one (``*_early.lib``),
each corner written in a session of its own. A top level reads the late view
with ``read_liberty -max`` and the early one with ``-min`` (views notes).

* ``make views-check``: VIEWS CHECK PASS (0 misses). In func, capture and
  shift at SS and FF, inputs agree with flat timing exactly and outputs within
  0.22 ps, late and early; the mbist views equal func's; pin names, the LEF,
  supply shapes and the SDC files pass. ``make views-check-fails`` passed:
  a renamed pin, the late view planted as the early one, and shift with
  ``scan_en`` held on the port each end VIEWS CHECK FAIL.
* ``make views-top``: the abstract placed in a top level, 15 of 15 pins
  routed, 0 detailed routing markers.
* ``make footprint-check``: FOOTPRINT PASS, outline, 1,015 signal pins and
  51 + 51 supply shapes equal to release 1.0's.

Timing through the macros, power and IR drop rest on the fakeram models'
typical view and are estimates; so are the Liberty views' arcs through them.

Open items
----------

* Outline goal: 37,324.8 um2 against 30,450 um2 (design review, DR-9); in
  ``signoff/pending``. This is why the verdict is OPEN.
* Project clock check: clk_fab spread 69.0 ps at SS and 53.9 ps at FF against
  the project's 30 ps, widened on purpose by the useful skew that closes setup
  (design review, DR-27); in ``signoff/pending``.
* A clean ``make signoff`` of 23f026f from scratch, to confirm the sums above.
  Answered by release 1.2's run r27 (section Reproduction of release 1.1):
  every stage's content is equal; the sums from global routing on, and of the
  GDS, are not repeatable from run to run.
* Setup margin: +2.1 ps at SS on aw_valid to ``u_aw_ingress.ready_q``, whose
  input budget counts from a register clocked 61 ps later than ``ready_q``.
* Mutants: four survivors with their reasons (run records, Release run of
  release 1.0).
* Acceptance of the abstract in the top-level floorplan is the
  translation-unit owner's and is awaited.

Release 1.0
===========

Release 1.0 is the layout of run r25f, built by one ``make signoff`` from a
clean checkout. It is **not signed off**: its sign-off run ends SIGNOFF OPEN on
the outline goal, and only SIGNOFF PASS signs off. The open items are listed
below with their figures. Its figure for the drop at 1.25 times the stated
load (2.99% VDD) is superseded by release 1.1: it was derived by one power
ratio and is not a bound (design review, DR-24).

Reproduction
------------

A second ``make signoff FLOW_VARIANT=r25 FLOW_CORES=8`` from a clean clone of
accf28c, with ``build/`` on an empty folder and the locked limits in place,
ran end to end in 224 minutes without a fast-forward. Its stage outputs have
these MD5 sums, and the whole sign-off run wrote a ``runs/signoff.csv``
identical to the committed one (SIGNOFF OPEN, the outline goal open). Every
figure below was given again, so the fast-forward of the first run changed
nothing.

.. list-table::
   :header-rows: 1

   * - file
     - MD5
   * - synthesis netlist ``1_2_yosys.v``
     - c313466d186ad7eb42c4c4412e16f21d
   * - r25 ``3_place.odb``
     - 7f1c96a66a8005d8cb9614b0073812fc
   * - r25 ``4_cts.odb``
     - cd1c137bccd66f0aa50ec3d114af7b9c
   * - r25 ``5_route.odb``
     - b552f113b308fc6d237a512ad4d2c9b4
   * - r25e ``6_final.odb``
     - e826c8492eab4dbf8aaf57f47e2d60ee
   * - r25f ``6_final.odb``
     - bd0f71c6b1456762611e2b28892f63d5
   * - r25f ``6_final.gds``
     - dbd2777becb47ee7cb4c390047ee5005

To build release 1.0 again, check out accf28c (or 2a4df32) into an empty
folder, link ``build/`` to an empty folder, and run ``make signoff
FLOW_VARIANT=r25 FLOW_CORES=8``, then ``make views``, ``make views-check`` and
``make views-top`` with ``FLOW_VARIANT=r25f``. The thread count must stay at
8 for the sums above.

Contents
--------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - commit
     - 2a4df32. The run started from a fresh clone of 2c33866 and was
       fast-forwarded to 2a4df32 while its first ECO pass ran; 2a4df32 changes
       the bench, ``tests/mutants/`` and one Makefile target, and no input of
       synthesis, the flow, the ECO or the layout checks, so every stage of
       the run is what 2a4df32 gives (run records, Release run). Later commits
       change records, documents, the pending list's figures, the sign-off
       configuration's default run name, and how make decides which stage to
       redo (content stamps in place of file dates); no stage's commands.
   * - RTL
     - frozen at commit 2334584 (README, RTL freeze)
   * - run
     - r25 (synthesis to detailed routing, bit for bit r24's), r25e (first
       ECO pass), r25f (second ECO pass): ``make signoff FLOW_VARIANT=r25
       FLOW_CORES=8`` with ``build/`` on an empty folder, 190 minutes
   * - sign-off
     - ``signoff run signoff/ssf.toml -D variant=r25f --record``: SIGNOFF
       OPEN, 26 checks pass, the outline goal open; record in
       ``runs/signoff.csv``
   * - timing
     - setup +18.7 ps at SS (func, mbist, capture), outputs +33.8 ps, shift
       +4.47 ns; hold +2.5 ps at FF in every mode; clock slew 48.1 ps at TT;
       clk_fab port skew 26.4 ps against 46.9 ps
   * - power and IR drop (estimates)
     - 63.37 mW at the workload; drop 1.79% VDD and 1.63% VSS against 2.4%;
       derived at 1.25 times the stated load 2.99% VDD and 2.73% VSS against
       3%
   * - test
     - 12 chains of 788 and 789 flops shift on the final netlist; TAP MBIST 9
       of 9 macros pass; the four-state reset check passes; each negative test
       (chain 5 cut, each macro faulted) fails as it must (test procedures)
   * - bench
     - 17 of 17 sign-off bench items; 27 of 30 mutants and 19 of 20 in
       control logic caught; 98.2% of lines and 95.2% of branches
   * - project checks
     - SLVT 8.78%; floorplan and scan targets met; clock check MISS (below)

Views
-----

Built from r25f in the run's clone by ``make views FLOW_VARIANT=r25f``, into
``build/views/r25f/``: GDS with fill as signed off, LEF abstract (432 x 86.4
um, pins on M4 and M5 from the pin order, obstructions on M1 to M7, VDD and VSS
on M8 and M9), Verilog netlist with and without supply pins, SPEF at SS, FF and
TT, SDC for func, mbist, capture and shift written by the timer, Liberty at SS
and FF for func, capture and shift (mbist has the arcs of func), each corner
written in a session of its own. Nothing in ``build/`` is committed: the views
are rebuilt from the committed scripts.

* ``make views-check``: VIEWS CHECK FAIL with 4 misses, all on output
  clock-to-output arcs of func and capture, 19.69 ps at SS and 25.54 ps at FF
  (worst ``scan_out[11]``); pin names, directions and widths, the LEF size,
  obstructions, supply shapes and the SDC files pass; inputs agree exactly.
* ``make views-top``: the abstract placed in a top level with the kit's
  technology LEF, 15 of 15 pins routed, 0 detailed routing markers.

Timing through the macros, power and IR drop rest on the fakeram models'
typical view and are estimates; so are the Liberty views' arcs through them.

Open items
----------

* Outline goal: 37,324.8 um2 against 30,450 um2. The 84 um data macro sets the
  core height in a 5:1 die (design review, DR-9); in ``signoff/pending``. This
  is why the verdict is OPEN and the block is not signed off.
* Project clock check: clk_fab spread 91.1 ps at SS and 68.6 ps at FF against
  the project's 30 ps, mostly useful skew that the ECO adds on purpose; three
  attempts in the closure record of r23; in ``signoff/pending``. Sign-off's
  clock checks pass.
* Views check: the output arcs above; a chip-level run must add those gaps at
  the outputs or time them flat (views notes).
* Mutants: four survivors with their reasons (run records, Release run).
* Acceptance of the abstract in the top-level floorplan is the
  translation-unit owner's and is awaited; nothing more is claimed here.
