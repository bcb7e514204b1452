==================================================
Stream security filter: hand-off views
==================================================

Chip integration gets ``ssf`` as a set of views written from one routed
database. ``make views FLOW_VARIANT=RUN`` reads ``6_final.odb`` and
``6_final.gds`` of that run and writes every view into ``build/views/RUN/``
with the committed scripts ``flow/views_*.tcl`` and ``flow/views_liberty.py``.
Nothing there is committed. The views were first built from run r22e and
again from r23e, r24f, r25f, r26g and r27g. r27g is the reference layout of
release 1.2, r26g that of release 1.1 and r25f that of release 1.0 (all
sign-off OPEN on the outline goal alone, not signed off, see the README).
r27g's views equal r26g's to the byte but for the shift SDC, which now carries
the constant on the scan flops' SE pins, and the SPEF date lines (run records,
Release run of release 1.2), and its views check gives the same figures. The
figures below come from r26g's views, built with the late and early Liberty views described here, unless
another run is named. Where the text compares, r25f's figures are those of its
last views build, as described here, and not of the views first delivered with
release 1.0.

Views
=====

.. list-table::
   :header-rows: 1

   * - file
     - what it is
     - how it is made
   * - ``ssf.gds``
     - layout with fill, as signed off
     - copy of the run's ``6_final.gds``
   * - ``ssf.lef``
     - abstract: outline, signal pins, obstructions and supply pins
     - ``write_abstract_lef -bloat_occupied_layers`` (``flow/views_layout.tcl``)
   * - ``ssf.v``
     - netlist without supply ports, and without fill, decap and tap cells
     - ``write_verilog -remove_cells``
   * - ``ssf_pwr.v``
     - netlist with ``VDD`` and ``VSS`` and every cell
     - ``write_verilog -include_pwr_gnd``
   * - ``ssf_ss.spef``, ``ssf_ff.spef``, ``ssf_tt.spef``
     - extracted parasitics
     - ``extract_parasitics`` with the platform's RCX rules, one corner per session
   * - ``ssf_func.sdc``, ``ssf_mbist.sdc``, ``ssf_capture.sdc``, ``ssf_shift.sdc``
     - each mode's constraints, standing alone
     - OpenSTA ``write_sdc`` after reading the mode's SDC from ``constraints/``
   * - ``ssf_func_ss.lib``, ``ssf_func_ff.lib``, and the same for capture and shift
     - late Liberty timing abstracts, for setup
     - ``write_timing_model`` on ``ssf.v`` with the corner's SPEF, outputs timed again at seven loads
       (``flow/views_model.tcl``, ``flow/views_liberty.py``)
   * - ``ssf_func_ss_early.lib``, ``ssf_func_ff_early.lib``, and the same for capture and shift
     - early Liberty timing abstracts, for hold
     - the same session, earliest arrivals at the outputs

LEF abstract
------------

The abstract is 432 x 86.4 um, the die of the routed database. Signal pins
are on M5 on the north and south edges and on M4 on the west and east edges,
where ``flow/pin_order.cfg`` puts them. M1 to M7 are each one obstruction over
the whole block, so the chip routes nothing over it below M8.

M8 and M9 carry only the supply grid. The grid's pins are defined on M9
(``flow/pdn.tcl``), so ``write_abstract_lef`` gives ``VDD`` and ``VSS`` their
M9 straps as pins and would otherwise cover M8 with one obstruction. We add
the 8 M8 straps of each rail to its pins in the session (a new pin on each
supply port, in memory only) before the LEF is written, and then drop the
obstructions of M8, M9 and the implant layers from the tool's output. Each
rail thus has 8 horizontal M8 straps and 43 vertical M9 straps (1.6 um wide)
as pin shapes, and the chip's grid can land on either layer.

Timing abstracts
----------------

Each Liberty view is written by ``sta`` in a session of its own with one
corner's libraries, the plain netlist and that corner's SPEF. With several
corners loaded, the fast view would get the slow clock-to-output arcs and the
hold margins at the top would be lost. The netlist without supply ports is
read so that ``VDD`` and ``VSS`` do not become signal pins of the model.

The mode's SDC is read without its ``set_driving_cell`` lines, because
``write_timing_model`` would otherwise count the clock port's driver (about
25 ps) into every arc. Port delays, loads and derates are left out as well.
The tool sets them aside itself while it builds the arcs (its files for r25f
are the same with and without them), and the outputs are timed again below
under the same conditions. The views therefore carry no OCV derate, and the
chip level applies its own to the instance.

The tool's input arcs (setup and hold at every input, and the clock tree
arcs) are used as written. Its clock-to-output arcs are not. The tool times
each output with nothing outside the block and then adds the step of the
driver cell's own table from the port net's capacitance to the top level's
load, as if that load sat at the driver. It sits at the far end of the port
wire, behind the wire's resistance. On r25f at ``scan_out[11]``, whose buffer
sees 85 ps of port wire at SS, the 10 fF of the constraints add 41 ps flat and
21 ps through the tool's arc, and the 1.0 views were up to 19.7 ps (SS) and
25.5 ps (FF) too fast at 16 and 17 scan and walk read outputs (run record
"Output views of r25f").

So ``flow/views_model.tcl`` times every output again in the same session
with 0, 3, 6, 12, 24, 48 and 96 fF on the ports, and keeps the latest and the
earliest arrival of each clock edge and the port slew at each load.
``flow/views_liberty.py`` writes them into the clock-to-output tables, whose
index is the port's own capacitance (the ``capacitance`` of the output pin,
which OpenSTA adds to the load at the top) plus the load outside. Each mode
and corner gets two files that differ only in those tables:

* ``ssf_MODE_CORNER.lib``, the late view, with the latest arrivals, for setup;
* ``ssf_MODE_CORNER_early.lib``, the early view, with the earliest arrivals,
  for hold. Its library is named ``ssf_MODE_CORNER_early`` and its cell
  ``ssf``.

A top level reads both for the same mode and corner, the late one as the
maximum library and the early one as the minimum library, for example in
OpenSTA::

  read_liberty -max ssf_func_ss.lib
  read_liberty -min ssf_func_ss_early.lib
  read_verilog chip.v
  link_design chip

With several corners (``define_corners ss ff``), each pair is read with that
corner's ``-corner``. An early view read alone, or as the maximum library,
would make setup at the outputs optimistic. The clocks must be propagated at
the top, as in the check: with an ideal clock OpenSTA takes the block's clock
tree arcs off its clock-to-output arcs, and ``scan_out[5]`` of r25f's func SS
views arrives at 41.6 ps instead of 420.6 ps. A top level that reads the late
view alone gets output hold up to 350 ps optimistic on r26g (func SS, 339 ps
on r25f), as with release 1.0's first views.

The func views serve mbist too. The two modes differ only in the case
analysis on the BIST collar select, whose paths run from the bank request
registers to the macros and touch no port. ``make views`` writes mbist models
into the work folder and the check holds them equal to func's (1,335 arcs,
largest difference 0.000 ps at both corners, late and early). Capture differs
from func because its case analysis holds the resets inactive and passes them
around their synchronizers, so the reset pins have no arcs and the reset-gated
valid and ready outputs are up to 244 ps earlier (r25f). Shift has one 10 ns
clock on all three clock pins and timed scan ports, so it has 3,987 arcs
against func's 1,335. Note that ``write_timing_model`` repeats each shift arc
for each of the three clock pins, since ``scan_clk`` is defined on all of them.

In shift, the buffer tree of ``scan_en`` reaches the SE pins of the 9,466
scan flops and the test enable (SE) of every clock gate (747 ICGx4 and ICGx5
in r26g, 753 in r25f). A gate with SE at 1 passes the clock, but this OpenSTA
then disables its rising clock arc (``report_disabled_edges``: ``CLK GCLK
constant SE=1``). Release 1.1's ``ssf_shift.sdc`` held ``scan_en`` at 1 on the
port: on r25f 6,816 of the 9,506 register clock pins then had no rising clock
in shift, and 103 outputs (among them 11 of the 12 scan outputs) and 336
inputs were untimed, flat and in the shift views alike. Release 1.1's views
step mended that in its own constraints, and the delivered file kept it.

Since release 1.2 the delivered ``ssf_shift.sdc`` puts the constant 1 on the
scan flops' SE pins, found by their cell, and leaves the gates' SE pins free
(design review, DR-29). ``flow/views_sdc.tcl`` writes the mode's constraints as
read and moves nothing; it fails if any clock arc is disabled by a constant.
Both falling clock arcs of each gate and its enable checks are then timed,
which can widen the late and early arcs but never narrow them. Every register
is clocked in shift, all 12 scan outputs have arcs in the late and early views,
and 18 outputs and 123 inputs stay untimed in r26g's shift views (17 and
121 in func, where ``scan_en`` is 0 and no gate is stopped).
``scan_en`` itself has setup and hold arcs to the gates' SE pins; a top level
that holds ``scan_en`` static in shift may ignore them. The third negative test
below plants the port constant back on the views.

Parasitics
----------

The kit has one set of extraction rules, so the SS, FF and TT files come from
the same extraction and differ only in their date line. They also equal the
flow's own ``6_final.spef`` of r22e apart from that line. No TT Liberty view is
written.

Constraints
-----------

Each SDC is written at the SS corner with the SS parasitics, after
``clock_tree_built`` is set, in the way the sign-off command reads it. The
port budgets count from the register nearest the mean clock arrival, so the
written file names that register as ``-reference_pin``. The files source no
script and name no machine path, and the check greps for both. Times are in
ps, the library's unit, because ``write_sdc`` writes no ``set_units``.

Check
=====

``make views-check`` runs ``flow/views_check.py`` on the views. It reads them
back and fails on any mismatch, on a missing file and on any line of a LEF,
Liberty file or SDC that it does not parse. It checks the following:

* LEF, both netlists and every late and early Liberty view have the same
  1,015 signal pins with the same directions, and the 59 buses have the same
  ranges.
* ``VDD`` and ``VSS`` are LEF pins on M8 and M9 and ``inout`` ports of
  ``ssf_pwr.v``.
* The LEF size equals the die of the run's DEF, the obstructions are on M1 to
  M7 alone, and each signal pin touches its edge on its layer.
* The mbist models equal the func models, late and early, and no SDC reads a
  script.
* For each mode and corner, the flat netlist has no clock arc disabled by a
  constant, and a rising clock edge reaches every register clock pin.
* For each mode and corner, the worst setup and hold slack at every port of
  the flat netlist (``ssf.v`` with the corner's SPEF and the mode's SDC) is
  compared with the same slack through the late and early views.

For the timing comparison the flat session reads the delivered SDC without
drivers and derates, like the model. Both sessions take their case analysis
from the models' constraints, so in shift flat timing holds the scan flops' SE
pins and not ``scan_en``, as the model does. The abstract sits in a wrapper netlist
with the SDC's clock, port, load and exception commands and reads the late
view with ``-max`` and the early view with ``-min``. Each port budget is moved
from its reference pin to the port by that pin's clock arrival in the flat
session. Case analysis on inner pins is left out there, since the model
already holds it. A gap of 1 ps is allowed at inputs and 5 ps at outputs, for
setup and for hold.

On r26g (``make views`` and ``make views-check`` with ``FLOW_VARIANT=r26g``)
the check ends ``VIEWS CHECK PASS (0 misses)``. The layout, netlist and the
twelve Liberty views agree on all 1,015 signal pins and 59 buses. The LEF is
432 x 86.4 um like the die, with obstructions on M1 to M7 and 51 VDD and 51 VSS
shapes on M8 and M9. The mbist views have the arcs of func (1,335 arcs, largest
gap 0.000 ps, late and early at both corners), and the four SDC files read no
script and name no machine path. In every mode and corner the flat netlist has
no clock arc stopped by a constant and all 9,506 register clock pins see a
rising clock. The check's summary lines for the port slacks read, for example:

.. code-block:: text

   pass  func ss: 1748 port slacks, abstract within 1.0 ps of flat at inputs (largest gap setup 0.00, hold 0.00) and 5.0 ps at outputs (largest gap setup 0.22 at wlk_araddr[11], hold 0.22 at scan_out[0])
   pass  func ff: 1748 port slacks, abstract within 1.0 ps of flat at inputs (largest gap setup 0.00, hold 0.00) and 5.0 ps at outputs (largest gap setup 0.20 at reg_rdata[28], hold 0.21 at reg_rdata[17])
   VIEWS CHECK PASS (0 misses)

.. list-table:: Port slacks, abstract against flat, r26g (release 1.1)
   :header-rows: 1

   * - view
     - slacks compared
     - largest gap at inputs, setup and hold
     - largest gap at outputs, setup
     - largest gap at outputs, hold
   * - func SS
     - 1,748
     - 0.00 ps
     - 0.22 ps (``wlk_araddr[11]``)
     - 0.22 ps (``scan_out[0]``)
   * - func FF
     - 1,748
     - 0.00 ps
     - 0.20 ps (``reg_rdata[28]``)
     - 0.21 ps (``reg_rdata[17]``)
   * - capture SS
     - 1,746
     - 0.00 ps
     - 0.22 ps (``wlk_araddr[11]``)
     - 0.22 ps (``scan_out[0]``)
   * - capture FF
     - 1,746
     - 0.00 ps
     - 0.20 ps (``reg_rdata[28]``)
     - 0.21 ps (``reg_rdata[17]``)
   * - shift SS
     - 1,748
     - 0.00 ps
     - 0.22 ps (``wlk_araddr[11]``)
     - 0.22 ps (``scan_out[0]``)
   * - shift FF
     - 1,748
     - 0.00 ps
     - 0.20 ps (``reg_rdata[28]``)
     - 0.21 ps (``reg_rdata[17]``)

Flat timing leaves 121 inputs and 17 outputs untimed in func, 124 and 18 in
capture and 123 and 18 in shift, at both corners. On r25f, the layout of
release 1.0, the same check also ended ``VIEWS CHECK PASS (0 misses)``, with
these gaps:

.. list-table:: Port slacks, abstract against flat, r25f (release 1.0)
   :header-rows: 1

   * - view
     - slacks compared
     - largest gap at inputs, setup and hold
     - largest gap at outputs, setup
     - largest gap at outputs, hold
   * - func SS
     - 1,748
     - 0.00 ps
     - 0.27 ps (``wlk_arcache[1]``)
     - 0.47 ps (``scan_out[1]``)
   * - func FF
     - 1,748
     - 0.00 ps
     - 0.25 ps (``wlk_arcache[1]``)
     - 0.21 ps (``reg_rdata[9]``)
   * - capture SS
     - 1,746
     - 0.00 ps
     - 0.27 ps
     - 0.47 ps
   * - capture FF
     - 1,746
     - 0.00 ps
     - 0.25 ps
     - 0.21 ps
   * - shift SS
     - 1,748
     - 0.00 ps
     - 0.27 ps (``wlk_arcache[1]``)
     - 0.47 ps (``scan_out[1]``)
   * - shift FF
     - 1,748
     - 0.00 ps
     - 0.25 ps (``wlk_arcache[1]``)
     - 0.21 ps (``reg_rdata[9]``)

The constraints' port loads (4 and 10 fF) are not among the seven timed
loads, so these figures read the tables between their points. For example
on r25f ``scan_out[11]`` in func at SS has 248.0 ps of setup slack flat and
248.2 ps through the late view, and ``scan_out[5]`` has 84.4 ps of hold slack
flat and through the early view. In shift at SS ``scan_out[11]`` has 4,779.4 ps of
setup slack flat and 4,779.6 ps through the late view, and 167.7 ps of hold
slack flat and 167.6 ps through the early view. Release 1.0's views of the
same run ended ``VIEWS CHECK FAIL (4 misses)`` (run record "Output views of
r25f"). Before the clock gates were freed in shift, the shift views passed the
check on 1,152 slacks only, since flat timing left the same ports untimed (run
record "Output views of r25f", section "Shift clock gates").

One comparison is waived, and the check prints it with its figures. The setup
of ``rst_fab_n``, ``rst_cfg_n`` and ``trst_n`` is bounded by ``set_max_delay
-ignore_clock_latency``, which a timing model cannot carry. Its setup arc
counts the capture clock's tree latency as credit, so on r26g the abstract
gives 321 to 347 ps (SS) and 189 to 210 ps (FF) more slack than flat (flat
856.4 to 900.0 ps at SS and 884.8 to 920.1 ps at FF). On r25f it gave 318 to
353 ps (SS) and 187 to 214 ps (FF) more, with 856.6 to 899.9 ps flat at SS.
The chip level must hold the reset pins to the flat figures.

``make views-check-fails`` runs the check three times on planted bad views and
passes only when all three fail. On r26g all three failed as they must and the
target passed. A copy of the LEF with pin ``tdi`` renamed must fail with
``missing tdi; extra tdi_renamed``. On r26g it ends ``VIEWS CHECK FAIL (2
misses)``, one for the pin list and one for the pin sides, as on r25f. The
late func SS view copied in as the early one must fail on output hold. On
r26g it ends ``VIEWS CHECK FAIL (1 misses)``: 422 outputs off, worst
``tu_aw_addr[7]`` with 114.6 ps of hold slack flat and 464.9 ps through the
planted view (r25f: 422 outputs, worst ``tu_aw_ctx[14]``, 105.9 and 444.9 ps).
Shift at SS with the models' constraints planted back to ``scan_en`` held on
the port must fail on the clock network. On r26g it ends ``VIEWS CHECK FAIL
(2 misses)``:

.. code-block:: text

   MISS  shift ss flat: 1494 clock arcs stopped by a constant, 6817 of 9506 register clock pins without a rising clock
   shift ss flat: 336 inputs and 103 outputs untimed
   VIEWS CHECK FAIL (2 misses)

That is two arcs for each of the 747 gates, and 1,028 of the 1,152 port
slacks compared are off against the abstract. On r25f the same test stopped
1,506 clock arcs and left 6,816 register clock pins without a clock, with
1,028 port slacks off.

On r27g the shift budgets' reference register is chosen with every register
clocked (``u_regfile.g_region[4].limit_high[16]``) and sits behind a gate that
the planted constant stops, so the abstract cannot be timed. At the release
commit bcd819f the check then ended VIEWS CHECK FAIL with ``check could not
run: shift ss abstract: sta exited 1`` and the target, which looks for the
stopped-arc miss, failed. Since e678b01 the check names the flat clock figures
in that miss, and on r27g the target passes:

.. code-block:: text

   MISS  check could not run: shift ss: a reference pin has no clock arrival (u_regfile.g_region[4].limit_high[16]$_DFF_P_/CLK [-inf, inf]); shift ss flat: 1494 clock arcs stopped by a constant, 6817 of 9506 register clock pins without a rising clock
   VIEWS CHECK FAIL (1 misses)

Top level
=========

``make views-top`` places the abstract in a 480 x 140 um die with the kit's
technology LEF and the platform's cell LEF, at (25.92, 25.92) um. That origin
is a multiple of 8.64 um, so the block's pins stay on the top level's M3 to
M7 tracks and on the row grid. Fifteen top-level ports are tied to ``ssf``
pins on all four edges, among them ``clk_fab``, ``tck``, ``scan_out[0]`` and
``cmd_data[127]``. ``VDD`` and ``VSS`` are connected to the block but not
routed. The script runs pin access, global routing and detailed routing of
those nets, and fails on any error, an unrouted pin or a routing marker.

.. list-table:: Top level with the abstracts of r26g and r22e
   :header-rows: 1

   * - figure
     - r26g (release 1.1)
     - r22e
   * - macro access points (valid planar, via, pins without one)
     - 52, 0, 0
     - 52, 0, 0
   * - global routing
     - 15 nets, overflow 0, 384 um
     - 15 nets, overflow 0, 384 um
   * - detailed routing
     - 15 of 15 pins routed, 0 markers
     - 15 of 15 pins routed, 0 markers
   * - run time
     - 18 s
     - 18 s

On r26g the script ends ``ssf pins routed: 15 of 15, detailed routing
markers: 0``. On release 1.0's abstract of r25f ``make views-top`` also routed
15 of 15 pins with 0 detailed routing markers.

``make views-top-fails`` moves the ``tu_ar_valid`` pin 40 um into the block,
under the obstructions, and passes only when the top level fails. It fails at
pin access with ``DRT-0073 No access point for u_ssf/tu_ar_valid``.

Run times
=========

Each ``openroad`` or ``sta`` session had 4 threads (``VIEWS_CORES=4``), and
at most two of the views' own sessions ran at once. The step times of r26g
are those of ``times.txt`` in the views' log folder. The totals run from its
start stamps to the time of each target's last log. ``make signoff`` of r26g,
with its shift, four-state and TAP MBIST tests, and then the two negative
tests of the final database ran on the machine over the same period, and
``make views-top`` ran during ``make views-check-fails``, so r26g's times are
longer than r25f's and do not compare one to one.

.. list-table:: r26g (release 1.1), wall clock
   :header-rows: 1

   * - step
     - sessions
     - each
   * - layout (LEF, two netlists)
     - 1
     - 9 s
   * - parasitics
     - 3
     - 39 to 40 s
   * - constraints
     - 4
     - 48 to 54 s
   * - Liberty models with the outputs timed at seven loads, six delivered
       pairs and two mbist pairs
     - 8
     - 149 to 206 s
   * - late and early files from each model (``flow/views_liberty.py``)
     - 8
     - 0 to 1 s
   * - ``make views``
     -
     - 14 min 23 s
   * - ``make views-check``
     - 12
     - 4 min 7 s
   * - ``make views-check-fails``
     - 4
     - 2 min 46 s
   * - ``make views-top``
     - 1
     - 18 s

Release 1.0's figures are r25f's, with 4 threads a session unless noted.

.. list-table:: r25f (release 1.0), wall clock
   :header-rows: 1

   * - step
     - sessions
     - each
   * - layout (LEF, two netlists)
     - 1
     - 7 s
   * - parasitics
     - 3
     - 26 to 28 s
   * - constraints
     - 4
     - 24 to 28 s
   * - Liberty models with the outputs timed at seven loads, six delivered
       pairs and two mbist pairs
     - 8
     - 119 to 143 s (two builds)
   * - late and early files from each model (``flow/views_liberty.py``)
     - 8
     - 1 s
   * - ``make views``, the models alone
     -
     - 8 min 27 s
   * - ``make views-check``
     - 12
     - 3 min 26 s (4 min 46 s with 2 threads)
   * - ``make views-check-fails``
     - 4
     - 2 min 46 s (2 threads)

The last build, with the shift clock gates freed, had 2 threads per session
(``VIEWS_CORES=2``). Its constraints took 35 to 37 s each, its models 129 to
145 s each, and the two steps together 10 min 27 s.

``make views-top`` took 18 s on r22e's abstract and 13 s on r25f's.

Not done
========

* The GDS is copied and not read back. The check does not compare it with the
  LEF, and no DRC or LVS was run on the views.
* No TT Liberty view is written, since sign-off times SS and FF only.
* The Liberty views have no ``pg_pin`` groups and no power data.
* The check holds the clock-to-output tables to flat timing at the
  constraints' loads (4 and 10 fF) only. One probe on r25f in func at SS, with
  17 fF on the north and south ports and 30 fF on the others, agreed within
  0.62 ps (run record "Output views of r25f"). r26g's views were not probed.
  Other loads rest on linear reading between the seven timed loads.
* Release 1.1's shift constraints chose the shift budgets' reference pin with
  the gates stopped in an OpenSTA session (334.09 ps mean arrival at SS over
  the ungated registers); with every register clocked it is 332.12 ps on the
  same layout (run record "Shift timing of r26g with the corrected
  constraints"). The sign-off command gave 332.1 ps with either file.
* With the gates' SE pins free, the shift views also carry the gates' enable
  checks, which do not apply while SE is 1. A probe of r25f's views at SS
  found them behind the worst setup arc of 4 inputs (at least 4,617 ps of
  slack) and behind no worst hold arc. FF and r26g's views were not probed.
* The supply pins were not routed to in the top level, and no chip grid was
  placed over them.
* r23e's routed database carries the ECO's routing markers. r24f's, r25f's
  and r26g's pass every check of the sign-off command but the outline goal
  and are not signed off.
