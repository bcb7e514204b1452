Release run: one clean ``make signoff`` with both ECO passes (r25)
=================================================================

r25 is the run that the closure record of r24 left to do: one ``make signoff`` from a clean checkout, with both
ECO passes in the one run, then the views from its final database. r25 is the routed base, r25e the first ECO
pass and r25f the second, which is the reference layout from this run on.

What was run
------------

* ``git clone`` of main at 2c33866 into an empty folder, ``build/`` linked to an empty cache folder, then
  ``make signoff FLOW_VARIANT=r25 FLOW_CORES=8`` (190 minutes by ``time``).
* While the first ECO pass was running, the clone was fast-forwarded to 2a4df32. That commit changes the bench
  (``tb/ssf_tb_tests.svh``), adds ``tests/mutants/`` and adds the ``mutant-proof`` target to the Makefile; it
  changes no file that synthesis, the flow, the ECO or the layout checks read (``git diff --stat 2c33866
  2a4df32`` lists those five files only). The sign-off run and the project's checks therefore ran at 2a4df32.
  Git rewrote only those five files, so no prerequisite of a flow stage changed in content or date, and every
  layout figure is the one a run of 2a4df32 gives. (At that commit the flow's stages were still chained by file
  dates; they depend on MD5 stamps of their inputs since the commit after the release.)
* After it, in the same clone: ``make record-images``, ``make views``, ``make views-check`` and ``make
  views-top`` with ``FLOW_VARIANT=r25f``, and the two negative tests ``make scan-shift-cut`` and ``make
  tap-mbist-fault`` with ``DFT_DB`` set to r25f's final database.

.. list-table:: Stages of r25 (file times in the clone)
   :header-rows: 1

   * - stage
     - from
     - to
     - note
   * - synthesis to detailed route (r25)
     - 17:03
     - 18:21
     - detailed route 40 minutes on 8 threads, peak 27.4 GB
   * - first ECO pass with its GDS (r25e)
     - 18:21
     - 19:11
     -
   * - second ECO pass with its GDS (r25f)
     - 19:11
     - 19:56
     -
   * - whole sign-off run with ``--record``
     - 19:56
     - 20:09
     - 740 s
   * - layout checks, shift, four-state, TAP MBIST, drop at load
     - 20:09
     - 20:13
     -

r25 against r24
---------------

The synthesis netlist and the placed, tree and routed databases of r25 have the same MD5 sums as r24's
(``1_2_yosys.v``, ``3_place.odb``, ``4_cts.odb``, ``5_route.odb``): the flow repeats exactly at 8 threads.
Global routing had no overflow (18.60% of the capacity used, 0 / 0 / 0 overflow in the GRT summary) and
detailed routing ended with 0 markers.

The ECO passes differ from r24's, as they should: r24e ran with the earlier useful skew rule (r24's record),
r25e with the rule of eb1366f.

.. list-table:: ECO passes, setup at SS (ps)
   :header-rows: 1

   * - pass
     - read before (flow)
     - repair figure
     - own figure once routed
     - sign-off
   * - r24e
     - -25.3
     - +7.4
     - +1.4
     - -7.4
   * - r24f
     - -9.7
     - +6.9
     - +6.5
     - +6.5
   * - r25e
     - -25.3
     - +7.4
     - +4.7
     - not run (the second pass read -6.5)
   * - r25f
     - -6.5
     - +5.8
     - +16.6
     - **+18.7**

r25e: 2 clock gates sized up (``g_bank[0].u_bank.u_rmw_gate`` parts 2 and 5, clock slew 66.4 and 74.1 ps at
SS), 43 slew buffers, 169 and 24 hold buffers, 215 cells sized or swapped in Vt in two setup rounds, useful skew
on ``u_walk.g_mt[2]`` and ``g_mt[3]`` (29 parts) and again on ``g_mt[3]`` (15 parts); the third round gained
under 1 ps. ``u_aw_ingress.g_slot[7].u_gate`` was left out of the useful skew: its hold room was 11.2 ps
(``aw_prot[0]`` to ``g_slot[7].data_q[45]``), under the rule's 14 ps. 470 cells legalized, 1,048 nets with new
guides, detailed route from 21,802 markers to 0.

r25f: 10 slew buffers, 11 and 39 hold buffers, 34 cells sized or swapped in Vt, useful skew on
``u_aw_ingress.g_slot[5]``, ``[6]`` and ``[7]`` and ``u_walk.g_mt[2]`` (45 parts, launch room 208 to 293 ps,
hold room at least 14 ps); 139 cells legalized, 309 nets with new guides, detailed route to 0 markers.

Whole sign-off run of r25f
--------------------------

``signoff run signoff/ssf.toml -D variant=r25f --record --out build/signoff/full``: **SIGNOFF OPEN**, 26
checks pass, the outline goal open (the pending row: 37,324.8 um2 against 30,450 um2, design review DR-9). Not
signed off. ``runs/signoff.csv`` is this run's record.

.. list-table:: Sign-off figures, r24f and r25f
   :header-rows: 1

   * - figure
     - r24f
     - r25f
   * - setup, SS (func, mbist, capture)
     - +6.5 ps
     - +18.7 ps (``aw_valid`` to ``u_aw_ingress.ready_q``)
   * - output setup, SS
     - +37.4 ps
     - +33.8 ps (``u_aw_result.out_slot[2]`` to ``tu_aw_sid[19]``)
   * - shift setup, SS
     - +4.47 ns
     - +4.47 ns
   * - hold, FF (every mode)
     - +1.7 ps
     - +2.5 ps (``u_walk.g_mt[3].op_r[1]`` to ``g_bank[2].u_bank.rmw_tag[1]``, scan input)
   * - clock slew, TT
     - 49.2 ps
     - 48.1 ps (``g_bank[0].u_bank.rmw_data[113]``)
   * - clk_fab port skew, SS
     - 41.8 ps
     - 26.4 ps (limit 46.9 ps)
   * - electrical, worst slew
     - 271.2 ps
     - 268.3 ps at SS (limit 320 ps)
   * - power at the workload (estimate)
     - 63.35 mW
     - 63.37 mW
   * - static drop at the workload (estimate)
     - 1.79%
     - 1.79% VDD, 1.63% VSS (limit 2.4%)
   * - routing, drc, lvs
     - pass
     - pass: 0 opens, 0 shorts, 0 rule violations; 0 wires missing from the GDS
   * - mutants
     - 26 of 30, 19 of 20
     - 27 of 30, 19 of 20
   * - coverage, lines and branches
     - 98.2%, 95.2%
     - 98.2%, 95.2%
   * - cells placed, cell area
     - 58,994, 8,855.2 um2
     - 58,960, 8,856.6 um2

The sign-off deck ran on 80 of the die's 396 windows and judged 0 markers; 50,505 markers lie in 17 rules that
stock blocks break too, which the command does not judge.

The worst setup path at SS starts at the input ``aw_valid`` (420 ps of external delay on a launch clock
latency of 358.7 ps, the command's port budget) and runs through the input buffer and nine gates into
``u_aw_ingress.ready_q``: arrival 1,171.5 ps, slack +18.7 ps. Input-port paths are the class whose budgets the
flow and the command read up to 9 ps apart (r24's record).

Project checks on r25f
----------------------

* ``make check-slvt``: 5,175 of 58,960 cells SLVT, 8.78% (limit 28%): pass.
* ``check_floorplan.py``: floorplan and scan targets met; 12 chains of 788 and 789 flops (0.13% apart), 9,466
  of 9,466 scan flops on a chain: pass.
* ``make check-clocks``: **MISS**. clk_fab spread 91.1 ps at SS (insertion 333.0 to 424.1 ps, mean 360.1) and
  68.6 ps at FF against the project's 30 ps; clk_cfg 28.7 and 18.1 ps, tck 4.9 and 4.1 ps. The useful skew of
  both passes widens it on purpose (pending row; three attempts in the closure record of r23).
* ``make scan-shift``: 12 of 12 chains shift, 9,466 scan flops on passing chains.
* ``make four-state``: pass.
* ``make tap-mbist``: 9 of 9 macros pass through the TAP pins; MBIST_STATUS BUSY 0, DONE 1, FAIL 000000000.
* ``make ir-at-load``: window of 1,670 lookups and 55 walk reads per 1,000 cycles; 84.79 mW at the stated load,
  105.99 mW at 1.25 times; VDD 2.994% and VSS 2.734% at 1.25 times (limit 3%): pass (derived, estimate).
* ``make scan-shift-cut`` (negative test): chain 5 fails and 11 pass, as it must.
* ``make tap-mbist-fault`` (negative test): each of the nine macros with a planted fault fails alone (8 passed, 1
  failed, nine times) and the run ends TAP MBIST FAIL, as it must.

Views of r25f
-------------

* ``make views FLOW_VARIANT=r25f``: GDS, LEF, netlists with and without supply pins, SPEF at SS, FF and TT, SDC
  for func, mbist, capture and shift, Liberty at SS and FF for func, capture and shift, each corner in a session
  of its own.
* ``make views-check FLOW_VARIANT=r25f``: ``VIEWS CHECK FAIL (4 misses)``, the same four as r24f: func and
  capture output arcs 19.69 ps off at SS (16 ports) and 25.54 ps at FF (17 ports), worst ``scan_out[11]``;
  inputs exact; shift within 3.6 ps; pins, buses, LEF size, obstructions, supply shapes and SDC contents pass.
* ``make views-top FLOW_VARIANT=r25f``: 15 of 15 abstract pins routed at the top level, 0 detailed routing
  markers.

Mutants: better tests and the survivors
---------------------------------------

Five mutants survived in r24f's sign-off run. Each got a test or a written reason; the bench and the draw were
not changed to remove one, and the design was not changed.

* ``ssf_walk.sv:1083``, ``cmd_state_d == C_BIST_DRAIN`` in ``hold_lookups`` with bit 0 inverted, which holds
  lookups while a sync's completion waits (``C_SYNC_RESP``) and releases them while the BIST drains. New check
  in ``test=hits`` (``held_sync_completion``): with hits on both ports and the TU always ready, the command
  port holds ``cmd_sync_ready`` low for 300 cycles once ``cmd_sync_valid`` rises, and each port must accept at
  least 90% of what it accepted in the 300 cycles before the sync, since only the first sweep, invalidate all
  and BIST put lookups on hold (specification, flow control; the walk unit's ``hold_lookups``). Without the
  mutant: 259 and 254 before, 251 and 250 while the completion waited. With it (``+signoff_mutant=20``): ``port
  0 accepted 0 lookups in 300 cycles while a sync completion waited, 259 before it``. Caught in r25f's
  sign-off run.
* ``ssf_mbist.sv:106``, ``busy`` loaded with 1 in the RELEASE state while ``bist_grant`` is still high. By
  reasoning: ``busy`` is 1 in every state but IDLE (it is set with ``bist_req`` and cleared only on leaving
  RELEASE), so the load changes nothing. ``make mutant-proof`` proves it: a miter of the controller and a copy
  with that change (made by ``tests/mutants/mutate_mbist.sh`` from the RTL), every register from 0 and every
  input free, all outputs compared in every cycle, PDR (``abc pdr`` in SymbiYosys) ends PASS. The same proof
  with ``busy`` loaded with 0 there ends FAIL with a counterexample at step 2,569, so the proof does find an
  output change at that line. The command's own proof, on the whole design, stopped undecided; the mutant stays
  a survivor in its count.
* ``ssf_walk.sv:124``, one bit of the ``first_one`` pick inside ``rr_pick`` for ``fill_pick`` stuck at 0, in
  the logic that picks the last tracker (``_08605_[1]`` into the mux of tracker 5 in the command's netlist). New
  directed case in ``test=order`` (``all_trackers``): eight walks at once, seven with a 150-cycle level-1 read
  and the eighth, which can only get the last free tracker, with 600 cycles, so that its fill is the only one
  requested when it comes. The bench checks that 7 and then 8 level-1 reads are outstanding together, and that
  every request leaves. The mutant still passes it. By reasoning, not proved: ``rr_pick`` evaluates two copies
  of ``first_one``, one over the requests at or above the pointer and one over all requests, used only when the
  first is empty; the last tracker's bit is always at or above the 3-bit pointer, so in the second copy it is
  never set, and a change there reaches no output. The case ran shows that the first copy picks the last
  tracker. Survivor.
* ``ssf_bank.sv:467``, a bank's ``idle`` without its pipeline stages, and ``ssf.sv:612``, ``core_idle``
  without ``result_busy``. Both are read only by the walk unit's BIST drain (``drain_ok``), which also waits
  four cycles after the hold rises. By reasoning, not proved: with either change the grant can come one or two
  cycles earlier, while the last accepted lookup is at edge 3 or 4 of a bank or in a port result register; its
  macro reads ended at edge 2 and the port result registers are not switched by the BIST, so only the BIST's
  start time changes, which the specification leaves free. No black-box test can tell them from the design, so
  no test was written for them. Survivors (30 in the draw over all modules, 102 in the control draw).

r25f's run: 27 of 30 caught (2 proved equivalent by the command, 1 set aside by its rule), 19 of 20 in control
logic; coverage unchanged at 98.2% of lines and 95.2% of branches.

Weaknesses found in this run
----------------------------

* The first pass's own routed figure (+4.7 ps) and the second pass's reading of the same database (-6.5 ps)
  differ by 11 ps on the ``aw_*`` input paths into ``u_aw_ingress.g_slot[7]``: the ECO's final figure is taken
  before fill and with the flow's port budgets, the next pass reads the final database (r24 showed 9 ps on the
  same class of path). The second pass is what closes it.
* The fast-forward during the run is a deviation from a single-commit run, for bench files only (above).
* ``u_aw_ingress.g_slot[7].u_gate`` could not be delayed in r25e (11.2 ps hold room against 14 ps); the second
  pass delayed it once the hold buffers had moved that room.

.. image:: r25f_routing.png
.. image:: r25f_clocks.png
.. image:: r25f_congestion.png

Routed layout, clock tree and congestion pictures of r25f (the finish stage's pictures, reduced by ``make
record-images``).
