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
