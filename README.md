# Stream security filter (ssf)

The stream security filter sits between an I/O cluster's bridge and the SMMU
translation unit. It looks up every AXI read and write address request by
StreamID in a cached two-level stream table, checks its address against 20
base/limit regions, and hands it to the translation unit with its security
state, bypass flag, attribute overrides and fault code. Two lookups a clock,
a hit in 7 cycles (8 with a bank conflict). It is one flat hardened level on
ASAP7 at 1.066 GHz, with about 59,000 placed instances (47,704 synthesised cells) and nine SRAM macros, full
scan and memory BIST through an IEEE 1149.1 TAP.

![routed layout, run r28g](runs/r28g_routing.png)

Routed layout of run r28g, the layout of release 1.2.1 (the finish stage's
picture): walk cache and banks 0 and 1 west, ingress, region check and results
in the middle, banks 2 and 3 east. Each bank is a tag macro (top) and a data
macro (full height) across a logic channel. Release 1.2.1 keeps release 1.0's
outline, macro sites and pin order and release 1.2's flow and constraints,
with the RTL of the two mends; its north and south pins moved by about 1 um
(below).

## Targets and results

Figures come from run r28g unless another run is named. r28 is one `make
signoff FLOW_VARIANT=r28 FLOW_CORES=8` from a clean clone of commit b0a6392
with `build/` on an empty folder: synthesis to detailed routing (r28), the
first ECO pass (r28e) and the second (r28f). The last-miss stage (r28g), the
whole sign-off run and the project's checks ran at 6d31502 on the same build
folder, since that stage had to be extended for r28f's misses at output
ports (run records, Release run of release 1.2.1). The sign-off figures are in
`runs/signoff.csv`. Figures that rest on the fakeram models (typical view
only: timing through the macros, power, IR drop) are estimates.

| target | limit | measured | run |
|---|---|---|---|
| sustained lookups, uniformly random hits | >= 1600 per 1000 cycles | 1735 | r28g whole sign-off run, bench `test=hits` |
| longest hit, port to port | <= 8 cycles | 8 | r28g, bench `test=hits` |
| MBIST cycles, March C- on all nine macros | < 20,000 | 2,640 | r28g, bench `test=bist`; through the TAP pins on the final netlist, `make tap-mbist`: 9 of 9 pass |
| line and branch coverage | 90% | 97.8% lines, 94.7% branches | r28g (also in CI) |
| mutants caught | 26 of 30, 14 of 20 in control | 27 of 30, 19 of 20 | r28g (also in CI) |
| size | about 50,000 instances | 57,398 placed cells, 46,783 synthesised | r28g, `make check-slvt` |
| scan chains | 12, within 2% | 12 chains of 788 to 789, shift passes 12 of 12 on the final netlist | r28g, `make scan-shift` |
| utilization at first placement | 53% | 43.0% (open, DR-9) | CI placement of commit 3ce35c1 |
| outline | die at most 30,450 um2 | 37,324.8 um2 (open: the 84 um macro in a 5:1 die, DR-9) | r28g |
| footprint of release 1.0 | unchanged | **FOOTPRINT FAIL**: outline, pin order on all four edges and the west and east pins equal, but all 564 north and south pins lie 0.96 to 1.25 um west of release 1.0's (open) | r28g, `make footprint-check` |
| SLVT share | <= 28% of cells | 7.90% | r28g, `make check-slvt` |
| global route | no overflow | 0 | r28 |
| clock spread, clk_fab at SS (project's check) | 30 ps | 92.9 ps (71.0 ps at FF) | r28g, `flow/check_clocks.tcl` |
| clock port skew | <= 46.9 ps | 34.0 ps | r28g |
| clock slew at TT | <= 60 ps | 44.8 ps | r28g |
| routed setup slack at SS, func/mbist/capture | >= 0 | +5.4 ps; outputs +29.8 ps | r28g |
| shift, every register clocked | >= 0 at SS and FF | setup +4.10 ns at SS (a clock gate's enable check), outputs +4.47 ns; hold +9.5 ps at SS and FF | r28g; `make mode-check`: 9,506 of 9,506 register clock pins with their active edge in every mode at SS and FF |
| routed hold slack, every mode | >= 0 | +9.5 ps (SS and FF) | r28g |
| electrical slew and capacitance | <= 320 ps | met (278.6 ps at SS) | r28g |
| routing and DRC markers | 0 beyond stock | 0; routing, drc and lvs pass | r28g |
| static IR drop at the workload | <= 2.4% | 1.24% VDD, 1.27% VSS (8.7 and 8.9 mV at 62.82 mW, estimate) | r28g |
| static IR drop at 1.25 times the stated load | <= 3% | 2.21% VDD, 2.36% VSS (solved on the stated-load map, 98.57 mW, estimate) | r28g, `make ir-stated-load` |
| output timing views against flat timing | 1 ps at inputs, 5 ps at outputs | late and early views within 0.28 ps in every mode and corner | r28g, `make views-check` |
| sign-off | SIGNOFF PASS | SIGNOFF OPEN: 26 checks pass, the outline goal open | r28g whole sign-off run |

Release 1.0 gave 2.99% VDD and 2.73% VSS at 1.25 times the stated load. That
figure was derived from the workload's drop by one total-power ratio and is
superseded: the map at the stated load itself read 4.76% VDD on release 1.0's
layout r25f (run records, Drop at the stated load on r25f), and the denser M5
straps of release 1.1 bring it to 2.10%.

Release 1.0 and 1.1 gave shift setup as +4.47 to +4.48 ns (run r25f and
r26g). Those shift figures are superseded: their delivered shift constraints
held `scan_en` at 1 on its port, which stops every clock gate's rising arc in
OpenSTA, so a session reading the file clocked only the registers outside
the gates (2,689 of 9,506 on r26g, 2,690 on r25f; 6,690 of 21,677 shift
endpoints on r26g). The sign-off
command timed every register with that file too, and its shift hold and
output figures are unchanged; the worst shift setup now lies on the gates'
enable checks, which the corrected file adds (run records, Shift timing of
r26g with the corrected constraints; design review, DR-29 to DR-32).

## Status

Release 1.2.1 mends two faults of release 1.2 and adds no feature. A request
parked with a fault code now holds a sync mark, so a sync completes only after
the TU has taken it, and the register port's held read data and error no
longer change while clk_cfg may be taking them in a fab reset (design review,
DR-21 and DR-11). Its layout is run r28g, a new `make signoff` run on the
mended RTL with release 1.2's flow, and its sign-off and the
project's checks ran at a later commit on that layout (run records, Release
run of release 1.2.1). It is not signed off: only SIGNOFF PASS signs off.
Release 1.2 (run r27g, commit bcd819f), 1.1 (r26g, 23f026f) and 1.0 (r25f,
2a4df32) stay buildable from their own commits.

The configuration lock (`CTRL.LOCK`) is not in the design. Its patches, ECO
scripts and sign-off configuration stay in `eco/lock/` and `signoff/ssf_lock*.toml`,
outside the build and CI, and run as they stand at commit bb56e2d, where the
documents also carry its specification (run records, Configuration lock ECO:
trials on r27g).

Closed: specification and interface specification (`doc/`), design review
table, Murphi models of the messages and the bank pipeline (`make model`),
Python reference model and its tests, full RTL, a twelve-run self-checking
testbench with the mutants caught as below, synthesis, floorplan and
placement, scan insertion and stitching, clock trees with split and balanced
clock gates, routing, the two ECO passes and the last-miss stage, the GDS,
setup and hold in all four modes at SS and FF with every register clocked in
every mode (`make mode-check`), routing, DRC and LVS, the shift simulation,
the four-state reset check and MBIST through the TAP on the final netlist,
the drop at the stated load on its own map, the hand-off views with late and
early arcs and their check, the footprint check against release 1.0, test
procedures and integration notes.

Open: release 1.0's footprint, which r28g misses (`make footprint-check`:
every north and south pin about 1 um west of its place, since the flow's pin
placement follows the new netlist; the next run must place the pins from
release 1.0's table), the outline goal that the 84 um macro rules out in a
5:1 die (in `signoff/pending`), the project's 30 ps clk_fab spread target (in
`signoff/pending`), the databases' MD5 sums from global routing on, which do
not repeat from run to run although their content does, and four surviving
mutants, each with its reason in the run records (Release run of release
1.0). Acceptance of the abstract in the top-level floorplan is the
translation-unit owner's and is awaited; this repository claims nothing about
it.

Weaknesses, listed in the specification and the integration notes where they
bear on use:

- The sync bound holds only under the conditions that the specification
  gives (Commands, invalidation and sync); for a sync that a request parked
  with a fault code holds, misses after the sync leave it without a bound.
  The bench checks the bound for a sync that such a request holds at every
  sync that it times with the TU and the walk port always ready. It does not
  check the smaller bound of the other syncs.
- The mark kept on a request that parks, or goes back to waiting, in the
  cycle of its StreamID's fault broadcast (`push_faulted`,
  `requeue_faulted`) follows the specification's rule, but no test reaches
  that cycle.
- A fab reset shorter than the specification's 20 ns can end while the front
  end's request is still high, and the refuse path then reloads the held word
  while clk_cfg may be taking it (seen with 2, 5 and 10 ns resets in a probe
  of `test=reset_min`, none from 15 ns on).
- `make four-state-rtl` does not compile on Icarus Verilog 13 (33 elaboration
  errors on constant selects in the RTL); the four-state check of `make
  signoff` runs on the final netlist and passes.

## RTL freeze

The RTL was frozen at `2f799a5`. Two reasoned changes after the freeze
(design review, DR-22 and DR-23) split the register file's read into three
stages and open the walk unit's hand-over gates from a flop, for the setup
paths of r22e; r23 to r27 were built from that RTL (`2334584`). Commit
`d4f395e` mends two faults that failing tests showed (design review, DR-11 and
DR-21): the sync now marks requests parked with a fault code and keeps the
mark of one that parks or goes back to waiting with a fault code
(`ssf_missq.sv`, `ssf_result.sv`), and the register port's refuse path no longer
reloads the held read data and error while the fab reset is asserted
(`ssf_reg_port.sv`). r28 is built from it. A later RTL change needs a reason
from a report, a review or a failing test. Areas of the first placement of
the frozen RTL (r20c, `flow/check_floorplan.py`): cells 7,620.8 um2 (49,199
cells), macros 7,820.4 um2, core 36,209.7 um2 (die 37,324.8 um2); utilization
43.1% against the 53% starting target. The outline stays as it is (design
review, DR-9).

## Using it

| command | what it does |
|---|---|
| `make ci` (what `.ci/run` calls) | sign-off of the sources (lock, design, bench, coverage, mutants), the register port's held-field check and its negative test, the mutant proof, both model tests, the flow through global placement, the early sign-off of the placed database, the floorplan and scan check, the footprint check's negative test, the mode check on the placed database with its negative test, and the run comparison's negative test |
| `make bench` | the testbench through the sign-off command |
| `make reg-hold`, `make reg-hold-fails` | the bench's twelve runs on the RTL with the register port's held read data and error checked inside the port by a bound module (`tests/reg_hold/`), and the check seen to fail on a port whose refuse path acts during the fab reset (both in CI) |
| `make mutants` | bench, line and branch coverage and mutants through the sign-off command |
| `make mutant-proof` | the proof that the surviving mutant at `rtl/ssf_mbist.sv` line 106 changes no output, and the same proof failing on a different edit there (`tests/mutants/`) |
| `make model` | the Murphi models (several minutes, outside CI) |
| `make place` | synthesis, floorplan and global placement into `build/flow` |
| `make cts route finish` | clock trees, global and detailed routing, fill and the GDS (`FLOW_VARIANT` names the run folder) |
| `make eco FLOW_VARIANT=B ECO_FROM=A` | repair of run A's routed database at extracted parasitics (`flow/eco.tcl`: setup in rounds of sizing and Vt swaps with a new extraction after each, useful skew on clock gates by `flow/eco_skew.tcl`, hold and slew), routing along A's guides, fill and the GDS as run B |
| `make signoff FLOW_VARIANT=A` | the flow to A's routed database, two ECO passes as runs Ae and Af with their GDS, the last setup misses mended in place as run Ag (`make eco-swap`, `flow/eco_swap.tcl`), the whole sign-off run on Ag with its record, then the layout checks, the mode check, shift, four-state and TAP MBIST on Ag's final netlist and the drop at the stated load; outside CI, 190 minutes to Af on 8 threads in r27 |
| `make tree-report FLOW_VARIANT=A` | clock arrival spread, clock slew and gate-enable slack of A's tree-stage database at SS and TT |
| `make ir-stated-load FLOW_VARIANT=A` | static drop at 1.25 times the stated load, solved per rail on the map of a whole sign-off run's instance powers scaled by class, with the worst point's split by layer and a picture per rail (`flow/ir_stated_load.py`; `tests/ir_stated_load_fails.sh`, run by `make layout-check-tests`, is its negative test) |
| `make footprint-check FLOW_VARIANT=A`, `make footprint-check-fails` | run A's LEF abstract against release 1.0's outline, pins and supply shapes (`flow/footprint_r25f.tsv`), and the check seen to fail on moved pins (in CI) |
| `make mode-check` (`MODE_DB=...`, `MODE_SPEF=...`), `make mode-check-fails` | every committed mode's constraints (func, shift, capture, mbist) read as delivered at SS and FF: no clock arc stopped by a constant and no register clock pin without its active edge (`flow/check_modes.tcl`; the final database of `FLOW_VARIANT` by default, ideal clocks with an empty `MODE_SPEF`), and the check seen to fail on release 1.1's shift constraints (`tests/check_modes_fails.sh`) |
| `make layout-checks`, `make check-clocks`, `make check-slvt` | clock skew and insertion delay per domain, SLVT share, floorplan, utilization, areas and chains of the final layout |
| `make scan-shift`, `make four-state` (`DFT_DB=...`) | shift through the twelve chains, and the Icarus reset check, on a flow database (the newest placed one by default) |
| `make tap-mbist`, `make tap-mbist-fault` (`DFT_DB=...`) | March C- started and read through the TAP pins of a netlist with the sequence of the test procedures, and the same with each macro faulted in turn |
| `make compare-runs VARIANT_A=A VARIANT_B=B` (`COMPARE_A=`, `COMPARE_B=` results folders), `make compare-runs-fails` | the stage outputs of two `make signoff` runs (synthesis netlist, placed, tree, global and detailed route databases, and each of Ae, Af and Ag's final database, DEF, netlist, SPEF and GDS) by MD5 sum, and where the bytes differ by content without the dates that tools stamp in (`flow/compare_runs.py`) |
| `make record-images FLOW_VARIANT=A` | the finish stage's pictures of run A, scaled into `runs/` |
| `make views FLOW_VARIANT=A`, `make views-check`, `make views-top` (each check with its `-fails` target) | the hand-off views of run A in `build/views/A/` (GDS, LEF, netlists, SPEF, SDC, late and early Liberty), their check against the flat timing on both sides, and a top level that places and routes to the abstract (`doc/views.rst`) |

Tools this project needs, all installed on the machine: the `signoff`
command (the project's sign-off, which only a SIGNOFF PASS signs off),
OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, Yosys with
read_slang, SymbiYosys with ABC (`make mutant-proof`), Verilator, Icarus Verilog, OpenROAD, KLayout, Python 3 with pytest, NumPy and SciPy
(`requirements-dev.txt`), and rumur from Debian for `make model`. `build/` holds
every result and may be a link to a cache folder. A flow stage is redone when
the content of one of its inputs changes (MD5 stamps in `build/stamps/`), not
its date, and an ECO pass is skipped when the sums of its inputs equal those
it was made from.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `ssf.sv` is the top |
| `eco/lock/` | the configuration lock as an ECO on r27g: patches and scripts that run as they stand at commit bb56e2d, outside the build and CI (`eco/lock/README.md`) |
| `sim/macros/` | behavioural models of the three fakeram macros |
| `tb/` | the self-checking testbench |
| `model/` | Python reference model, trace checker, Murphi models |
| `constraints/` | SDC by mode: func, mbist, capture, shift, and the flow's own |
| `flow/` | ORFS configuration, floorplan generator, pin order, power grid, scan scripts, checks |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `tests/` | model tests, scan shift, TAP and four-state checks, the register port's held-field check, test inputs in `tests/cases/` |
| `runs/` | table of runs and run records with pictures and report excerpts |
| `doc/` | specification, interface specification, design review, protocol models, test procedures, integration notes |
