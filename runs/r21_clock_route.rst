Clock trees and routing (r21)
=============================

Runs r21a and r21b in ``runs.csv`` take r20c's placed database (``base`` folder, copied to the ``r21`` variant
folder) through the clock tree and routing. The tree is built with clock wires estimated on M5
(``set_wire_rc -clock -layer M5``) from LVT buffers (BUFx4, BUFx8 and BUFx12; the tree builder took BUFx12 for
the trunks and BUFx8 at the leaves). The nine macros are taken off clk_fab before the tree is built. After it,
each macro gets its own BUFx8 beside its clock pin, driven from the net above the leaf buffer of the nearest
ungated register, so it is clocked at the registers' level. The SDC is then read again with the tree built, and
setup and hold are repaired at SS and FF with margins of 5 ps and 15 ps (``flow/cts_post.tcl``).

Flow constraints after the tree
-------------------------------

The first repair after the tree spent its effort on ``cmd_sync_valid`` at -185 ps and did not move. That path
starts at ``test_mode``, which the flow SDC leaves free and counts from clk_cfg. With the tree built,
``at_mean_arrival`` gives the input delay a reference pin, so the path carried clk_cfg's 259 ps of tree latency
into a crossing bound that ignores clock latency::

      0.00  258.78 ^ input external delay
      3.53  262.31 ^ test_mode (in)
    ...
    -470.00  468.00   output external delay
            -228.82   slack (VIOLATED)

In the flow SDC alone, ``test_mode`` and ``scan_en`` now count from the ideal clock edge. The sign-off modes
hold both by case analysis, so they are not affected.

Gated branches
--------------

The design has 162 clock gates on clk_fab. The tree builder's default balances them as sinks with the insertion
delay of their own subtrees, so it put them on a tree of their own clocked about 200 ps ahead of the registers.
Their enable paths then lost that time (r21a)::

    u_walk.g_mt[2].u_mt_gate.u_icg/ENA     -328.5 ps   launch 450.7 ps (gated register), gate clock 196 ps
    u_ar_ingress.g_slot[7].u_gate.u_icg/ENA -229.6 ps  input counted from the mean arrival (427 ps), gate at 216 ps

Repair took the worst slack to -63 ps in 1,000 passes and then stopped improving on ``ar_valid`` into the slot
gates, whose logic is five gates long and cannot give back 200 ps. r21a was stopped there.

r21b builds the tree with ``-no_insertion_delay`` (``CTS_ARGS``), so the gates sit at the registers' level and
the gated registers come later by the gate and its subtree instead. Before repair this gave 217 failing setup
endpoints against 496, and 5,057 hold misses, mostly scan-in pins of gated registers whose chain neighbour is
ungated.

.. list-table::
   :header-rows: 1

   * - tree
     - setup WNS before repair (ps)
     - setup TNS before repair (ps)
     - failing setup endpoints
     - clk_fab latency spread, SS (ps)
   * - r21a, gates with insertion delay
     - -328.5
     - -17,670
     - 496 (23 gate enables)
     - 224 (315 to 540)
   * - r21b, no insertion delay
     - -218.2
     - -15,260
     - 217 (18 gate enables)
     - 289 (273 to 562)

r21b after repair at the tree stage: setup -25.7 ps, hold -186.7 ps with 6,880 hold buffers inserted (area
+3.2%). Setup skew as the tool reports it is 283 ps on clk_fab, 143 ps on clk_cfg and 38 ps on tck.

Global route
------------

Global route (30 congestion iterations) ended with no overflow on any layer, then repaired at its own
parasitics (``5_1_grt.log``)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              758561        213561           28.15%             0 /  0 /  0
    M3             1006563        259961           25.83%             0 /  0 /  0
    M4              782123        138713           17.74%             0 /  0 /  0
    M5              828548         66523            8.03%             0 /  0 /  0
    M6              607017        153794           25.34%             0 /  0 /  0
    M7              610844          2917            0.48%             0 /  0 /  0
    Total          4593656        835469           18.19%             0 /  0 /  0
    Total wirelength: 588240 um

Setup repair at global route ended at -31.8 ps and -622.6 ps TNS on 53 endpoints, the worst in the AW and AR
ingress page registers. Hold repair ran for 30 minutes, added about 1,600 buffers and stopped at -79.8 ps with
-1.9 ns of TNS (RSZ-0064), the worst on ``u_walk.g_mt[3].owner_r[2]`` SI. The database then held 63,128 cells.
Antenna repair found nothing, since the ASAP7 technology LEF has no antenna rules.

Detailed route and GDS
----------------------

Detailed routing on M2 to M7 took 98 minutes on 8 threads and 28 GB. The first two iterations were the slow
ones (22 and 26 minutes) and the markers then fell quickly::

    iteration      0       1      2     3    4    5    last
    markers    22,948   3,336  2,809   70    8    8    0

Most of iteration 0's markers were M2 end-of-line keep-outs (6,969) and M2 shorts (2,210) in the middle
column. Fill, the final report and the GDS took another 13 minutes. The final report reads the extracted SPEF
for each corner (``flow/final_post.tcl``, ``6_corner_slack.rpt``) and gives setup -35.1 ps at SS and hold
-62.3 ps at FF with the flow's SDC, which sign-off repeated to the picosecond in func mode.

.. image:: r21b_routed.png

The clock nets of the routed layout (the gated branches of the walk unit and the middle column are the dense
parts):

.. image:: r21b_clocks.png

Sign-off
--------

``signoff run signoff/ssf.toml --out build/signoff/full`` on r21b ended with SIGNOFF FAIL. Passed: lock,
placement, size, grid, design, equiv, bench, macros, coverage, lvs, parasitics, corners, power, gatesim, drc
(0 markers beyond the stock rules), ir, routing (0 router markers), rtl, constrained, exceptions, sdc and goals.
Power is 54.0 mW on the workload, and the static drop is 1.52% (10.7 mV) against 2.4% with the bumps fed as in
``signoff/ssf.toml``. The flow's own drop analysis, fed over every M9 strap end and without the workload's
activity, had read 4.14% on VDD and 3.55% on VSS.

.. list-table::
   :header-rows: 1

   * - check
     - worst figure
     - cause
   * - slack, setup at SS (func, mbist, capture)
     - -35.1 ps, 32 endpoints, TNS -0.24 ns
     - gated registers in ``u_walk`` clocked up to 290 ps after ungated ones
   * - slack, hold (func, mbist, capture)
     - -62.3 ps at FF, 143 endpoints
     - ``reg_wdata`` into ``u_reg_port.field_wdata``, SI pins in ``u_walk.g_mt``
   * - slack, hold in shift
     - -190.6 ps at SS, 53 endpoints; ``tdo_en`` output hold -145.7 ps
     - clk_cfg to clk_fab registers on one scan clock; the flow's SDC cuts hold there and never sees shift
   * - clocks, port skew
     - 101.5 ps from the mean at SS against 46.9 ps, 1,973 of 2,864 port registers
     - the same gated branches
   * - clocks, slew at TT
     - 141.2 ps against 60 ps, 101 of 9,408 clock pins
     - clock-gate outputs with too little buffering below them
   * - electrical, slew
     - 382.6 ps against 320 ps, 55 pins at SS
     - nets lengthened by detailed routing, with no repair after it
   * - electrical, port buffers
     - 4 ports
     - ``buffer_ports`` skips the resets held by case analysis; ``scan_in[3]`` not yet traced
   * - structure, crossings
     - 17 constant outputs, 116 unread inputs, 116 crossings unlisted
     - the configuration lists none of them yet
   * - record
     - no row in ``runs/signoff.csv``
     - no run with ``--record`` yet

The project's own layout checks on the final database: the SLVT share is 6.86% (``flow/check_slvt.py``), the
floorplan and scan check passes with twelve chains of 781 or 782 flops traced through the hold buffers, and the
clock check misses its targets (skew 241.2 ps on clk_fab at SS, mean insertion 402.0 ps). Each check was seen
to fail on a bad input (``make layout-check-tests``).

Next
----

The tree is the common cause of the setup, port-skew and most hold misses. The clock gates should drive small
groups of registers through one buffer level, so that the builder can keep insertion delay for the gates
without taking 200 ps from their enables. Hold must also be repaired with the shift SDC loaded, the reset and
scan ports need input buffers placed by ``insert_buffer``, and slew needs a repair round after detailed
routing.

Scan shift and four-state check on the final netlist
----------------------------------------------------

Both project scripts were run on r21b's ``6_final.odb`` (``make scan-shift four-state
DFT_DB=build/flow/results/asap7/ssf/r21/6_final.odb``):

- shift through the twelve chains: 12 passed, 0 failed; lengths 781 to 782 (0.13% apart), 9,377 of 9,377 scan
  flops on passing chains; chains whose length is even come out true at ``scan_out``, the others inverted.
- four-state reset check (Icarus, every input known, tck held at 0): FOUR-STATE PASS; 1,043 samples of 11
  outputs from 20 ns in reset to 1,000 cycles after release; ``ar_ready`` and ``aw_ready`` rise 247.7 ns and
  ``cmd_ready`` 246.7 ns after the start, at the end of the first sweep.

MBIST on the final netlist is run by the sign-off command's gatesim check, which runs every bench run, ``bist``
(March C- on all nine macros) and ``bist_fault`` (a planted fault in each macro in turn, each run expected to fail
that macro alone) among them, on the synthesized and the final netlists; it passed in the whole run above.
