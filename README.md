# Stream security filter (ssf)

The stream security filter sits between an I/O cluster's bridge and the SMMU
translation unit. It looks up every AXI read and write address request by
StreamID in a cached two-level stream table, checks its address against 20
base/limit regions, and hands it to the translation unit with its security
state, bypass flag, attribute overrides and fault code. Two lookups a clock,
a hit in 7 cycles (8 with a bank conflict). It is one flat hardened level on
ASAP7 at 1.066 GHz, with about 49,000 instances and nine SRAM macros, full
scan and memory BIST through an IEEE 1149.1 TAP.

![routed layout, run r22e](runs/r22e_routing.png)

Routed layout of run r22e (the finish stage's picture): walk cache and banks 0
and 1 west, ingress, region check and results in the middle, banks 2 and 3
east. Each bank is a tag macro (top) and a data macro (full height) across a
logic channel.

## Targets and results

Figures come from the runs named; the run records are in `runs/`, the sign-off
figures of the last whole run in `runs/signoff.csv`. Figures that rest on the
fakeram models (typical view only) are estimates.

| target | limit | measured | run |
|---|---|---|---|
| sustained lookups, uniformly random hits | >= 1600 per 1000 cycles | 1750 | bench `test=hits` (`make bench`) |
| longest hit, port to port | <= 8 cycles | 8 | bench `test=hits` |
| MBIST cycles, March C- on all nine macros | < 20,000 | 2,629 | bench `test=bist` |
| line and branch coverage | 90% | 97.9% lines, 95.0% branches | r22e whole sign-off run (also in CI) |
| mutants caught | 26 of 30, 14 of 20 in control | 26 of 30, 19 of 20 | `make mutants` (also in CI) |
| size | about 50,000 instances | 48,872 cells at synthesis, 57,041 placed in the final layout | r22e whole sign-off run |
| scan chains | 12, within 2% | 12 of 781-782 flops (0.13%), shift passes on the final netlist | r21b, r22 and r22e, `make scan-shift` |
| utilization at first placement | 53% | 43.1% (open, DR-9) | r20c |
| utilization, routed | | 45.7% | r22e |
| SLVT share | <= 28% of cells | 7.96% | r22e, `make check-slvt` |
| global route | no overflow | overflow 0 | r22 and r22e |
| clock skew, clk_fab at SS | 30 ps | 79.0 ps (`flow/check_clocks.tcl`; 241 ps in r21b) | r22e |
| clock port skew | <= 46.9 ps | met | r22e whole sign-off run |
| clock slew at TT | <= 60 ps | 63.2 ps on 6 of 9,408 clock pins | r22e whole sign-off run |
| routed setup slack at SS, func/mbist/capture | >= 0 | -28.6 ps (23 endpoints) | r22e whole sign-off run |
| routed hold slack, func / shift | >= 0 | +4.0 ps / -28.5 ps (FF) | r22e whole sign-off run |
| electrical slew | <= 320 ps | met | r22e whole sign-off run |
| router and DRC markers | 0 beyond stock | 0 and 0 | r22e whole sign-off run |
| static IR drop | <= 2.4% at the workload | 1.54% (10.7 mV at 54.8 mW, estimate on the SRAM models) | r22e whole sign-off run |
| sign-off | SIGNOFF PASS | SIGNOFF FAIL: slack and clocks open (setup, shift hold, 6 clock slew pins) | r22e whole sign-off run |

## Status

Closed: specification and interface specification (`doc/`), design review
table, Murphi models of the messages and the bank pipeline (`make model`),
Python reference model and its tests, full RTL, a twelve-run self-checking
testbench that passes with 26 of 30 mutants caught, synthesis, floorplan and
placement, scan insertion and stitching, clock trees with split clock gates,
routing and the GDS (runs r22 and r22e, the latter an ECO of the former), the
shift simulation and the four-state reset check on the final netlists, allow
lists and crossing entries that pass.

Open: r22e's whole sign-off run ends SIGNOFF FAIL with slack and clocks open:
setup -28.6 ps at SS on 23 endpoints, shift-mode hold -28.5 ps at FF on 7
crossing endpoints (the flow never timed them; `flow/flow_sdc.tcl` now makes
it, and a second ECO, r22f, closed them but lost setup and port skew), and clock slew over 60 ps at TT on 6 pins; the electrical
check's misses are gone (it failed only on its then stale pending row). Every open item is in
`signoff/pending` with its figure and cause. The clk_fab skew is 79.0 ps
against the project's 30 ps target. Utilization stays below the 53% target
for the reason in DR-9. `make signoff` has not been run end to end from a
clean checkout (r22 started from r20c's placement). The design is not signed
off.

## RTL freeze

The RTL is frozen as of commit `2f799a5`: `rtl/` has not changed since, and
runs r20c, r21, r22 and r22e were built from it. A later RTL change needs a reason
from a report, a review or a failing test. Areas of the first placement (r20c,
`flow/check_floorplan.py`): cells 7,620.8 um2 (49,199 cells), macros 7,820.4
um2, core 36,209.7 um2 (die 37,324.8 um2); utilization 43.1% (cells, taps and
macros over the core) against the 53% starting target, 26.8% of the core
outside the macros. The outline stays as it is (design review, DR-9).

## Using it

| command | what it does |
|---|---|
| `make ci` (what `.ci/run` calls) | sign-off of the sources (lock, design, bench, coverage, mutants), the model tests, the flow through global placement, the early sign-off of the placed database and the floorplan and scan check |
| `make bench` | the testbench through the sign-off command |
| `make mutants` | bench, line and branch coverage and mutants through the sign-off command |
| `make model` | the Murphi models (several minutes, outside CI) |
| `make place` | synthesis, floorplan and global placement into `build/flow` |
| `make cts route finish` | clock trees, global and detailed routing, fill and the GDS (`FLOW_VARIANT` names the run folder) |
| `make eco FLOW_VARIANT=B ECO_FROM=A` | repair of run A's routed database at extracted parasitics (`flow/eco.tcl`), then routing again and the GDS as run B |
| `make signoff FLOW_VARIANT=A` | the flow to the GDS, the whole sign-off run on it and the project's layout checks; outside CI, not yet run end to end from a clean checkout |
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
