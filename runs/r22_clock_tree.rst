Clock tree with split clock gates (r22)
=======================================

Tree experiments t22a to t22h (called r22a to r22h in earlier records) in ``runs.csv`` rebuild the clock tree on r20c's placed database (the ``3_place.odb`` of r21)
to find the cause of r21b's clock skew, and r22 takes the chosen tree to the GDS.

Cause
-----

In r21b the clk_fab registers were clocked from 296 to 528 ps at SS (placement parasitics, ``4_1_cts_tree.odb``;
292 to 533 ps from the routed SPEF). 6,770 of the 9,266 clk_fab register clock pins sit behind one of 162 clock gates,
each driving 20 to 177 registers. The tree builder gave every gate output a subtree of its own, two or three buffer
levels deep below an ICGx1, and built the tree above the gates without their insertion delay
(``-no_insertion_delay``), so the gated registers came 100 to 180 ps after the 2,496 ungated ones:

.. list-table:: arrival at the register clock pins of r21b, SS, routed
   :header-rows: 1

   * - group
     - registers
     - buffer levels below the gate
     - arrival (ps)
   * - ungated
     - 2,496
     - (7 from the pin)
     - 292 to 352
   * - ingress slots, AW and AR (16 gates)
     - 119 each
     - 3
     - 448 to 486
   * - walk cache rows in flight, ``g_mt`` (4 gates)
     - 89 each
     - 2 to 3
     - 460 to 533
   * - bank pipeline and read-modify-write (8 gates)
     - 85 and 162
     - 2 to 3
     - 425 to 503
   * - region registers (80 gates)
     - 20 or 21
     - 2
     - 388 to 437

Change
------

Before the tree (``flow/cts_pre.tcl``, ``flow/icg_split.tcl``) each gate's registers are cut in halves along the
longer side of their bounding box until each part has at most 20, and each part gets its own copy of the gate
(same clock, enable and test enable), placed at the part's centre: 163 gates became 395. Every gate is an
ICGx4 in LVT. The tree is then built on the three clock pins' nets only (``-clk_nets {clk_fab clk_cfg tck}``),
so each gate drives its registers directly and is a sink of the tree, balanced with its own delay. The tree
builder puts the gates on a tree of their own and joins it to the registers' tree at the root.

Trees compared, each built from the same placed database without timing repair, arrivals at the register clock
pins with placement parasitics and the clock wires on M5 (``4_1_cts_tree.odb`` of each variant):

.. list-table:: arrival at the clk_fab register clock pins, SS (ps)
   :header-rows: 1

   * - run
     - tree
     - all registers
     - ungated
   * - r21b
     - gate subtrees, no insertion delay
     - 296 to 528
     - 296 to 361
   * - t22a
     - split gates, insertion delay (tree builder's default)
     - 289 to 377
     - 321 to 376
   * - t22b
     - split gates, ``-no_insertion_delay``
     - 302 to 433
     - 302 to 357
   * - t22c
     - t22a with ``-balance_levels``
     - 289 to 377
     - 321 to 376
   * - t22d
     - t22a with register clusters of 12 within 30 um
     - 289 to 397
     - 330 to 397
   * - t22e
     - t22d with ``-balance_levels``
     - 289 to 397
     - 330 to 397
   * - t22f
     - t22a with gate clusters of 2 within 30 um
     - 319 to 454
     - 319 to 374
   * - t22g
     - t22a with gate clusters within 50 um
     - 289 to 377
     - 321 to 376
   * - t22h
     - t22a with gate clusters of 8 within 40 um
     - 318 to 417
     - 325 to 379

t22a's settings are kept. The spread falls from 232 ps to 88 ps at SS; at FF the same tree spreads 72 ps
(164 to 236 ps). clk_cfg spreads 30 ps and tck 5 ps.

tck and clk_cfg
---------------

tck's and clk_cfg's trees are small and clock their registers at about 120 and 190 ps, against clk_fab's
330 ps. In shift the tester drives one scan clock onto all three pins, so the TAP and register-port registers
would launch 150 to 200 ps before the clk_fab registers that capture from them, and the TAP outputs would switch
that much before the mean clock arrival that their output budget counts from (r21b's shift-mode misses: hold
-190.6 ps, output hold -145.7 ps). After the tree, ``flow/cts_post.tcl`` puts a chain of BUFx4 at each of the two
pins until its registers' mean arrival reaches clk_fab's: 8 buffers for tck (320.4 ps against 328.6 ps) and 6
for clk_cfg (334.8 ps).

The flow's constraints keep the hold checks on the four crossings (``constraints/ssf_exceptions.tcl``): in the
sign-off modes func, mbist and capture the clocks are unrelated and hold is cut, but in shift the same paths are
timed as one clock, and only the flow's repair can mend them.

Hold repair at the tree stage
-----------------------------

The first try of r22 met setup at the tree stage (+5.1 ps at SS, 680 endpoints from -356.1 ps, the worst on the
walk's ``g_mt`` gate enables, whose gates are now about 85 ps ahead of their registers) and then repaired hold
with 11,065 buffers up to the stock limit of 20% of the cells, where the stage stopped (RSZ-0060). Of the 2,723
hold misses at FF before repair (no margin): 1,021 scan inputs (``SI``), 664 scan enables (``SE``), 233 data
inputs and the rest on the macros' write data. A scan link with no skew at all has about 2 ps to spare at FF
against a margin of 15 ps, the uncertainty of 8 ps and the flop's 10 ps of hold time, so nearly every link
between registers of different gates takes a buffer.

Second try: ``scan_en`` and ``test_mode`` have no hold check in the flow's constraints (both are held by case
analysis in every sign-off mode and change only with the clocks stopped), the hold cells HB1xp67 to HB4xp67 are
free from the tree stage on (``FLOW_DONT_USE_BACK``), and the buffer limit is 40%.

The second try met setup (+4.0 ps at SS) and hold (+15.0 ps, 3,616 hold buffers). Its clock slew at TT (own
script on ``4_cts.odb`` with the TT views and placement parasitics) was over the 60 ps limit on 109 of 9,417
register clock pins, worst 146.7 ps: gate parts of up to 20 registers were spread over up to 165 um, since the
registers of a gate are not placed together (the bank's ``op_clk`` part spanned 142.5 by 21.9 um and reached
96.2 ps).

Third try, which r22 continues: parts are also cut until each spans at most 40 um (width plus height). 163 gates
became 478. At the tree stage setup is +2.0 ps at SS after repair (from -377.3 ps on the ``g_mt`` gate enables)
and hold +14.8 ps with 539 hold buffers. One register clock pin of 9,417 is over 60 ps at TT (69.0 ps at
``u_walk.wd_sid[5]``, on a leaf net of the tree builder's own with 9 registers across 107.6 um).

Routing and GDS (r22)
---------------------

r22 continues the third try's tree (flow commands as ``make cts route finish`` run them, started by hand from the
copied placement, since the constraints had changed since r20c's synthesis; logs in
``build/flow/logs/asap7/ssf/r22``).

Global route: no overflow on any layer, 18.1% of the routing resources used, 587,586 um of wire::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              758095        212155           27.99%             0 /  0 /  0
    M3             1006563        257332           25.57%             0 /  0 /  0
    M4              782123        133967           17.13%             0 /  0 /  0
    M5              828548         68940            8.32%             0 /  0 /  0
    M6              607017        154689           25.48%             0 /  0 /  0
    M7              610844          3153            0.52%             0 /  0 /  0

Repair at global-route parasitics took setup from -200.4 ps (894 endpoints, the ``g_mt`` entries and gate
enables) to -10.3 ps (12 endpoints, -20.3 ps in all), and hold to +15.0 ps with 94 hold buffers.

Detailed routing on 12 threads took 31 minutes and 25 GB: 20,783 markers after the first iteration, 0 after the
seventh. Fill, the final report and the GDS took 16 minutes. The flow's final report (extracted parasitics, each
corner its own SPEF) gives setup -67.9 ps at SS and hold +0.5 ps at FF with the flow's constraints.

Pictures from the finish stage (``make record-images FLOW_VARIANT=r22``): routing, clock nets and routing
congestion.

.. image:: r22_routing.png
.. image:: r22_clocks.png
.. image:: r22_congestion.png

Whole sign-off run
------------------

``signoff run signoff/ssf.toml --out build/signoff/full --record`` on r22: SIGNOFF FAIL, 25 checks passed; failed:
slack, clocks, electrical, record (the record only on its stale pending row; the run wrote ``runs/signoff.csv``).
Against r21b, structure, crossings, port skew, port buffers, output hold in shift and the mutants now pass.

.. list-table:: r22 against r21b, whole sign-off runs
   :header-rows: 1

   * - item
     - r21b
     - r22
   * - setup, SS, func/mbist/capture
     - -35.1 ps, 32 endpoints
     - -67.9 ps, 89 endpoints, -2.07 ns in all
   * - hold, func/mbist/capture
     - -62.3 ps (FF)
     - -3.8 ps (FF, ``ar_sid[11]`` into ``u_ar_ingress.ing_sid[11]``), 4 endpoints
   * - hold, shift
     - -190.6 ps
     - -28.6 ps (FF, ``u_reg_port.req_cfg`` into the request synchronizer), 17 endpoints
   * - output hold, shift
     - -145.7 ps
     - met
   * - clock slew at TT
     - 141.2 ps, 101 pins over 60 ps
     - 64.6 ps, 1 pin (``g_bank[0].u_bank.op_entry[63]``)
   * - clock port skew
     - 101.5 ps
     - met (figure 48.1 ps)
   * - electrical slew, SS
     - 55 pins over 320 ps
     - 11 pins, worst 427.9 ps at ``u_walk.g_mt[3].sid_r[18]`` D
   * - port buffers
     - 4 inputs without
     - met
   * - cells placed, cell area
     - 63,128
     - 56,555, 8,509.9 um2
   * - power, IR drop
     - 54.0 mW, 1.52%
     - 54.8 mW, 1.54%

The worst setup path (flow's report, SS) runs from ``u_walk.cmd_mt_req_q[1]`` through 21 cells to
``u_walk.g_mt[3].entry_r[5]``: its launch register is clocked at 350.7 ps on the registers' tree and its capture
register at 291.8 ps behind an ICG on the gates' tree, 59 ps of skew against it, and one buffer on a 24 fF net
takes 161.8 ps. The remaining shift hold misses are on the crossings (``req_cfg`` into ``u_req_sync``,
``field_wdata`` into ``acc_wdata``), which the flow's constraints timed with no common period between clk_fab and
clk_cfg (STA-1010), so repair never saw them; the flow's clk_cfg and tck periods are now 4,690 and 18,760 ps.

Scan shift and four-state check on r22's final netlist (``make scan-shift four-state
DFT_DB=build/flow/results/asap7/ssf/r22/6_final.odb``): 12 chains passed, 0 failed, lengths 781 to 782 (0.13%
apart), 9,377 of 9,377 scan flops on passing chains; FOUR-STATE PASS, the ready outputs rising 247.7 ns
(``ar_ready``, ``aw_ready``) and 246.7 ns (``cmd_ready``) after the start. The project's layout checks on the
final database (``make layout-checks FLOW_VARIANT=r22``): SLVT 7.78% of 56,499 cells (pass); floorplan and scan
targets met, utilization 45.5% against 53% (open, DR-9); clock check RESULT MISS on clk_fab skew (100.7 ps at SS,
73.7 ps at FF, against 30 ps; mean insertion 340.3 ps within 400 ps), clk_cfg (20.8 ps) and tck (4.6 ps) within
it.

ECO (r22e)
----------

``make eco FLOW_VARIANT=r22e ECO_FROM=r22`` (``flow/eco.tcl``): r22's routed database with its wires extracted
(OpenRCX, the platform's rules, each corner reading the same SPEF) read -67.9 ps of setup and -10.9 ps of hold
with the flow's constraints. The ECO sized up the six clock gates whose registers saw over 72 ps of clock slew at
SS (to ICGx5), repaired slew on 28 nets (26 buffers), hold on 73 endpoints (55 buffers) and setup (136 cells
resized, 6 cloned), leaving -4.4 ps at extracted parasitics, and legalized the 206 new or resized cells with the
others locked.

Its first try routed only the touched nets again in the same session: detailed routing ended its first iteration
with 2,124,318 markers and then crashed (``checkConnectivity break``). The ECO now removes every signal wire and
writes the repaired database as r22e's ``4_cts.odb``, from which the flow's own global route (no overflow; M2
28.2%), its repair at global-route parasitics (setup +5.2 ps, 103 hold buffers), detailed route (41 minutes on 8
threads, 0 markers) and the GDS follow.

``signoff run signoff/ssf.toml --out build/signoff/full --record`` on r22e: SIGNOFF FAIL, 25 checks passed; failed:
electrical (only its stale pending row: the slew misses are gone); open: slack and clocks.

.. list-table:: r22e against r22, whole sign-off runs
   :header-rows: 1

   * - item
     - r22
     - r22e
   * - setup, SS, func/mbist/capture
     - -67.9 ps, 89 endpoints
     - -28.6 ps, 23 endpoints, -0.17 ns in all (``u_regfile.read_addr_q[1]`` to ``u_regfile.acc_rdata[15]``)
   * - hold, func/mbist/capture
     - -3.8 ps (FF)
     - met (+4.0 ps at FF)
   * - hold, shift
     - -28.6 ps (FF), 17 endpoints
     - -28.5 ps (FF), 7 endpoints
   * - clock slew at TT
     - 64.6 ps, 1 pin
     - 63.2 ps, 6 pins
   * - electrical slew
     - 11 pins over
     - met
   * - clk_fab skew at SS / FF (``flow/check_clocks.tcl``)
     - 100.7 / 73.7 ps
     - 79.0 / 57.6 ps
   * - cells placed, cell area, utilization
     - 56,555, 8,509.9 um2, 45.5%
     - 57,041, 8,567.3 um2, 45.7%
   * - SLVT share
     - 7.78%
     - 7.96%
   * - power, IR drop
     - 54.8 mW, 1.54%
     - 54.8 mW, 1.54%

The shift-mode hold misses stayed because the stage SDCs of r22 and r22e still carried ``set_false_path -hold``
between the clocks: r22 started from r20c's placement, whose SDC came from the constraints of that time, and
sourcing the flow's SDC again after the tree replaces clocks and delays but keeps every exception already read.
``flow/flow_sdc.tcl`` now removes those cuts before it sources the flow's SDC (in ``flow/cts_post.tcl`` and
``flow/eco.tcl``); with them removed the flow's timer reads the same -28.5 ps on ``u_req_sync`` as sign-off. No
run has used it yet.

Scan shift and four-state check on r22e's final netlist: 12 passed, 0 failed; FOUR-STATE PASS. Floorplan and scan
targets met (``flow/check_floorplan.py``).

.. image:: r22e_routing.png
.. image:: r22e_clocks.png
.. image:: r22e_congestion.png

Second ECO (r22f)
-----------------

``make eco FLOW_VARIANT=r22f ECO_FROM=r22e FLOW_CORES=12``, the first run with ``flow/flow_sdc.tcl``: the ECO's
timer now saw the shift-mode crossings (-28.5 ps) and repaired them with 7 hold buffers, sized up one more clock
gate (81.4 ps of clock slew at SS) and left setup at +1.9 ps at extracted parasitics. Routed again (0 markers)
its flow report read setup -47.4 ps at SS (the ``g_mt[3]`` gate enables) and hold +2.0 ps.

``signoff run signoff/ssf.toml -D variant=r22f --out build/signoff/r22f`` (whole, not recorded): every hold item
passes, shift included, but setup is -47.4 ps at SS on 18 endpoints, 6 pins are over the 320 ps slew limit
(worst 358.6 ps), and clk_fab port skew fails (55.3 ps at SS against 46.9 ps, 30 of 2,864 port registers,
``u_aw_ingress.ing_page[15]``). Routing the whole block again moves paths by tens of picoseconds either way, so
r22e stays the reference run, its record in ``runs/signoff.csv``; r22f shows that the shift hold misses close
once the flow times them.
