Closure: an ECO whose figures hold once routed (r23f, r24)
==========================================================

r23e, the ECO stage of the clean run r23, failed on routing markers, setup -8.4 ps and output setup -35.5 ps
(runs/r23_closure.rst). r23f is a new ECO of r23's routed database; r23s is a probe on r23e's database; r24 is
the clean ``make signoff`` run of the closure commit, and r24e its ECO stage.

Where the ECO's drift came from
-------------------------------

The ECO's repair read +7.4 ps of setup on r23e and the routed result -44.8 ps (flow figures at extracted
parasitics). Three causes, found one at a time:

1. The resizer drops the parasitics of every net whose driver or load it changes and times that net without
   wire (EST-0027, "using wire load models"). Resizing and Vt swaps leave the wires in place, so a new extraction
   gives those nets their wire back. The ECO now repairs setup in rounds, each followed by an extraction. On r23
   (r23f) the first round's own figure (-7.9 ps) and the figure after the new extraction (-7.9 ps) agreed, and
   rounds two and three gained nothing: sizing had reached its end on the walk unit's fill data into
   ``u_walk.g_mt[3]``.
2. r23e's six cloned gates (``clone19387`` drove 30 output ports through a 25 fF net in 210 ps once routed) and
   its 59 pin swaps have no wire, or a wire that ends on another pin. r23f left cloning, pin swaps and buffer
   removal out: its output ports met setup in sign-off.
3. r23f still let the repair buffer. Its nine load-splitting BUFx2 looked free without wire and read 70 ps with
   110 ps of slew once routed: setup went from -7.9 ps after repair to -43.5 ps in sign-off at
   ``u_aw_ingress.ing_page[0]`` (``aw_valid`` through ``split19396`` and ``split19395``). The ECO's setup
   rounds now only size and swap Vt (``-skip_buffering``; RSZ-0100 then lists VTSwapSpeed and SizeUpMove only).

The fourth cause was the database written after ``extract_parasitics`` (probe r23y). r23f writes first, and its
routing check passed (6 of 6 items; the 7th item failed only because the pending row for r23e's markers is now
stale).

Useful skew where sizing ends
-----------------------------

The fill data path (``u_walk.g_tracker[0].sid_r[0]`` to ``u_walk.g_mt[3].entry_r[31]``) is about 780 ps of
logic and 200 um of wire, and its capture gate ``u_walk.g_mt[3].u_mt_gate`` sat 22 ps earlier than the tracker
gate that launches it, while every path launched from ``g_mt[3]`` had over 200 ps of slack. The ECO now gives a
clock gate whose registers still miss setup after sizing a BUFx2 ahead of its clock input, on every part of the
gate together (the tree builder splits a gate into parts, and the shift paths between them must keep their hold),
when its registers' launched paths have 60 ps and the paths that they capture from outside the gate have the
hold guard band and 20 ps (``flow/eco_skew.tcl``). Scan inputs are left out of the hold room: the hold repair
that follows mends a shift path with a delay cell that no functional path sees.

Probe r23s, on r23e's final database at its own SPEF: the step chose ``u_walk.g_mt[2].u_mt_gate`` (14 parts,
registers at -2.7 ps) and ``u_walk.g_mt[3].u_mt_gate`` (15 parts, -8.4 ps), with launch room 226.9 and 213.2 ps.
Before a new extraction ``g_mt[3].entry_r[31]`` read +7.6 ps, after it +12.0 ps; the worst hold went from +3.5
to +1.7 ps. The first try of the rule held every gate back, since the shift path from a register of another part
of the same gate had 15 ps of hold; the parts now move together.

.. list-table:: ECOs of r23's routed database, sign-off figures (ps)
   :header-rows: 1

   * - run
     - repair moves
     - ECO's repair figure
     - setup, SS
     - output setup, SS
     - hold, FF
     - routing
   * - r23e
     - all, one repair at the first SPEF
     - +7.4
     - -8.4 (8 endpoints)
     - -35.5 (30 endpoints)
     - +3.5
     - 34,731 markers (written after extraction)
   * - r23f
     - no cloning, pin swaps or buffer removal; three rounds with extraction
     - -7.9
     - -43.5 (17 endpoints, behind 2 split buffers)
     - met
     - +3.9
     - 6 of 6 items

Clean run r24 and its first ECO pass r24e
-----------------------------------------

``make signoff FLOW_VARIANT=r24 FLOW_CORES=8`` from a fresh clone of commit 6737222 with ``build/`` on an empty
folder. Two later commits reached the clone by fast-forward before the ECO stage: a1a50af (``flow/eco.tcl``: the
setup rounds size and swap Vt only) and 0cd8ac2 (records and the pending list). Synthesis, placement and the tree
gave databases equal to r23's bit for bit (``1_2_yosys.v``, ``3_place.odb``, ``4_cts.odb``); global and detailed
routing differ from r23's, with no overflow and 0 router markers (detailed route 45 minutes on 8 threads).

r24e, the ECO stage: setup round 1 resized 206 cells (62 up, 144 Vt) and read -7.6 ps at a new extraction, the
useful skew step then delayed ``u_walk.g_mt[2].u_mt_gate`` and ``u_walk.g_mt[3].u_mt_gate`` (29 parts) and the
extraction after it read +7.4 ps; round 2 gained nothing. With 169 + 19 hold buffers and 43 slew buffers the repair
ended at +7.4 ps setup and +10.1 ps hold; routed along r24's guides with 0 markers, the ECO's own figure was +1.4 ps
(in the routing session) and the whole sign-off run's -7.4 ps.

Whole sign-off run on r24e (``signoff run signoff/ssf.toml -D variant=r24e --record``, from ``make signoff``):
SIGNOFF FAIL, 25 checks passed; slack failed on setup alone; the outline goal open.

.. list-table:: r24e against r23e, whole sign-off runs
   :header-rows: 1

   * - figure
     - r23e
     - r24e
   * - setup, SS, func/mbist/capture
     - -8.4 ps, 8 endpoints
     - -7.4 ps, 3 endpoints (``tu_ar_ready`` to ``u_ar_ingress.free_one_q`` behind the ECO's hold buffer
       ``hold19263``, HB4xp67, 139 ps)
   * - output setup, SS
     - -35.5 ps, 30 endpoints
     - met
   * - hold, worst mode and corner
     - +3.5 ps (FF)
     - +3.5 ps (FF)
   * - routing markers / deck / GDS wires
     - 34,731 / V1.M2.EN.2 21,802 and others / 16 missing
     - 0 / pass / pass
   * - clock slew at TT; clk_fab port skew
     - 49.1 ps; 25.6 ps
     - 49.1 ps; 40.5 ps
   * - clk_fab skew, SS / FF (project's check)
     - 75.7 / 64.2 ps
     - 75.1 / 64.1 ps
   * - power, IR drop (estimates)
     - 63.2 mW, 1.79%
     - 63.2 mW, 1.79%; 2.99% VDD and 2.73% VSS at 1.25 times the stated load (derived)

Project checks on r24e's final database and netlist: SLVT 8.75%; floorplan and scan targets met (the floorplan
check now runs whatever the clock check gives); ``flow/check_clocks.tcl`` MISS (clk_fab 75.1 ps at SS, 64.1 ps at
FF, against 30 ps); scan shift 12 passed (chains 788 to 789); FOUR-STATE PASS; TAP MBIST PASS (9 of 9, BIST_BUSY
from cycle 52 to 2,627 after the START update); IR AT LOAD PASS.

The three setup misses are input-port paths (``tu_ar_ready``, 375 ps budget) that the ECO's first hold repair
lengthened with a hold buffer whose net it timed without wire. The flow's own constraints also read the port
budgets against the tree's mean arrival as that session computes it, which put this path 9 ps better in the ECO's
own report than in sign-off. A second ECO pass on r24e's routed database sees that buffer's wire: ``make signoff``
now runs two passes, the second as run Xf.

The second pass first ran with the useful skew rule of r24e: its sizing mended the input-port paths (-9.7 ps at
its first extraction) and stopped at -4.3 ps on the enables of ``u_aw_ingress.g_slot[7]``'s gate
(``aw_valid`` to the parts' ENA, gate setup time 50 ps), which the rule did not count as a capture of the gate, and
whose registers' hold from the input ports (16.3 ps) was under the rule's hold room. That pass was stopped before
routing. The rule now counts a gate's own enable, and needs one buffer's FF delay and 2 ps of hold room, with the
hold repair after it restoring the guard band; on r24e's database it then delayed five gates (51 parts) and the
enables met.

Second ECO pass r24f
--------------------

``make eco FLOW_VARIANT=r24f ECO_FROM=r24e FLOW_CORES=8`` in the same clone, fast-forwarded to eb1366f (the
useful skew rule above), then ``make signoff-run signoff-checks FLOW_VARIANT=r24f``, ``make views``, ``make
views-check`` and ``make views-top``. This is what ``make signoff`` now runs after the first pass; a clean
``make signoff`` of one commit with both passes has not been run (r24e's pass used the earlier skew rule).

The ECO's first extraction read -9.7 ps (the input-port paths behind r24e's hold buffer, now with its wire).
Round 1 sized 67 cells (54 Vt swaps) and read -4.3 ps (the enables of ``u_aw_ingress.g_slot[7]``); the useful
skew step delayed the gates of ``u_aw_ingress.g_slot[5]``, ``g_slot[6]``, ``g_slot[7]`` and ``u_walk.g_mt[3]``
(46 parts) and the next extraction read +6.9 ps; 4 + 42 hold buffers and 11 slew buffers followed. Routed along
r24e's guides with 0 markers (404 nets with new guides), the flow's final report read setup +6.5 ps and hold +1.7
ps: the drift from repair to routed result was 0.4 ps.

Whole sign-off run on r24f (``--record``, ``runs/signoff.csv``): SIGNOFF OPEN, 26 checks passed, the outline goal
the only open item (pending list). The block is not signed off, since only SIGNOFF PASS signs it off.

.. list-table:: r24f against r24e, whole sign-off runs
   :header-rows: 1

   * - figure
     - r24e
     - r24f
   * - setup, SS, func/mbist/capture (worst)
     - -7.4 ps, 3 endpoints
     - +6.5 ps (``u_walk.g_tracker[0].sid_r[8]`` to ``u_walk.g_mt[2].entry_r[22]``)
   * - output setup, SS
     - met
     - +37.4 ps
   * - hold, worst mode and corner
     - +3.5 ps (FF)
     - +1.7 ps (FF)
   * - routing / drc / lvs
     - pass
     - pass
   * - clock slew at TT; clk_fab port skew
     - 49.1 ps; 40.5 ps
     - 49.2 ps; 41.8 ps
   * - clk_fab spread, SS / FF (project's check)
     - 75.1 / 64.1 ps
     - 87.4 / 69.9 ps (75 gate parts delayed on purpose over both passes)
   * - power, IR drop (estimates)
     - 63.2 mW, 1.79%
     - 63.4 mW, 1.79%; 2.99% VDD and 2.73% VSS at 1.25 times the stated load (derived)
   * - cells placed, utilization
     - 58,891, 46.4%
     - 58,994, 46.5%

Project checks on r24f's final database and netlist: SLVT 8.84%; floorplan and scan targets met; clock check MISS
(clk_fab 87.4 ps at SS, 69.9 ps at FF against 30 ps; the useful skew widens the spread on purpose, and sign-off
times every path with the real arrivals); scan shift 12 passed; FOUR-STATE PASS (ready 247.7 ns after release);
TAP MBIST PASS (9 of 9); IR AT LOAD PASS. Views: the check ends with 4 misses on output arcs (19.69 ps at SS,
25.54 ps at FF), as on r22e and r23e; the top level routed 15 of 15 of the abstract's pins with 0 markers.

Three attempts on the project's 30 ps clk_fab target are recorded in runs/r23_closure.rst (split gates, gate
upsizing in the ECO, leaf balancing); the routed spread is 75 ps before the useful skew, so the target stays open.

Weaknesses found and still standing
-----------------------------------

* A script that a running flow reads must not be edited: r23f's ECO ended with ``invalid command name "'s"``
  after its last report, once ``flow/eco.tcl`` had been changed under it; its database had been written by then.
* The flow's port budgets are read against the tree's mean arrival as each session computes it, which put an
  input-port path 9 ps better in the ECO's report than in sign-off (r24e).
* The extraction inside the ECO session reads a routed database that the ECO changed; nets whose pins a buffer
  took over keep a wire to the old pin (STA-1651 warnings on the leaf nets of delayed gates), so their figure
  between rounds is approximate until routed.
* Mutants surviving in sign-off (26 of 30 and 19 of 20 caught, above the limits): ``u_mbist.busy`` release on
  ``!bist_grant`` (ssf_mbist.sv:106), ``cmd_state_d == C_BIST_DRAIN`` in ``hold_lookups`` (ssf_walk.sv:1083), the
  fill pick's ``first_one`` (ssf_walk.sv:124), a bank's ``idle`` (ssf_bank.sv:467) and ``core_idle`` without
  ``result_busy`` (ssf.sv:612). No better test was written for them in this record.

.. image:: r24f_routing.png
.. image:: r24f_clocks.png
.. image:: r24f_congestion.png
