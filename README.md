# Stream security filter (ssf)

The stream security filter sits between an I/O cluster's bridge and the SMMU
translation unit. It looks up every AXI read and write address request by
StreamID in a cached two-level stream table, checks its address against 20
base/limit regions, and hands it to the translation unit with its security
state, bypass flag, attribute overrides and fault code. Two lookups a clock,
a hit in 7 cycles (8 with a bank conflict). It is one flat hardened level on
ASAP7 at 1.066 GHz, with about 49,000 instances and nine SRAM macros, full
scan and memory BIST through an IEEE 1149.1 TAP.

![routed layout, run r21b](runs/r21b_routed.png)

Routed layout of run r21b: walk cache and banks 0 and 1 west, ingress, region
check and results in the middle, banks 2 and 3 east. Each bank is a tag macro
(top) and a data macro (full height) across a logic channel.

## Targets and results

Figures come from the runs named; the run records are in `runs/`. Figures that
rest on the fakeram models (typical view only) are estimates.

| target | limit | measured | run |
|---|---|---|---|
| sustained lookups, uniformly random hits | >= 1600 per 1000 cycles | 1750 | bench `test=hits` (`make bench`) |
| longest hit, port to port | <= 8 cycles | 8 | bench `test=hits` |
| MBIST cycles, March C- on all nine macros | < 20,000 | 2,629 | bench `test=bist` |
| size | about 50,000 instances | 48,024 cells at synthesis, 49,199 placed | first synthesis, r20c |
| placed setup WNS at SS, func/mbist/capture | >= -47 ps | -2.3 ps | r20c |
| placed setup WNS at SS, shift | >= -47 ps | +4,450 ps | r20c |
| scan chains | 12, within 2% | 12 of 781-782 flops (0.13%) | r20c, `make scan-shift` |
| utilization at first placement | 53% | 43.1% (open, DR-9) | r20c |
| SLVT share | <= 28% of cells | 7.0% | r20c |
| global route | no overflow | overflow 0, 18% of routing resources | r21b |
| clock skew, clk_fab at SS | 30 ps | 241 ps (`flow/check_clocks.tcl`) | r21b |
| mutants caught | 26 of 30, 14 of 20 in control | 23 of 30 (open), control passes | `make mutants` |
| routed setup slack at SS, func/mbist/capture | >= 0 | -35.1 ps (32 endpoints) | r21b, whole sign-off run |
| routed hold slack, func / shift | >= 0 | -62.3 ps (FF) / -190.6 ps | r21b, whole sign-off run |
| router and DRC markers | 0 beyond stock | 0 and 0 | r21b, whole sign-off run |
| static IR drop | <= 2.4% at the workload | 1.52% (10.7 mV at 54.0 mW, estimate on the SRAM models) | r21b, whole sign-off run |
| utilization, routed | | 46.5% | r21b |
| sign-off | SIGNOFF PASS | SIGNOFF FAIL: structure, crossings, slack, clocks, electrical, record | r21b, whole sign-off run |

## Status

Closed: specification and interface specification (`doc/`), design review
table, Murphi models of the messages and the bank pipeline (`make model`),
Python reference model and its tests, full RTL, a twelve-run self-checking
testbench that passes, synthesis, floorplan and placement at 0.938 ns in every
mode, scan insertion and stitching, the shift simulation and the four-state
reset check on the placed netlist.

Open: run r21b is routed to GDS, and its whole sign-off run fails on
structure (allow lists), crossings (no [[crossing]] entries yet), setup and
hold slack, clock port skew and slew, electrical slew and port buffers, and
the record; every item is in `signoff/pending` with its figure and cause. The
common cause of the timing misses is the clk_fab tree, whose gated branches
arrive up to 290 ps after the ungated ones (`runs/r21_clock_route.rst`). The
mutant check catches 23 of 30 against 26. Utilization stays below the 53%
target for the reason in DR-9. RTL freeze is not declared. The design is not
signed off.

The bench and mutant figures are from commit `ba7225d`; the RTL has not changed since `2f799a5`, which runs r20c and r21 were built from.

## Using it

| command | what it does |
|---|---|
| `make ci` (what `.ci/run` calls) | sign-off of the sources (lock, design, bench, mutants), the model tests, the flow through global placement, the early sign-off of the placed database and the floorplan and scan check |
| `make bench` | the testbench through the sign-off command |
| `make model` | the Murphi models (several minutes, outside CI) |
| `make place` | synthesis, floorplan and global placement into `build/flow` |
| `make scan-shift`, `make four-state` | shift through the twelve chains, and the Icarus reset check, on the newest flow database |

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
| `tests/` | model tests, scan shift and four-state checks, test inputs in `tests/cases/` |
| `runs/` | table of runs and run records with pictures and report excerpts |
| `doc/` | specification, interface specification, design review, protocol models |
