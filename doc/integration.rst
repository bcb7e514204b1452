==================================================
Stream security filter: integration notes
==================================================

``ssf`` is one flat hard block, 432.00 x 86.40 um, that sits between an I/O
cluster's bridge on its north edge and the SMMU translation unit (TU) on its
south edge. The chip carries four of them, one per I/O cluster. Requests
enter on the north edge, leave on the south edge, walk reads and commands use
the west edge toward the NoC router, and the register port, the TAP and the
test control pins are on the east edge. These notes give what the chip level
must provide at the block's pins. Every figure comes from run r27g, the
layout of release 1.2, unless another run is named. Release 1.2.1's layout
r28g has its own figures in the release note, and its sign-off run also ends
SIGNOFF OPEN on the outline goal alone, so the block is not signed off (see
the last section). Its north and south pins lie 0.96 to 1.25 um west of the
places in the pin table below, which is r27g's, so a chip that places release
1.2.1 must take the pins from its LEF.

Clocks
======

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - period
     - drives
   * - clk_fab
     - ``clk_fab`` (north, middle)
     - 0.938 ns (1.066 GHz)
     - everything but the two below
   * - clk_cfg
     - ``clk_cfg`` (east)
     - 5 ns (200 MHz)
     - register port front end
   * - tck
     - ``tck`` (east)
     - 20 ns (50 MHz) at most
     - TAP
   * - scan_clk
     - all three pins
     - 10 ns (100 MHz)
     - every flop, in scan shift only

The three functional clocks are asynchronous to each other, and the block
needs no phase relation between them. Every crossing goes through a two-flop
synchronizer and is bounded inside the block to one clk_fab period. The
block has no clock multiplexer, so in scan shift the chip's clock controller
must drive one 100 MHz test clock onto all three clock pins. Shift timing
treats the three pins as one clock that arrives at the same time, so skew
between the pins at the chip comes off the shift hold margin. The lockup
latches where a chain changes domain give half a test clock period for it,
but the plain crossing paths timed in shift have no such margin.

The clock trees are built inside the block. In r27g the mean insertion delay
of clk_fab is 355.3 ps at SS (208.3 ps at FF), and the spread over its
registers is 69.0 ps at SS and 53.9 ps at FF (the clock check of the layout,
against the project's 30 ps target, open; part of it is skew that the two ECO
passes add on purpose ahead of clock gates, see the run records). The skew of
clk_cfg is 28.4 ps and that of tck 4.4 ps at SS. The port budgets below are
counted from the clock arrival at the block's registers, so the chip's clock
tree must deliver the ``clk_fab`` pin about 355 ps ahead of the clock of the
I/O bridge and TU registers that it talks to. The port registers of clk_fab
are clocked 332.3 ps after the pin on average at SS (195.3 ps at FF); the
release note gives these figures beside release 1.0's. The skew of the port
registers themselves is held within 46.9 ps (5% of the period), which r27g
meets with 38.4 ps.

Constraints are given for setup uncertainty of 28 ps and hold uncertainty of
8 ps on every clock, 5% on-chip variation on cells and wires, and 10% on the
fakeram macros, which have a typical view only.

Resets
======

Each domain has its own active-low reset. ``rst_fab_n`` and ``rst_cfg_n``
assert asynchronously and are released through a two-flop synchronizer in
their own clock. ``trst_n`` clears the TAP controller, its instruction
register and MBIST_CTRL directly, without a clock. No port completes a
handshake while the logic behind it is in reset, even when the reset falls
between clock edges.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - rule at the chip
   * - ``rst_fab_n``
     - 20 ns, with clk_fab and clk_cfg running
     - may assert alone only after the I/O bridge has stopped issuing, the TU
       has taken every accepted request and no walk read is outstanding, and
       otherwise asserts together with the resets of the bridge, the TU and
       the NoC port
   * - ``rst_cfg_n``
     - 20 ns, with clk_cfg and clk_fab running
     - may assert alone at any time, and a register access in progress is
       then abandoned (a write may or may not have been applied)
   * - ``trst_n``
     - 20 ns, no clock needed
     - TMS must be held at 1 while ``trst_n`` rises

The rule for ``rst_fab_n`` exists because a request that was accepted and not
yet delivered is lost. On AW that would pair every later write's data with the
wrong address in the TU, and a walk read still outstanding would answer a new
walk with the same ID. After ``rst_fab_n`` rises the block sweeps its tag and
walk cache macros, and ``ar_ready``, ``aw_ready`` and ``cmd_ready`` rise after
the number of clk_fab edges that the specification gives (Resets). The bridge
must not expect ready sooner. The four-state reset check on r22's final
netlist saw the readies rise at the same edges.

``rst_fab_n`` must be held for its full 20 ns even when it asserts alone. A
shorter pulse can end while the register front end's request is still high,
and the refuse path then reloads the held read word while clk_cfg may be
taking it, so ``reg_rdata`` can be torn.

Software that waits for a sync must allow for the specification's sync bound
(Commands, invalidation and sync), which depends on whether a request parked
with a fault code holds the sync, and holds only under the conditions given
there.

In both scan modes ``test_mode`` takes each reset pin around its
synchronizer, and the tester holds all three resets inactive. The test
procedures give the pin settings of every test mode.

After a test mode
=================

The chip must assert ``rst_fab_n`` and ``rst_cfg_n`` after every test-mode
session, and after any time ``scan_en`` was 1, before functional use. Scan
shift and capture load every flop, and ``scan_en`` alone opens every clock
gate, so the registers hold whatever was shifted or presented. The block does
not enforce this rule. A shift also loads the register port's front end,
which may answer with ``reg_ack`` and ``reg_err`` once the fab reset is seen
although no access was made, so the chip's register master must ignore the
port until both resets have been released.

Ports and budgets
=================

Each budget is the share of the clock period that the far end and the wire to
it take, as an input or output delay against the clock named, with a minimum
of 0. For example, a north input arrives up to 420 ps after clk_fab's edge, so
the block has 938 - 420 - 28 = 490 ps, less its register's setup, to capture
it. A north output must be valid 420 ps before the next edge, so the block
has the same 490 ps from its own edge to deliver it.

.. list-table::
   :header-rows: 1

   * - interface
     - pins
     - edge
     - clock
     - budget, in and out
     - far end
   * - AR and AW ingress
     - ``ar_*``, ``aw_*``
     - north
     - clk_fab
     - 420 ps
     - I/O bridge, adjacent
   * - AR and AW results
     - ``tu_ar_*``, ``tu_aw_*``
     - south
     - clk_fab
     - 375 ps
     - TU, adjacent
   * - walk read manager (AXI4, 128-bit data, 3-bit ID)
     - ``wlk_*``
     - west
     - clk_fab
     - 470 ps
     - NoC router, farther away
   * - command input and sync completion
     - ``cmd_*``
     - west
     - clk_fab
     - 470 ps
     - NoC router, farther away
   * - register port
     - ``reg_*``
     - east
     - clk_cfg
     - 2.5 ns
     - chip's register network (placement not given)
   * - TAP
     - ``tms``, ``tdi``, ``tdo``, ``tdo_en``
     - east
     - tck
     - 10 ns
     - chip's TAP multiplexer
   * - scan chains
     - ``scan_in[11:0]``, ``scan_out[11:0]``
     - south
     - clk_fab (scan_clk in shift)
     - 469 ps (5 ns in shift)
     - chip's scan routing
   * - test control
     - ``scan_en``, ``test_mode``
     - east
     - none
     - static in each mode
     - chip's test controller
   * - resets
     - ``rst_fab_n`` (north), ``rst_cfg_n``, ``trst_n`` (east)
     - north, east
     - none
     - bounded to 0.938 ns inside the block
     - chip's reset controller

Inputs are taken as driven by ``BUFx2_ASAP7_75t_R`` and clock pins by
``BUFx4_ASAP7_75t_R``. Outputs are loaded with 4 fF on the north and south
edges and 10 fF on the west and east edges and on the scan outputs. In shift
mode every port has half the test clock period, 5 ns, in and out.

``tdo`` is launched on the rising edge of ``tck``. The chip's TAP multiplexer
must retime it on the falling edge, as IEEE 1149.1 requires at the device pin,
and use ``tdo_en`` (high in Shift-IR and Shift-DR) as its enable. The AW
results leave in acceptance order and AR results in order per AXI ID, and a
hit takes at most 8 cycles port to port. The interface specification gives
the full protocol of every port.

Pin order
=========

Pins are placed by ``flow/pin_order.cfg``. North and south pins sit above and
below the middle column, between the data macros of banks 1 and 2, on M5.
West and east pins run along the whole core height on M4. Each pattern takes
the ports that it matches and that no earlier pattern took, in bus order, west
to east on the north and south edges and south to north on the west and east
edges. The table below is generated by ``doc/pin_table.py`` from the pin order
file and run r27g's final DEF, which it also checks against each other.

.. include:: pin_table.rst

Layers and blockages
====================

Signals use M1 to M7 inside the block, and M8 and M9 carry power only. Routing
is limited to M2 through M7 and M1 holds the cell rails. Pins are 0.024 x
0.192 um on M5 (north and south) and 0.192 x 0.024 um on M4 (west and east),
at the die edge. The chip must treat M1 to M7 over the whole block as
blocked apart from the pin shapes. M8 and M9 are the block's power mesh, so no
chip signal can cross the block on any layer, and chip routing between the
bridge and the TU goes around it or ends at its pins.

.. list-table:: Power grid of the block
   :header-rows: 1

   * - layer
     - shapes
     - width
     - pitch
   * - M1, M2
     - rails on every row
     - 0.018 um
     - 0.54 um
   * - M5
     - straps, VDD and VSS in pairs
     - 0.12 um
     - 2.16 um (5.4 um in release 1.0)
   * - M6
     - straps, VDD and VSS in pairs
     - 0.288 um
     - 5.4 um
   * - M7
     - mesh, VDD and VSS in pairs
     - 0.544 um
     - 10.8 um
   * - M8
     - horizontal mesh, VDD and VSS in pairs
     - 1.6 um
     - 10.8 um
   * - M9
     - vertical straps over the core height, the block's supply pins
     - 1.6 um
     - 10.0 um

The M9 straps are the block's VDD and VSS pins in r27g's final DEF, as in
release 1.0's. VSS
straps lie at x = 2.08 + 10k um and VDD straps at x = 7.08 + 10k um. The macros' own M4 supply bars are
joined to the M5 straps that cross them.

Power hook-up
=============

The block is placed on the chip's 50 um bump grid. Its bumps sit at x = 25 +
50i um (i = 0 to 8) in two rows 25 um below and above the core's mid-height,
at y = 18.2 and 68.2 um, VDD and VSS alternating along each row and between
the rows. That gives nine VDD and nine VSS bumps. Each bump's 20 um pad lands
on the two M9 straps of its rail beneath it. ``flow/bump_sources.py`` writes
these feed points from the routed database into the power section of the
sign-off configuration.

The static IR drop is counted from the bump pads, each taken as an ideal
source. The bumps, the package and the chip's supply network are the chip's,
and their drop comes on top of the block's. The 3% limit at 1.25 times the
stated load therefore covers the block's own grid from the pads down, and the
margin under it is for the power estimate only.

Sign-off checks the drop at the testbench's workload (both ports hitting while
walk fills stream), at the TT corner and its 0.70 V supply, with the macros at
their models' power plus the requirements' figures for full clock (2.5 mW for
each 256x128, 1.5 mW for the 256x64 and 1.0 mW for each 256x34). Each miss
holds its port's ready and credits, so the design cannot run both ports
hitting every cycle while walk fills stream, and the workload window ran 1,670
lookups and 55 walk reads per 1,000 cycles. ``flow/ir_stated_load.py``
therefore builds the map at the stated load itself: each instance's measured
power is scaled by its class (the walk unit's and miss queues' dynamic power
by 8, since eight walks can be outstanding, the rest of the logic's by 1.198,
macros and leakage as measured), the whole map is taken at 1.25 times, and the
routed grid is solved for each rail from the same bump feed points. In run
r27g, as an estimate that rests on the fakeram models:

.. list-table:: Static IR drop and supply current, run r27g (estimate)
   :header-rows: 1

   * - rail
     - drop at the workload (sign-off, limit 2.4%)
     - drop at 1.25 times the stated load (limit 3%)
     - current at 1.25 times the stated load
   * - VDD
     - 1.21% (8.5 mV at 62.96 mW)
     - 2.10% (14.7 mV at 98.73 mW)
     - 141 mA
   * - VSS
     - 1.24% (8.7 mV)
     - 2.29% (16.0 mV)
     - 141 mA

The worst points at the stated load lie beside the walk unit's hand-over
registers between bank 1's macros, where the walk class's scaled power is
densest; more than half of their drop lies between the bump pads and M9
(run records, release run). Release 1.0 gave 2.99% on VDD here, derived from
the workload's drop by one power ratio; that figure is superseded, since the
drop at the stated load does not scale with the total (design review, DR-24).

Constraints by mode
===================

Sign-off closes four modes, each with its own SDC in ``constraints/``. The
clocks, drivers, loads and budgets come from files that all four share.

.. list-table::
   :header-rows: 1

   * - mode
     - SDC
     - clocks
     - held by case analysis
   * - function
     - ``ssf_func.sdc``
     - clk_fab, clk_cfg, tck
     - ``test_mode`` 0, ``scan_en`` 0, BIST collar select 0
   * - memory BIST
     - ``ssf_mbist.sdc``
     - clk_fab, clk_cfg, tck
     - ``test_mode`` 0, ``scan_en`` 0, BIST collar select 1
   * - scan capture
     - ``ssf_capture.sdc``
     - clk_fab, clk_cfg, tck, at speed
     - ``test_mode`` 1, ``scan_en`` 0, resets inactive
   * - scan shift
     - ``ssf_shift.sdc``
     - scan_clk on all three pins
     - ``test_mode`` 1, ``scan_en`` 1, resets inactive

In shift, ``ssf_shift.sdc`` does not hold ``scan_en`` at 1 on its port. It
puts the constant on the SE pins of the 9,466 scan flops, found by their cell
(``SDFH*``), and leaves the clock gates' SE pins free. With an ICG's SE held
at 1 OpenSTA disables the gate's CLK to GCLK rising arc, so a shift session
that holds the port would clock only the registers outside the gates and would
still pass ``check_setup`` (release 1.1's file timed 6,690 of 21,677 shift
endpoints in an OpenSTA session; design review, DR-29). A chip-level shift
session with this timer must place the constant the same way: on the scan
flops' SE pins, never on a path that reaches a clock gate. The gates' enable
checks are then timed against the ``scan_en`` budget of half the test period,
which is pessimistic for a pin the tester holds static; they give the worst
shift setup. ``make mode-check`` counts, for every mode at SS and FF, the
clock arcs that a constant stops and the registers without their active edge,
and fails on any.

In function, BIST and capture the four crossings (register request and
acknowledge, BIST start and status) are bounded by ``set_max_delay 938
-ignore_clock_latency`` with the hold check cut, since their clocks are
unrelated and each synchronizer takes an early arrival. In function and BIST
the three reset pins are bounded the same way with no hold check, because
their assertion is asynchronous. Shift has no crossings, since one clock
drives every flop. ``ssf_flow.sdc`` is used only by placement and repair,
which give clk_cfg and tck whole multiples of clk_fab's period so that the
crossings' hold is repaired as shift sees it. It is not meant for chip
timing.

Every timing figure of paths into or out of a macro rests on the fakeram
models' typical view and is an estimate.

What is open
============

The r27g layout is the hand-off database of release 1.2. Its whole sign-off run
(``runs/signoff.csv``) passed 26 checks, among them setup and hold in all four
modes at SS and FF, routing, DRC, LVS, electrical, clocks, power and IR drop,
and ended SIGNOFF OPEN on one item of the sign-off pending list. The block is
not signed off, since only SIGNOFF PASS signs it off.

.. list-table::
   :header-rows: 1

   * - item
     - figure in r27g
     - what it means at the chip
   * - die area goal
     - 37,324.8 um2 against 30,450 um2
     - the outline stays 432.00 x 86.40 um, because the 84 um tall data
       macro sets the core height in a 5:1 outline (design review, DR-9)
   * - clk_fab spread (project's own clock check, not a sign-off item)
     - 69.0 ps at SS and 53.9 ps at FF, against 30 ps
     - inside the block only: sign-off times every path with the real
       arrivals and the port register skew is met (38.4 ps against 46.9)

The timing views of release 1.2 agree with flat timing within 0.22 ps at every
port in every mode and corner, late and early (views notes), so output budgets
at the chip can be read from them.

Utilization is 46.4% in r27g against the 53% starting target of the
requirements, for the same reason as the outline. The MBIST procedure through
the TAP and the shift through the twelve chains pass on r27g's final netlist
(test procedures, sections MBIST test on the final netlist and Shift test on
the final netlist). Setup is +2.1 ps at SS and hold +9.6 ps at FF; timing
through the macros rests on the fakeram models and is an estimate. In shift,
with every register clocked, hold is +22.7 ps at SS and +9.6 ps at FF and
setup +4.06 ns at SS (a clock gate's enable check from the ``scan_en``
budget); these are the shift figures the tester and the chip can rely on.
Release 1.1 and 1.0 quoted +4.47 to +4.48 ns of shift setup, the worst data
and output paths before the gates' enable checks were timed.
