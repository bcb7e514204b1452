Clock tree with split clock gates (r22)
=======================================

Runs r22a to r22h in ``runs.csv`` rebuild the clock tree on r20c's placed database (the ``3_place.odb`` of r21)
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
   * - r22a
     - split gates, insertion delay (tree builder's default)
     - 289 to 377
     - 321 to 376
   * - r22b
     - split gates, ``-no_insertion_delay``
     - 302 to 433
     - 302 to 357
   * - r22c
     - r22a with ``-balance_levels``
     - 289 to 377
     - 321 to 376
   * - r22d
     - r22a with register clusters of 12 within 30 um
     - 289 to 397
     - 330 to 397
   * - r22e
     - r22d with ``-balance_levels``
     - 289 to 397
     - 330 to 397
   * - r22f
     - r22a with gate clusters of 2 within 30 um
     - 319 to 454
     - 319 to 374
   * - r22g
     - r22a with gate clusters within 50 um
     - 289 to 377
     - 321 to 376
   * - r22h
     - r22a with gate clusters of 8 within 40 um
     - 318 to 417
     - 325 to 379

r22a's settings are kept. The spread falls from 232 ps to 88 ps at SS; at FF the same tree spreads 72 ps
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
