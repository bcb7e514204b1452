#!/usr/bin/env python3
"""Static IR drop at the requirement's load, derived from a whole sign-off run.

The workload run cannot keep both ports hitting every clock while walks stream, since each miss holds its port's
ready and credits (bench test=workload). The sign-off run's drop at the measured window is scaled to the stated
load: static drop is linear in current, and each instance's dynamic power is scaled by the ratio of the stated to
the measured activity of its class, then the whole is taken at 1.25 times and held to 3% on each rail.

Classes, from the instance names and cells of power/instances.tsv:
  macros: not scaled, at the larger of their measured dynamic power and the requirement's figure at full clock
        (2.5 mW a 256x128, 1.5 mW a 256x64, 1.0 mW a 256x34). The fakeram models draw their power on the clock
        pin, so the measured figure (about 2.9 mW each) already stands for an access every cycle.
  walk: u_walk (with the walk cache macro) and the two miss queues. Eight trackers can walk at once, and the
        window had at least one walk outstanding in the printed share of its cycles, so their dynamic power is
        scaled by 8 / share.
  rest: every other instance (banks, ingress, results, region check, clock tree, unattributed logic), scaled by
        2000 / measured lookups per 1,000 cycles (two lookups a clock).
Leakage is not scaled. Scaling the drop by the total power ratio assumes the current map keeps its shape; since
the ratio of the largest class is applied to everything outside the walk unit, the estimate stays above it.
"""

import argparse
import csv
import json
import re
import sys
from pathlib import Path

LIMIT_PCT = 3.0
POWER_FACTOR = 1.25
TRACKERS = 8
STATED_LOOKUPS_PER_KCYCLE = 2000.0
WALK_PREFIXES = ("u_walk.", "u_ar_missq.", "u_aw_missq.")
MACRO_FULL_CLOCK_W = {"256x128": 2.5e-3, "256x64": 1.5e-3, "256x34": 1.0e-3}


def fail(message):
    print(f"IR AT LOAD FAIL: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("signoff_dir", help="output folder of a whole signoff run (report.json, power/, bench/)")
    arguments = parser.parse_args()
    folder = Path(arguments.signoff_dir)

    report_path = folder / "report.json"
    instances_path = folder / "power" / "instances.tsv"
    workload_logs = sorted((folder / "bench").glob("run.test=workload*.log"))
    for path in (report_path, instances_path):
        if not path.is_file():
            fail(f"{path} does not exist")
    if len(workload_logs) != 1:
        fail(f"expected one workload log in {folder / 'bench'}, found {len(workload_logs)}")

    report = json.loads(report_path.read_text())
    figures = report.get("figures", {})
    needed = ("power_mw", "bench_workload_lookups_per_kcycle", "bench_workload_walk_reads_per_kcycle")
    for name in needed:
        if name not in figures:
            fail(f"figure {name} missing from {report_path}")
    power_mw = float(figures["power_mw"])
    lookups = float(figures["bench_workload_lookups_per_kcycle"])
    walk_reads = float(figures["bench_workload_walk_reads_per_kcycle"])
    if lookups <= 0 or walk_reads <= 0:
        fail(f"measured rates must be positive: {lookups} lookups, {walk_reads} walk reads per 1,000 cycles")

    match = re.search(r"one outstanding in (\d+(?:\.\d+)?)% of cycles", workload_logs[0].read_text())
    if not match:
        fail(f"no share of cycles with a walk outstanding in {workload_logs[0]}")
    walk_share = float(match.group(1)) / 100.0
    if walk_share <= 0:
        fail("no cycle of the window had a walk outstanding")

    drops = {}
    ir = report.get("checks", {}).get("ir", {})
    for item in ir.get("items", []):
        name = item.get("name", "")
        if name.startswith("drop/"):
            found = re.match(r"\s*([0-9.]+) %", item.get("text", ""))
            if not found:
                fail(f"unparsed ir item {name}: {item.get('text')}")
            drops[name[5:]] = float(found.group(1))
    for rail in ("VDD", "VSS"):
        if rail not in drops:
            fail(f"no drop/{rail} item in the ir check of {report_path}")

    walk_dynamic = 0.0
    rest_dynamic = 0.0
    macro_measured = 0.0
    macro_stated = 0.0
    macros = 0
    leakage = 0.0
    rows = 0
    with instances_path.open() as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            try:
                dynamic = float(row["internal_w"]) + float(row["switching_w"])
                leak = float(row["leakage_w"])
            except (KeyError, ValueError) as error:
                fail(f"unparsed row {rows + 2} of {instances_path}: {error}")
            if row["cell"].startswith("fakeram"):
                size = re.search(r"(\d+x\d+)$", row["cell"])
                if not size or size.group(1) not in MACRO_FULL_CLOCK_W:
                    fail(f"no full-clock figure for macro cell {row['cell']}")
                macro_measured += dynamic
                macro_stated += max(dynamic, MACRO_FULL_CLOCK_W[size.group(1)])
                macros += 1
            elif row["instance"].startswith(WALK_PREFIXES):
                walk_dynamic += dynamic
            else:
                rest_dynamic += dynamic
            leakage += leak
            rows += 1
    if rows == 0:
        fail(f"{instances_path} has no instances")

    walk_scale = TRACKERS / walk_share
    rest_scale = max(1.0, STATED_LOOKUPS_PER_KCYCLE / lookups)
    if macros != 9:
        fail(f"expected 9 macros in {instances_path}, found {macros}")
    measured = leakage + macro_measured + walk_dynamic + rest_dynamic
    stated = leakage + macro_stated + walk_scale * walk_dynamic + rest_scale * rest_dynamic
    ratio = stated / measured

    print(f"window: {lookups:.0f} lookups and {walk_reads:.0f} walk reads per 1,000 cycles, "
          f"a walk outstanding in {100 * walk_share:.0f}% of cycles; sign-off power {power_mw:.2f} mW")
    print(f"macros: {macros}, dynamic {1e3 * macro_measured:.2f} mW measured, {1e3 * macro_stated:.2f} mW taken")
    print(f"instances: {rows}, walk dynamic {1e3 * walk_dynamic:.2f} mW (x {walk_scale:.2f}), "
          f"other dynamic {1e3 * rest_dynamic:.2f} mW (x {rest_scale:.3f}), leakage {1e3 * leakage:.2f} mW")
    print(f"power at the stated load: {ratio:.3f} x measured = {ratio * power_mw:.2f} mW; "
          f"at {POWER_FACTOR} times: {POWER_FACTOR * ratio * power_mw:.2f} mW")
    missed = False
    for rail in ("VDD", "VSS"):
        estimate = drops[rail] * ratio * POWER_FACTOR
        verdict = "pass" if estimate <= LIMIT_PCT else "MISS"
        missed |= estimate > LIMIT_PCT
        print(f"{rail}: {drops[rail]:.3f}% measured, {estimate:.3f}% at {POWER_FACTOR} times the stated load "
              f"(at most {LIMIT_PCT}%): {verdict}")
    if missed:
        print("IR AT LOAD MISS")
        sys.exit(1)
    print("IR AT LOAD PASS")


if __name__ == "__main__":
    main()
