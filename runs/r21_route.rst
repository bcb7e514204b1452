Run r21: clock tree and global route, detailed route started
============================================================

Run r21 (``FLOW_VARIANT=r21``, REGIONS 20) is the placement of r20c taken on
through the clock tree and global routing with the settings now in
``flow/config.mk``: an LVT tree of BUFx4, BUFx8 and BUFx12, no insertion
delay added for the clock gates, SKIP_CTS_REPAIR_TIMING with the flow SDC
sourced again after the tree (``flow/cts_post.tcl``), and repair at SS and
FF with 5 ps of setup and 15 ps of hold margin. The figures below are the
flow's own, from its SDC with propagated clocks and global-route parasitics;
no sign-off timing has been run on this database.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - cells
   * - clock tree
     - -25.7
     - 
     - -186.7 before repair
     - 6,880 hold buffers added
   * - global route, before hold repair
     - -31.8
     - -622.6 (53 endpoints)
     -
     -
   * - global route, after repair
     -
     -
     - -79.8 (TNS -1.9 ns)
     - 63,128

Global routing ended with no overflow on any layer::

    Layer   Resource   Demand   Usage (%)   Overflow
    M2        758561   213561     28.15%    0 / 0 / 0
    M3       1006563   259961     25.83%    0 / 0 / 0
    M4        782123   138713     17.74%    0 / 0 / 0
    Total    4593656   835469     18.19%    0 / 0 / 0
    Total wirelength: 588240 um

The clock skew is the weak point: about 283 ps on clk_fab, because the
branches behind the 147 clock gates arrive late, 143 ps on clk_cfg and 38 ps
on tck. That skew is what costs the 8,500 hold buffers, and it must come down
before the tree is accepted (a tree that balances the gated branches, or
clock gates placed with their registers).

Detailed routing started at 21:32 with 8 threads. Its first iteration ended
with 22,948 markers and the optimization iterations were still running when
this record was written, so this run has no routed database, DRC count or GDS
yet. Nothing of the whole sign-off run has been made on it.
