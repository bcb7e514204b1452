Closure: balanced clock leaves, two RTL paths, an ECO that holds (r23)
=====================================================================

r22e, the reference after the first full pass, signed off 25 checks and failed on slack and clocks: setup
-28.6 ps at SS, shift hold -28.5 ps at FF, clock slew 63.2 ps at TT on 6 pins, and the project's clk_fab skew
79.0 ps at SS against 30 ps. This record takes each class to its cause. Tree experiments t23a to t23c run on
r22's placed database (old RTL); r22i and r22j are ECOs of r22e's routed database; r23 is the clean
``make signoff`` run of the closure commit, and r23e its ECO stage.

Clock tree
----------

Cause. The tree builder balances each clock-gate part as one sink and counts the part's own delay to its
registers short. On r22's tree (placement parasitics, ``flow/tree_report.tcl``) the 747 leaf drivers (leaf
buffers, gate parts, macro buffers) had mean register arrivals from 302.8 to 371.1 ps at SS; the gated leaves
sat at the early end, and once routed the gap reached about 60 ps (r22e), which is also what the gate enables
lost.

Fix. After the tree, ``flow/clock_balance.tcl`` gives every leaf that is early against a target a BUFx2 in front
of its clock input, one round at a time (about 20 ps a buffer at SS), until its mean arrival is within half a
buffer of the target, a high percentile of the leaf means. Gate parts were also cut to 16 registers.

.. list-table:: tree stage, r22's placement, placement parasitics, before timing repair
   :header-rows: 1

   * - tree
     - clk_fab spread SS / TT (ps)
     - clock pins over 60 ps, SS / TT
     - worst gate enable, SS (ps)
     - delay buffers
   * - r22 (no balancing)
     - 70.0 / 60.0
     - 1,652 / 12
     - -377.3
     - 0
   * - t23a: 90th percentile
     - 35.0 / 35.7
     - 1,648 / 12
     - -380.6
     - 654
   * - t23b: 98th percentile
     - 30.7 / 29.2
     - 1,646 / 12
     - -387.0
     - 931
   * - t23c: 98th, parts of 16
     - 28.9 / 27.4
     - 187 / 30
     - -395.3
     - 1,201

t23c's settings are kept (``flow/config.mk``). The TT pins over 60 ps at the tree stage are the inputs of leaf
buffers and the clk_cfg root buffer (92.4 ps at ``clkbuf_0_clk_cfg/A``) under placement estimates; r22e's routed
layout had none of those over the limit, only six gate outputs. The gate-enable figure does not improve, since
delaying a leaf delays the enable's launching registers as well; the enables that missed are on paths that the
RTL changes below shorten or remove. On the closure RTL (r23) the same settings gave 1,021 leaves, 1,769 delay
buffers and a spread from 80.4 to 28.3 ps at SS.

RTL
---

Two reasoned changes under the RTL freeze, each read for hazards against the specification before the run, with
rows in the design review (DR-22, DR-23):

- The register file reads in three clk_fab stages (address, one-hot word select, data), so that the 810 ps read
  multiplexer of r22e's worst path is cut in two. The acknowledge comes one clk_fab cycle later and ``reg_ack`` of
  a performed access rises at the fifth clk_cfg edge (interface specification, register port). The bench's bound
  moved to the fifth edge: at the fourth, a one-stage acknowledge synchronizer survived as a mutant (25 of 30).
- The clock gates of the walk unit's hand-over registers ``g_mt[b]`` open whenever the register is empty (a flop)
  instead of on the load decision from the fill pick and the command compare, about 200 um away.

Bench after both: 12 runs pass, mutants 26 of 30 (control 19 of 20), lines 98.2%, branches 95.2% (97.9% and
95.0% before). The miss queues' StreamID path into the walk unit's compares (-14.6 ps in r22e) was left as it is:
registering ``wr_ready`` would change the miss handshake that the protocol models check.

ECO
---

Cause of the first try's 858,859 markers (r22e, then a crash in ``checkConnectivity``): the routed database keeps
every net's guides, and detailed_route routed every guided net again over its own wires. Three attempts:

1. Guides kept only on the touched nets, every other net's wires left (on r22e, with two nets unrouted as a
   probe): DRT-1231, a pin of an untouched net without an access point (``g_bank[2]`` ``op_tag[2]`` SE), 12
   minutes in. Abandoned.
2. Every signal wire removed; untouched nets keep their own guides, touched nets take new guides from incremental
   global routing, and the router follows the old routes (r22i, 34 minutes of detailed routing on 8 threads, 0
   markers). This is the ECO of ``flow/eco.tcl``.
3. In r22i the repair itself misled: nets that it adds or changes lose their extracted parasitics and are timed
   without wire (EST-0027). A new wire buffer, chosen as HB1xp67, drove a net of 31 fF: 0.59 ns of slew and
   -149.7 ps once routed (``u_walk.mt_valid_q[1]`` to ``u_walk.g_mt[2].entry_r[61]``), and 14 slew pins over
   320 ps. Estimating only the changed nets under the SPEF stops the repair (EST-0104, r22j's first start). The
   hold cells are now kept out of slew and setup repair.

.. list-table:: ECOs of r22e's routed database, setup at SS and hold at FF (ps)
   :header-rows: 1

   * - run
     - ECO's repair, extracted
     - ECO after routing, extracted
     - sign-off after (timing and clocks only)
   * - r22e (whole block routed again from new global routes)
     - -4.4 / +0.0
     - not measured
     - -28.6 / -28.5 (shift)
   * - r22i (old guides)
     - +10.1 / +10.0
     - -149.7 / +2.7
     - -149.7 (HB1xp67 wire buffer), 14 slew pins over 320 ps
   * - r22j (old guides, hold cells out of slew and setup repair)
     - +10.1 / +10.0
     - -6.9 / +3.4
     - -6.9 / every hold item met; clock slew 54.1 ps at TT, clk_fab port skew 38.5 ps; 22 pins at FF up to
       0.329 ns against 0.32

r22j's own figures after routing and the sign-off figures agree to 0.1 ps; the drift is between the repair and
the routed result (17 ps of setup, 6.6 ps of hold), since the nets that the repair adds are timed without wire.
The ECO's setup guard band is therefore 25 ps. The 22 slow pins at FF are loads of one BUFx24 net in bank 3
(``net8192``) whose driver the ECO left alone; its new route is longer than r22e's.

The ECO also passed its guard bands to repair_timing in seconds, where the command takes the library unit (ps),
so r22e's ECO repaired to zero margin (hold +0.048 ps). With ps, r22i's repair reached +10.1 ps setup and +10.0
ps hold at extracted parasitics.

Guard bands
-----------

From the drift between stages: setup +2.0 ps after the tree stage's repair against -67.9 ps routed (r22, mostly
the gated registers' drift, which the balancing removes), -4.4 ps after the ECO's repair against -28.6 ps after
routing the whole block again from new global routes (r22e); hold +14.8 ps at the tree stage against -3.8 ps
routed (r22); +10.1 and +10.0 ps after the ECO's repair against -6.9 and +3.4 ps routed (r22j). The tree stage
and global route now repair setup to 20 ps and hold to 15 ps, the ECO setup to 25 ps and hold to 10 ps.
At 30 ps the tree stage's repair ran 2,800 rounds stuck 9.9 ps short on the walk unit's StreamID compares (first
start of r23, stopped).

Clean run (r23, r23e)
---------------------

``make signoff FLOW_VARIANT=r23 FLOW_CORES=8`` from a fresh clone of commit 2c7722d, with ``build/`` a link to an
empty folder. Three later commits reached the clone by fast-forward while it ran, each before the stage it
touches, so every stage ran from committed files: 0d15e1e (``flow/eco.tcl``, before the ECO stage), ac5b000 and
0fd758d (global route), and 3ce35c1 (the ECO's setup guard band). The make process was started again after the
global route stopped; synthesis, placement and the tree were not rebuilt.

The first global route ended with an overflow of 4 on M6 (GRT-0116), in a column at x = 278 to 281 um over
bank 2's data macro. M6 is the only horizontal signal layer over the 84 um data macros, and 790 of that
macro's 1,121 free M6 tracks are already crossed by nets (``reports/m6_tracks.txt``); the closure RTL's 6,220
hold buffers and 1,769 leaf delay buffers added the rest. M6 now keeps a 15% reserve at global route
(``flow/fastroute.tcl``, the stage's PRE hook, since the platform's FASTROUTE_TCL is read only at the
floorplan, which the second try found): M6 capacity 607,017 to 690,350, overflow 0.

Tree stage (placement parasitics): 163 gates split to 753 parts of at most 16 registers; 1,021 leaves, 1,769
delay buffers, clk_fab spread at SS 80.4 to 28.3 ps; setup after repair -8.5 ps (the repair stopped 28.5 ps
short of its 20 ps guard band on an ingress slot gate enable), hold +13.2 ps with 6,220 hold buffers.

Base route and ECO (flow's own figures at extracted parasitics): r23 read setup -25.3 ps and hold -12.1 ps; the
ECO sized up 2 clock gates, resized 1,070 cells and added hold and slew buffers, and its repair reached +7.4 ps
setup (short of its 25 ps band) and +10.1 ps hold; routed along r23's guides with 0 router markers, it read
-44.8 ps and +3.5 ps.

Whole sign-off run on r23e (``signoff run signoff/ssf.toml -D variant=r23e --record``): SIGNOFF FAIL, 22 checks
passed; routing, drc, lvs and slack failed; goals open (the outline).

.. list-table:: r23e against r22e, whole sign-off runs
   :header-rows: 1

   * - figure
     - r22e
     - r23e
   * - setup, SS, func/mbist/capture
     - -28.6 ps, 23 endpoints
     - -8.4 ps, 8 endpoints (``u_walk.g_tracker[0].sid_r[0]`` to ``u_walk.g_mt[3].entry_r[31]``)
   * - output setup, SS
     - met
     - -35.5 ps, 30 endpoints (``tu_aw_ctx[1]``, behind the ECO's clone19387)
   * - hold, worst mode and corner
     - -28.5 ps (shift, FF)
     - +3.5 ps (FF), every item met
   * - clock slew at TT
     - 63.2 ps, 6 pins over 60
     - 49.1 ps
   * - clk_fab port skew, SS
     - met (46.9 ps limit)
     - 25.6 ps
   * - clk_fab skew, SS (project's check)
     - 79.0 ps
     - 75.7 ps
   * - routing markers / deck
     - 0 / 0
     - 34,731 / V1.M2.EN.2 21,802, M3.S.6 2,311 and others; 16 wires missing from the GDS
   * - power, IR drop (estimates)
     - 54.8 mW, 1.54% (whole run)
     - 63.2 mW, 1.79% (workload window only, heavier workload)
   * - drop at 1.25 times the stated load (``flow/ir_at_load.py``)
     - not derived
     - 2.99% VDD, 2.73% VSS against 3%

Project checks on r23e's final netlist: scan shift 12 passed; FOUR-STATE PASS; TAP MBIST PASS (9 of 9); SLVT
8.70%; IR at load pass; ``flow/check_clocks.tcl`` MISS (clk_fab 75.7 ps at SS, 64.2 ps at FF), so the floorplan
check of ``layout-checks`` did not run on the final database (it passed on the placed database in CI).

The routing markers. The base route r23 passed the deck (``signoff run --only drc`` on its own GDS), and r22j,
an ECO of r22e by the same script, read thousands of markers in the routing check as well, while the router had
left none in both sessions. The ECO wrote its database after ``extract_parasitics``, unlike every other stage.
Probe r23y: r23's clean routed database, read, extracted and written again, went from 6 of 6 routing items
passed to 5 of 20 (corner spacing on M2 816 and on M3 5,109, the same classes and counts as r23e's 771 and
5,193). Writing a routed database after the extraction alters its wires, so ``flow/eco.tcl`` now writes its
database first. The ECO has not been run again with the change in this record.

Still missing from closure: setup on paths through nets that the ECO adds (it times them without wire; drift
from the repair to the routed result 52 ps here, 17 ps in r22j), the clk_fab skew once routed, the ECO's routing
markers, and the outline goal.

.. image:: r23e_routing.png
.. image:: r23e_clocks.png
.. image:: r23e_congestion.png
