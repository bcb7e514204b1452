# Stream security filter (ssf)

The stream security filter sits between an I/O cluster's bridge and the SMMU
translation unit. It looks up every AXI read and write address request by
StreamID in a cached two-level stream table, checks its address against 20
base/limit regions, and hands it to the translation unit with its security
state, bypass flag, attribute overrides and fault code. Two lookups a clock,
a hit in 7 cycles (8 with a bank conflict). It is one flat hardened level on
ASAP7 at 1.066 GHz, with about 59,000 placed instances (47,704 synthesised cells) and nine SRAM macros, full
scan and memory BIST through an IEEE 1149.1 TAP.

![routed layout, run r24f](runs/r24f_routing.png)

Routed layout of run r24f, the reference layout (the finish stage's picture):
walk cache and banks 0 and 1 west, ingress, region check and results in the
middle, banks 2 and 3 east. Each bank is a tag macro (top) and a data macro
(full height) across a logic channel.

## Targets and results

Figures come from run r24f unless another run is named. r24 is a clean `make
signoff FLOW_VARIANT=r24` from a fresh clone of commit 6737222 (commit a1a50af,
which changes `flow/eco.tcl` only, fast-forwarded before the ECO stage); r24e
is its first ECO pass; r24f is the second ECO pass on r24e, run in the same
clone at commit eb1366f with `make eco`, then its whole sign-off run with its
record and the project's checks (`runs/r24_closure.rst`). `make signoff` now
runs both passes; one clean `make signoff` of a single commit with both passes
has not been run yet. The sign-off figures are in `runs/signoff.csv`. Figures
that rest on the fakeram models (typical view only: timing through the macros,
power, IR drop) are estimates.

| target | limit | measured | run |
|---|---|---|---|
| sustained lookups, uniformly random hits | >= 1600 per 1000 cycles | 1735 | r24f whole sign-off run, bench `test=hits` |
| longest hit, port to port | <= 8 cycles | 8 | r24f, bench `test=hits` |
| MBIST cycles, March C- on all nine macros | < 20,000 | 2,640 | r24f, bench `test=bist`; through the TAP pins on the final netlist, `make tap-mbist`: 9 of 9 pass |
| line and branch coverage | 90% | 98.2% lines, 95.2% branches | r24f (also in CI) |
| mutants caught | 26 of 30, 14 of 20 in control | 26 of 30, 19 of 20 | r24f (also in CI) |
| size | about 50,000 instances | 58,994 placed, 47,704 synthesised | r24f |
| scan chains | 12, within 2% | 12 chains of 788 to 789, shift passes on the final netlist | r24f, `make scan-shift` |
| utilization at first placement | 53% | 43.0% (open, DR-9); 46.5% routed | CI placement of commit 3ce35c1; r24f |
| outline | die at most 30,450 um2 | 37,324.8 um2 (open: the 84 um macro in a 5:1 die, DR-9) | r24f |
| SLVT share | <= 28% of cells | 8.84% | r24f, `make check-slvt` |
| global route | no overflow | 0 | r24 |
| clock spread, clk_fab at SS (project's check) | 30 ps | 87.4 ps (28.3 ps at the tree stage, 75.1 ps routed before the ECO's useful skew) | r24f, `flow/check_clocks.tcl` |
| clock port skew | <= 46.9 ps | 41.8 ps | r24f |
| clock slew at TT | <= 60 ps | 49.2 ps | r24f |
| routed setup slack at SS, func/mbist/capture | >= 0 | +6.5 ps; outputs +37.4 ps; shift +4.47 ns | r24f |
| routed hold slack, every mode | >= 0 | +1.7 ps (FF) | r24f |
| electrical slew and capacitance | <= 320 ps | met (271.2 ps at SS) | r24f |
| routing and DRC markers | 0 beyond stock | 0; routing, drc and lvs pass | r24f |
| static IR drop at the workload | <= 2.4% | 1.79% (12.5 mV at 63.4 mW, estimate) | r24f |
| static IR drop at 1.25 times the stated load | <= 3% | 2.99% VDD, 2.73% VSS (derived, estimate) | r24f, `make ir-at-load` |
| sign-off | SIGNOFF PASS | SIGNOFF OPEN: 26 checks pass, the outline goal open | r24f whole sign-off run |

## Status

Closed: specification and interface specification (`doc/`), design review
table, Murphi models of the messages and the bank pipeline (`make model`),
Python reference model and its tests, full RTL, a twelve-run self-checking
testbench that passes with 26 of 30 mutants caught, synthesis, floorplan and
placement, scan insertion and stitching, clock trees with split and balanced
clock gates, routing, the two ECO passes (setup in rounds at new extractions,
useful skew on clock gates) and the GDS, setup and hold in all four modes at
SS and FF, routing, DRC and LVS, the shift simulation, the four-state reset
check and MBIST through the TAP on the final netlist, the drop at the stated
load, the hand-off views (built from r24f; the check misses on output arcs),
test procedures and integration notes.

Open: the outline goal that the 84 um macro rules out in a 5:1 die (in
`signoff/pending`), the project's 30 ps clk_fab spread target (87.4 ps, in
`signoff/pending` with its three attempts), the views check on output
clock-to-output arcs (19.7 ps at SS, 25.5 ps at FF, `doc/views.rst`), five
surviving mutants without a better test (`runs/r24_closure.rst`), and one
clean `make signoff` of a single commit with both ECO passes. The design is
not signed off: its sign-off run ends SIGNOFF OPEN, and only SIGNOFF PASS
signs off. Release 1.0 has not been made (`doc/release.rst`). Acceptance of
the abstract in the top-level floorplan is the translation-unit owner's and is
awaited; this repository claims nothing about it.

## RTL freeze

The RTL is frozen as of commit `2334584`: two reasoned changes after the freeze
at `2f799a5` (design review, DR-22 and DR-23) split the register file's read
into three stages and open the walk unit's hand-over gates from a flop, for the
setup paths of r22e; each was read against the specification for hazards
before the run. `rtl/` has not changed since, and r23 and r24 were built from it. A
later RTL change needs a reason from a report, a review or a failing test.
Areas of the first placement of the frozen RTL (r20c, `flow/check_floorplan.py`):
cells 7,620.8 um2 (49,199 cells), macros 7,820.4 um2, core 36,209.7 um2 (die
37,324.8 um2); utilization 43.1% against the 53% starting target. The outline
stays as it is (design review, DR-9).

## Using it

| command | what it does |
|---|---|
| `make ci` (what `.ci/run` calls) | sign-off of the sources (lock, design, bench, coverage, mutants), the model tests, the flow through global placement, the early sign-off of the placed database and the floorplan and scan check |
| `make bench` | the testbench through the sign-off command |
| `make mutants` | bench, line and branch coverage and mutants through the sign-off command |
| `make model` | the Murphi models (several minutes, outside CI) |
| `make place` | synthesis, floorplan and global placement into `build/flow` |
| `make cts route finish` | clock trees, global and detailed routing, fill and the GDS (`FLOW_VARIANT` names the run folder) |
| `make eco FLOW_VARIANT=B ECO_FROM=A` | repair of run A's routed database at extracted parasitics (`flow/eco.tcl`: setup in rounds of sizing and Vt swaps with a new extraction after each, useful skew on clock gates by `flow/eco_skew.tcl`, hold and slew), routing along A's guides, fill and the GDS as run B |
| `make signoff FLOW_VARIANT=A` | the flow to A's routed database, two ECO passes as runs Ae and Af with their GDS, the whole sign-off run on Af with its record, then the layout checks, shift, four-state and TAP MBIST on Af's final netlist and the drop at the stated load (`flow/ir_at_load.py`); outside CI, about four hours on 8 threads |
| `make tree-report FLOW_VARIANT=A` | clock arrival spread, clock slew and gate-enable slack of A's tree-stage database at SS and TT |
| `make ir-at-load` | static drop at 1.25 times the stated load, derived from a whole sign-off run's drop and instance powers (`tests/ir_at_load_fails.sh` is its negative test) |
| `make layout-checks`, `make check-clocks`, `make check-slvt` | clock skew and insertion delay per domain, SLVT share, floorplan, utilization, areas and chains of the final layout |
| `make scan-shift`, `make four-state` (`DFT_DB=...`) | shift through the twelve chains, and the Icarus reset check, on a flow database (the newest placed one by default) |
| `make tap-mbist`, `make tap-mbist-fault` (`DFT_DB=...`) | March C- started and read through the TAP pins of a netlist with the sequence of the test procedures, and the same with each macro faulted in turn |
| `make record-images FLOW_VARIANT=A` | the finish stage's pictures of run A, scaled into `runs/` |
| `make views FLOW_VARIANT=A`, `make views-check`, `make views-top` (each check with its `-fails` target) | the hand-off views of run A in `build/views/A/` (GDS, LEF, netlists, SPEF, SDC, Liberty), their check against the flat timing, and a top level that places and routes to the abstract (`doc/views.rst`) |

Tools this project needs, all installed on the machine: the `signoff`
command (the project's sign-off, which only a SIGNOFF PASS signs off),
OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, Yosys with
read_slang, Verilator, Icarus Verilog, OpenROAD, KLayout, Python 3 with pytest
(`requirements-dev.txt`), and rumur from Debian for `make model`. `build/` holds
every result and may be a link to a cache folder.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `ssf.sv` is the top |
| `sim/macros/` | behavioural models of the three fakeram macros |
| `tb/` | the self-checking testbench |
| `model/` | Python reference model, trace checker, Murphi models |
| `constraints/` | SDC by mode: func, mbist, capture, shift, and the flow's own |
| `flow/` | ORFS configuration, floorplan generator, pin order, power grid, scan scripts, checks |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `tests/` | model tests, scan shift, TAP and four-state checks, test inputs in `tests/cases/` |
| `runs/` | table of runs and run records with pictures and report excerpts |
| `doc/` | specification, interface specification, design review, protocol models, test procedures, integration notes |
