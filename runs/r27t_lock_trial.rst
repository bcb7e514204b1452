====================================================
Configuration lock ECO: trials on r27g (r27t, r27v)
====================================================

The lock is not in the current design. The scripts, documents and design review rows (DR-33 to DR-37) that
this record cites are those of commit bb56e2d, where ``eco/lock/`` runs as it stands.

The configuration lock (``CTRL.LOCK``, release 1.3) is made as an ECO on the
final database of release 1.2's run r27g (``make lock-eco FLOW_VARIANT=r27t
LOCK_FROM=r27g FLOW_CORES=8``, ``eco/lock/eco.mk``). These trials ran in a
clone of the working tree with r27g's results of the release 1.2 run
hard-linked into its ``build/``. They fix the stage's script and give the
figures from which the ECO's ``[frozen]`` table is made. They are not the
release run.

The stage synthesizes the patched copy of the RTL with the frozen synthesis
script, compares the frozen and the patched synthesis endpoint by endpoint,
copies the changed cones into r27g's final database, stitches the new flop
into its chain, places the new cells with every start cell held, repairs the
patch's nets alone, routes and fills.

Patch
=====

On generic gate netlists of both syntheses (Yosys up to ABC), 13,697 frozen
and 13,700 patched endpoints were compared by the hash of their fan-in cone.
140 differ, exactly the lock's registers: the 80 region words' clock gate
enables, the 40 ``STRTAB_BASE`` bits, ``WALK_ATTR`` (7), ``ERR_INJECT`` (4,
data and enable), ``CTRL.EN``, read data bit 1, and the new ``ctrl_lock``
(data, enable and reset). Compared by structure after ABC instead, 6,475
endpoints differed, because ABC maps the whole flat design at once.

.. code-block:: text

   generic endpoints: 13697 frozen, 13700 patched, 140 changed, 0 removed
   mapped registers and gates with a changed input: 134, new: u_regfile.ctrl_lock$_SDFFE_PN0P_
   pins rewired: 133, gates added: 259, frozen gates reused: 97
   SSF LOCK: u_regfile.ctrl_lock$_SDFFE_PN0P_ stitched after u_regfile.ctrl_en$_SDFFE_PN0P_,
     before u_aw_ingress.ing_page\[37\]$_DFFE_PP_, clock net clknet_leaf_209_clk_fab_regs
   SSF LOCK: 158 gates removed that drove nothing

LOCK follows ``CTRL.EN`` on EN's clock leaf, and both links are in clk_fab,
so no lockup latch is needed (the stitching step checks it, DR-37). The scan
shift on r27t's final netlist passed through all 12 chains, 788 to 790 flops
long, 9,467 of 9,467 scan flops (``make scan-shift``).

Cells by kind (r27t against r27g, ``make lock-frozen-except``):

.. list-table::
   :header-rows: 1

   * - kind
     - cells
   * - patch cones, added
     - 259
   * - LOCK register, added (a new clock tree sink)
     - 1
   * - buffers of the patch's repair, added
     - 58
   * - hold cells and antenna diodes, added
     - 0 and 0
   * - dead gates of the old cones, removed (of them old hold cells)
     - 158 (0)
   * - start cells resized by the patch's repair, of them moved
     - 4, 1
   * - filler and decap cells added or removed, resized in place
     - 938, 202

.. image:: r27t_touched.png
   :alt: cells added (red) and removed (blue) by the lock ECO in r27t

The picture shows the area of r27t that the ECO touched (280.9 x 58.2 um,
the register file and the register port in the middle column): added cells
in red, removed cells in blue. The added cells sit in two clusters at the
centres of the address decode's loads, away from the removed ones, which
lay beside the register flops.

What the trials found
=====================

Each point below stopped a trial or made it miss, and the stage's script was
changed before the next one.

* Net and instance names with brackets are escaped in OpenDB
  (``strtab_base\[0\]``), and bus bits of ports are not; the plan now writes
  them as OpenDB keeps them.
* The sweep of dead gates read a net after destroying it and crashed (double
  free); it now tracks destroyed nets by their handle.
* Holding every start cell stopped buffering of a changed net with a held load
  (RSZ-3006); holding the untouched nets and the start cells with no pin on a
  changed net works. Pin swaps and buffer removal rewired held nets
  (ODB-0372) and are left out of the patch's setup repair.
* Routing. With every net's guides and the untouched nets' wires kept, the
  detailed router routed the whole block again (484,000 wire pieces in track
  assignment, 28 GB in its first iteration); with the guides taken off the
  nets that kept their wires, it read 917,103 markers at 30% of its first
  iteration. Both were stopped. The stage now removes every signal wire and
  routes the whole block again along the guides, the untouched nets along
  their own, as the flow's ECO passes do: 0 violations after the 6th
  iteration in r27t, 45 minutes on 8 threads, 0 antenna violations. Every net
  is therefore routed again (``nets_rerouted`` counts all of them); 802 nets
  had new guides.
* A register output that the patch reads was taken from the flop's own pin,
  where the frozen design reads it behind a buffer: ``u_regfile.select_q``'s
  QN went from 1.6 to 22.8 fF and the read data path from +123.1 to -33.1 ps
  in the first routed trial. The plan now takes a register's output past the
  flow's buffer where there is one.

Timing of r27t
==============

``make lock-timing`` (every endpoint, ``eco/lock/timing_compare.py``), r27g
against r27t, slack in ps:

.. code-block:: text

   mode     corner  setup before  setup after  hold before  hold after  endpoints before/after
   func     ss             2.10      -324.42        22.75       25.39  21300/21302
   func     ff           194.51       191.48         9.58        8.52  21300/21302
   mbist    ss             2.10      -324.42        22.75       25.39  22002/22004
   capture  ss             2.10      -324.42        22.75       25.39  21185/21188
   shift    ss          4057.33      4074.77        22.75       25.39  22094/22097
   shift    ff          4337.16      4352.86         9.58        8.52  22094/22097
   endpoints made worse or new under the guards (setup 25.0 ps, hold 10.0 ps): 573
   LOCK TIMING FAIL

115 endpoints miss setup at SS in func, mbist and capture: 64 region word
gate enables, 36 ``STRTAB_BASE`` bits, ``WALK_ATTR``, ``ERR_INJECT``,
``CTRL.EN``, ``ctrl_lock``, one read data bit, and ``u_aw_ingress.ready_q``
(-5.0 ps, +2.1 in r27g; the ECO's routing moved it, as DR-35 expects). The
worst path runs from ``u_reg_port.acc_addr[5]`` through nine patch gates to
``u_regfile.strtab_base[5]`` (-324.4 ps). The cause is the patch itself: its
gates come from a synthesis netlist that no placement repair has seen, x1
gates over the register file's spread, and the patch's repair at placement
parasitics, held to the patch's nets, resized 5 cells and left the rest
("Unable to repair all setup violations"). The repair has to work at the
parasitics extracted from the patch's wires. The flow's ECO pass
(``flow/eco.tcl``) does that for the routed flow and was tried on r27t as
r27u, but it can't serve the lock: its useful skew puts delay buffers into the
clock tree, which the ECO's frozen table keeps, and its setup rounds resize
start cells on any path under its 25 ps guard band. A repair held to the
patch's nets at extracted parasitics is the next step; it is not written.

The whole sign-off run on r27t (``signoff run signoff/ssf_lock.toml -D
variant=r27t -D start=r27g``) read: frozen 7 of 7 (159 placement changes and
1 clock tree change allowed), bench 17 of 17, coverage, crossings, LVS and the
macros passed; equivalence failed with 1,807 registers, electrical on 199
pins at SS, slack as above, and gate simulation of the final netlist in
``test=ecc``:

.. code-block:: text

   fail registers: 1807 of 9492 registers' next states differ from the synthesised netlist
   note: 3 registers of the synthesised netlist have no partner: _82035_, _82039_, _82040_
   fail final/test=ecc,seed=11: BENCH FAIL register 100 reads ff804000 after writes under the lock,
     expected 00000001

Two causes, both in the stage, both fixed:

* Numbered registers. Yosys numbers the ten registers that have no source
  name, and the patched synthesis numbered them ``_82035_`` to ``_82044_``
  where the frozen one, and so r27g, has ``_82920_`` to ``_82929_``. Without a
  partner their outputs are free, and every register that they feed differs.
  ``eco/lock/rename_unnamed.py`` now pairs them by the function of their data
  inputs (bit-parallel simulation on 512 random words per net, one to one)
  and gives the patched netlist the frozen numbers; the netlist as
  synthesized is kept as ``1_2_yosys_numbered.v``.
* Clock gate parts. The tree stage split each gate into parts of at most 16
  registers (``u_icg_part1`` and so on, ``flow/icg_split.tcl``), all on the
  gate's enable net. The plan names only the gate, so the parts kept the old,
  unlocked enable, and a locked write still reached the registers behind
  them. The stage now moves every part with its gate and fails if a part is
  not on its gate's enable net.

The ECO pass on r27t (r27u) was stopped after its repair had started, since
r27t is wrong in function and the pass does not keep the clock tree.

Second trial (r27v)
===================

r27v is the stage with both fixes, on r27g again (``make lock-eco
FLOW_VARIANT=r27v LOCK_FROM=r27g FLOW_CORES=8``, working tree at c969983). A
first start stopped at once, as it must: the parts of region 0's word 0 hang
on a buffer of the gate's enable (placement repair buffered some enables), so
the stage now follows a part's enable back through buffers to the gate's.

.. code-block:: text

   numbered registers: 10 frozen, 10 patched, 10 paired
   SSF LOCK: 133 pins moved onto the patch, and 205 clock gate parts with them
   SSF LOCK: 536 nets changed by the patch, 62143 start cells held
   [INFO RSZ-0038] Inserted 36 buffers in 18 nets.
   [INFO RSZ-0051] Resized 29 instances: 5 up, 0 up match, 0 down, 24 VT
   [WARNING RSZ-0062] Unable to repair all setup violations.

Cells by kind (r27v against r27g): 259 patch gates, the LOCK register and 36
repair buffers added; 317 gates removed, among them 61 buffers that fed the
parts' old enables (no old hold cells); 10 start cells resized and one of them
moved; 1,321 filler and decap cells added or removed and 288 resized. The
committed ``signoff/ssf_lock_frozen.toml`` is r27v's.

.. image:: r27v_touched.png
   :alt: cells added (red) and removed (blue) by the lock ECO in r27v

Timing of r27v against r27g (``eco/lock/timing_compare.py``):

.. code-block:: text

   mode     corner  setup before  setup after  hold before  hold after  endpoints before/after
   func     ss             2.10      -324.00        22.75       25.26  21300/21302
   func     ff           194.51       188.18         9.58        6.96  21300/21302
   mbist    ss             2.10      -324.00        22.75       25.26  22002/22004
   capture  ss             2.10      -324.00        22.75       25.26  21185/21188
   shift    ss          4057.33      4059.19        22.75       25.26  22094/22097
   shift    ff          4337.16      4334.75         9.58        6.96  22094/22097
   LOCK TIMING FAIL

Setup misses on 308 endpoints at SS in func, mbist and capture, now the
region words' gates and their parts as well (77 gates, 191 parts), the
``STRTAB_BASE`` bits and the other locked registers; the parts' enables, which
placement repair had buffered, now hang directly on the patch's enable nets
(worst slew 610 ps at a part's ENA, 211 pins over the 320 ps limit at SS).
The whole sign-off run on r27v (``signoff run signoff/ssf_lock.toml -D
variant=r27v -D start=r27g``, 28 minutes) ended SIGNOFF FAIL with 24 checks
passed. Passed: the bench (17 of 17), gate simulation of the synthesized and
the final netlist (24 of 24, every lock case of the bench on the ECO netlist),
``rtl`` (the ECO netlist against the patched RTL, 7 of 7; 190 of 29,714
compare points rest on random cycles), frozen (7 of 7), coverage, crossings,
clocks, constraints, exceptions, LVS, DRC, routing, power and IR drop.
Failed: slack and electrical as above; ``record``, since ``runs/signoff.csv``
has no row for ``ssf_lock`` yet; and ``equiv``:

.. code-block:: text

   ERROR equiv        5 of 6 items passed, 1707 s
     registers: 68 of 9492 registers' next states are undecided: g_bank[0].u_bank.res_data_uncorrectable,
     g_bank[0].u_bank.res_entry[10], ... and 63 more
     427 of 427 outputs, 9492 of 9492 clocks and resets, 811 of 811 macro inputs proved equal

No register differs now (1,807 in r27t). The 68 undecided ones are the banks'
result registers behind the ECC correction, which ABC mapped differently in
the patched synthesis; release 1.2's equivalence compared the layout with its
own synthesis. Whether a larger ``patience`` decides them was not tried. The
goals were open on the outline alone. The frozen figures of r27v are
cells_added 296, cells_removed 317, cells_resized 10, cells_moved 1 and
nets_rerouted 30,409.

Hold stays positive: +7.0 ps at FF in every mode (+9.6 in r27g). The worst
input path of r27g, ``aw_valid`` to ``u_aw_ingress.ready_q``, reads +5.2 ps
at SS in r27v (+2.1 in r27g, -5.0 in r27t): the routing of the whole block
along the old guides moves it by several ps either way, as DR-35 expects. The scan
shift on r27v's final netlist passed through all 12 chains (788 to 790 flops).

What was not run
================

The views, the views check, views-top and the footprint check, the mode check
and the drop at the stated load were not run on r27t or r27v. The ECO's goals
on the frozen figures are not yet fixed: they are to come from a trial of the
whole stage, with the patch's repair at extracted parasitics, on r27g.
