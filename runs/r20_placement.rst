Placement at REGIONS 20: setup met in every mode
=================================================

Runs r20a to r20c in ``runs.csv`` placed the design at its chosen size of 20 regions with the floorplan of
r16c (middle at 50% cell density) and read it as r16c was read: each mode's sign-off SDC, slow corner for setup,
ideal clocks, 5% OCV, placement parasitics (``make timing``).

Two things changed from r16c besides the size. First, the flow's own SDC holds the three resets inactive, as
capture does, and counts ``test_mode`` from clk_cfg. Before that, the flow's repair reported its worst endpoint
at ``reg_ack`` at about -1,715 ps in every run: ``test_mode`` is free there and reaches ``reg_ack`` through the
cfg reset bypass, and as a clk_fab input that path was a crossing bounded to 938 ps against the output's own
2,500 ps budget. Repair could not fix it and spent its effort there. Second, ``make synth`` now refreshes the flow
SDC whenever a file under ``constraints/`` changes, since ORFS tracks only the top SDC file and kept a stale copy
in r16c.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - func, mbist, capture WNS (ps)
     - TNS (ps)
     - shift WNS (ps)
     - hold, FF, ideal clocks (ps)
   * - r16c
     - before the walk changes, REGIONS 16
     - -62.1
     - -287
     - +4,409
     - -10.7
   * - r20a
     - shorter level-1 address path in the walk unit
     - -2.4
     - -18
     - +4,455
     - -10.2
   * - r20b
     - 97815ad
     - +0.4
     - 0
     - +4,446
     - -9.9
   * - r20c
     - 2f799a5, one bus register in each collar
     - -2.3
     - -7
     - +4,450
     - -11.5

r20c is the current database. Its eight failing endpoints are all within 2.3 ps::

    u_regfile   1 endpoints, worst -2.3 ps from u_regfile.read_addr_q[1] to u_regfile.acc_rdata[22]
    u_walk      6 endpoints, worst -1.6 ps from u_walk.mt_valid_q[2] to u_walk.g_mt[3].sid_r[15]
    u_aw_missq  1 endpoints, worst -0.8 ps from u_walk.wd_sid[12] to u_aw_missq.wr_sid[11]

The worst crossing, the fab reset status into the register port's synchronizer, arrives at 660 ps against its
bound of 894 ps after uncertainty and setup. Hold is not repaired before the clock tree, so the hold figures
only show that nothing is far out. In mbist mode the case analysis holds the QN of nine ``*_collar.bist_en``
flops; in r16 and r20a synthesis had merged them into one.

The design has 49,199 cells (48,949 at r20a), 7,621 um2 of cells and 43.1% utilization against the 53% target,
which stays open for the reason in design review DR-9. SLVT is 7.0% of the cells. The twelve chains hold 781 or
782 scan flops each (0.13% apart). Chain 10 visits clk_cfg and chain 11 clk_cfg and tck, with six DLLx1 lockup
latches in all, and every chain starts and ends on clk_fab. The 25 flops with an asynchronous clear stay off
the chains (``scan_excluded.txt``). ``make check-floorplan`` passes on r20c, and its negative test fails the
check as it should with ``MAX_ROUTING_LAYER=M8``.

M6 over the data macros after the supply straps (``m6_tracks.txt``)::

    macro             M6 tracks  supply  free  crossing  left
    g_bank[0] data         1313     192  1121       473   648
    g_bank[1] data         1313     192  1121       499   622
    g_bank[2] data         1313     192  1121       671   450
    g_bank[3] data         1313     192  1121       286   835

``signoff run signoff/ssf.toml --early`` on r20c gave SIGNOFF PARTIAL with lock, placement (taps), constrained,
exceptions and sdc passed (80,700 timed endpoints, 22 exceptions, longest set_max_delay 0.938 ns). It notes
that the three reset pins are timed by set_max_delay alone.

The middle column holds most of the logic at about 50% density while the two ends are nearly empty (picture
below). To see whether the middle can be routed, r20c's placed database was routed globally once, outside the
flow and without a clock tree (``global_route -allow_congestion``, the platform's layer adjustments). It ended
with no overflow after 11 extra iterations, 545,486 um of wire and at most 26.5% use of any layer::

    M2   26.52%   M3   24.44%   M4   15.29%   M5   6.98%   M6   24.18%   M7   0.30%   overflow 0

Not done yet: clock tree, hold repair, detailed routing, and the macros' clock pins detached before the tree.

.. image:: r20c_placed.png
