==================================================
Stream security filter: hand-off views
==================================================

Chip integration gets ``ssf`` as a set of views written from one routed
database. ``make views FLOW_VARIANT=RUN`` reads ``6_final.odb`` and
``6_final.gds`` of that run and writes every view into ``build/views/RUN/``
with the committed scripts ``flow/views_*.tcl``. Nothing there is committed.
The views were first built from run r22e, and the detailed figures in this
document come from that build and from ``make views-check``, ``make
views-check-fails``, ``make views-top`` and ``make views-top-fails`` on it.
They were built again from runs r23e, r24f and r25f; r25f is the reference
layout of release 1.0 (sign-off OPEN on the outline goal alone, not signed off,
see the README), and its results are in the section below that names it.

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
     - Liberty timing abstracts
     - ``write_timing_model`` on ``ssf.v`` with the corner's SPEF (``flow/views_model.tcl``)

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
25 ps) into every arc. The tool also sets port delays, loads and derates aside
while it builds the arcs, so the views carry no OCV derate and the chip level
applies its own to the instance.

The func views serve mbist too. The two modes differ only in the case
analysis on the BIST collar select, whose paths run from the bank request
registers to the macros and touch no port. ``make views`` writes mbist models
into the work folder and the check holds them equal to func's (1,335 arcs,
largest difference 0.000 ps at both corners). Capture differs from func
because its case analysis holds the resets inactive and passes them around
their synchronizers, so the reset pins have no arcs and the reset-gated valid
and ready outputs are up to 244 ps earlier. Shift has one 10 ns clock on all
three clock pins and timed scan ports, so it has 2,466 arcs against func's
1,335. Note that ``write_timing_model`` repeats each shift arc for each of the
three clock pins, since ``scan_clk`` is defined on all of them.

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

* LEF, both netlists and every Liberty view have the same 1,015 signal pins
  with the same directions, and the 59 buses have the same ranges.
* ``VDD`` and ``VSS`` are LEF pins on M8 and M9 and ``inout`` ports of
  ``ssf_pwr.v``.
* The LEF size equals the die of the run's DEF, the obstructions are on M1 to
  M7 alone, and each signal pin touches its edge on its layer.
* The mbist models equal the func models, and no SDC reads a script.
* For each Liberty view, the worst setup and hold slack at every port of the
  flat netlist (``ssf.v`` with the corner's SPEF and the mode's SDC) is
  compared with the same slack through the abstract.

For the timing comparison the flat session reads the delivered SDC without
drivers and derates, like the model. The abstract sits in a wrapper netlist
with the SDC's clock, port, load and exception commands, and each port budget
is moved from its reference pin to the port by that pin's clock arrival in the
flat session. Case analysis on inner pins is left out there, since the model
already holds it. A gap of 1 ps is allowed at inputs and 5 ps at outputs.

.. list-table:: Port slacks, abstract against flat, r22e
   :header-rows: 1

   * - view
     - compared
     - largest gap at inputs
     - largest gap at outputs
     - outputs over 5 ps
   * - func SS
     - 1,326
     - 0.00 ps
     - 21.9 ps
     - 25: ``scan_out`` (4), ``wlk_araddr`` (14), ``wlk_arcache`` (4), ``wlk_arprot`` (3)
   * - func FF
     - 1,326
     - 0.00 ps
     - 26.9 ps
     - 32: ``scan_out`` (4), ``wlk_araddr`` (21), ``wlk_arcache`` (4), ``wlk_arprot`` (3)
   * - capture SS
     - 1,325
     - 0.00 ps
     - 21.9 ps
     - 25, the same ports as func
   * - capture FF
     - 1,325
     - 0.00 ps
     - 26.9 ps
     - 32, the same ports as func
   * - shift SS
     - 820
     - 0.00 ps
     - 8.0 ps
     - 1: ``scan_out[2]``
   * - shift FF
     - 820
     - 0.00 ps
     - 12.5 ps
     - 1: ``scan_out[2]``

The check therefore ends ``VIEWS CHECK FAIL`` on r22e with 6 misses, one for
each view. Input arcs agree exactly. Every output arc is optimistic by the
block's own wire on that port's net, because the model takes the driver's load
table and rebases it on the load outside the block. The gap is large where a
weak driver sits far from its pin. The ``scan_out`` flops drive up to 30 fF of
wire, and the ``wlk_ar*`` registers sit away from the west edge. A chip-level
run with these views must add the gaps above to those ports, or time them
flat.

Built again from run r23e (``make views FLOW_VARIANT=r23e`` and ``make
views-check FLOW_VARIANT=r23e``), the check ends ``VIEWS CHECK FAIL`` with 4
misses, all at outputs: func and capture, 19.7 ps at SS and 25.6 ps at FF on
16 and 17 ports, worst at ``scan_out[0]``. The shift views pass there (3.6 ps
at most), and inputs agree exactly.

Built from run r24f, the reference layout (``make views``, ``make views-check``
and ``make views-top`` with ``FLOW_VARIANT=r24f``, run after its sign-off run):
the layout, netlist and Liberty agree on all 1,015 signal pins, names and
directions, in the six delivered Liberty views; the check ends ``VIEWS CHECK
FAIL`` with the same 4 misses, all at outputs: func and capture, 19.69 ps at SS
on 16 ports and 25.54 ps at FF on 17, worst at ``scan_out[11]``; inputs agree
exactly and the shift views pass. ``make views-top`` placed the r24f abstract
and routed 15 of 15 of its pins with 0 detailed routing markers.

Built from run r25f, the reference layout of release 1.0 (``make views``,
``make views-check`` and ``make views-top`` with ``FLOW_VARIANT=r25f`` in the
clean clone of its ``make signoff`` run, after that run): the layout, netlist
and Liberty agree on all 1,015 signal pins and 59 buses, names, directions and
ranges, in the six delivered Liberty views; the LEF is 432 x 86.4 um like the
die, with obstructions on M1 to M7 and 51 VDD and 51 VSS shapes on M8 and M9;
the mbist views have the arcs of func; the four SDC files read no script and
name no machine path. The check ends ``VIEWS CHECK FAIL`` with 4 misses, all at
outputs: func and capture, 19.69 ps at SS on 16 ports and 25.54 ps at FF on
17, worst at ``scan_out[11]`` (setup 248.0 ps flat, 267.7 ps through the
abstract, at SS); inputs agree exactly, and the shift views pass (3.32 ps at SS
and 3.59 ps at FF at most). Output hold is not compared (flat worst 84.4 ps at
SS and 31.1 ps at FF, at ``scan_out[5]``), and the reset pins' setup is waived
as below (flat 856.6 to 899.9 ps at SS, abstract 1,174.1 to 1,253.2 ps). ``make
views-top`` placed the r25f abstract and routed 15 of 15 of its pins with 0
detailed routing markers.

Two comparisons are not made, and the check prints both with their figures:

* Hold at outputs. The model has only late clock-to-output arcs, so the
  abstract overstates output hold slack by up to 379 ps (func SS). The flat
  worst is 90.5 ps at SS and 40.2 ps at FF (``scan_out[7]``), and the chip
  level must take output hold from the flat netlist.
* Setup of ``rst_fab_n``, ``rst_cfg_n`` and ``trst_n``. These pins are bounded
  by ``set_max_delay -ignore_clock_latency``, which a timing model cannot
  carry. Its setup arc counts the capture clock's tree latency as credit, so
  the abstract gives 292 to 308 ps (SS) and 172 to 185 ps (FF) more slack
  than flat. The chip level must hold the reset pins to the flat figures.

``make views-check-fails`` renames pin ``tdi`` in a copy of the LEF and passes
only when the check fails on it with ``missing tdi; extra tdi_renamed``. It
does (``VIEWS CHECK FAIL`` with 2 misses, one for the pin list and one for the
pin sides).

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

.. list-table:: Top level with the r22e abstract
   :header-rows: 1

   * - figure
     - result
   * - macro access points (valid planar, via, pins without one)
     - 52, 0, 0
   * - global routing
     - 15 nets, overflow 0, 384 um
   * - detailed routing
     - 15 of 15 pins routed, 0 markers
   * - run time
     - 18 s

``make views-top-fails`` moves the ``tu_ar_valid`` pin 40 um into the block,
under the obstructions, and passes only when the top level fails. It fails at
pin access with ``DRT-0073 No access point for u_ssf/tu_ar_valid``.

Run times
=========

Each ``openroad`` or ``sta`` session had 4 threads, and at most two ran at
once.

.. list-table:: r22e, wall clock
   :header-rows: 1

   * - step
     - sessions
     - each
   * - layout (LEF, two netlists)
     - 1
     - 8 s
   * - parasitics
     - 3
     - 32 to 34 s
   * - constraints
     - 4
     - 32 to 36 s
   * - Liberty models, six delivered and two mbist
     - 8
     - 24 to 30 s
   * - ``make views``, all of the above
     -
     - 4 min 4 s
   * - ``make views-check``
     - 12
     - 4 min 25 s
   * - ``make views-check-fails``
     -
     - 4 s
   * - ``make views-top``
     - 1
     - 18 s

Not done
========

* The GDS is copied and not read back. The check does not compare it with the
  LEF, and no DRC or LVS was run on the views.
* No TT Liberty view is written, since sign-off times SS and FF only.
* The Liberty views have no ``pg_pin`` groups and no power data.
* The supply pins were not routed to in the top level, and no chip grid was
  placed over them.
* The figures in this document are r22e's unless r23e, r24f or r25f is named.
  r23e's routed database carries the ECO's routing markers; r24f's and r25f's
  pass every sign-off check but the outline goal and are not signed off, and
  the views check misses on output arcs in all four builds.
