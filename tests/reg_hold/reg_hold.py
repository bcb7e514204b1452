#!/usr/bin/env python3
"""The top-level bench's listed runs on the RTL, with the register port's held fields checked inside ssf_reg_port."""

import argparse
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.dont_write_bytecode = True
sys.path.insert(0, str(HERE.parent / "scan"))
import netlist as nl  # noqa: E402

CHECKER = HERE / "ssf_reg_port_hold.sv"
RUN_SECONDS = 120
HELD = re.compile(r"^HELD (\d+) acknowledges, (\d+) of them with the fab reset asserted", re.M)


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


def sources(design, replace, out):
    """Packages, macro and cell models, the RTL, the bench and the bound check, in compile order."""
    rtl = [nl.ROOT / name for name in design["files"]]
    if replace:
        replacement = Path(replace).resolve()
        places = [index for index, path in enumerate(rtl) if path.name == replacement.name]
        if len(places) != 1 or not replacement.is_file():
            nl.fail(f"{replace} stands in for no single RTL file of the design")
        rtl[places[0]] = replacement
    bench = [nl.ROOT / name for name in design["bench"]["files"]]
    missing = [str(path) for path in rtl + bench + [CHECKER] if not path.is_file()]
    if missing:
        nl.fail(f"files missing: {' '.join(missing)}")
    top = [path for path in bench if re.search(rf"^\s*module\s+{design['bench']['top']}\b", path.read_text(), re.M)]
    if len(top) != 1:
        nl.fail(f"no single bench file holds module {design['bench']['top']}")
    packages = [path for path in bench if path not in top]
    macros = [path for path in nl.macro_models() if path.name not in {bench_file.name for bench_file in bench}]

    # The RTL instantiates only the clock gate cell
    stub = out / "rtl_cells.v"
    stub.write_text("module ssf_rtl_cells;\n  ICGx1_ASAP7_75t_R u_icg ();\nendmodule\n")
    cells = nl.cell_models([stub], out / "cells.v", False, ["ssf_rtl_cells"])
    return [rtl[0], *packages, *macros, cells, *rtl[1:], *top, CHECKER]


def build(design, files, out):
    include = [nl.ROOT / name for name in design["inc"] + design["bench"]["inc"]]
    command = ["verilator", "--binary", "--timing", "-j", "2", "--top-module", design["bench"]["top"],
               "--timescale", design["bench"].get("timescale") or "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "--output-groups", "4",
               "--output-split-cfuncs", "1000", "-MAKEFLAGS", "OPT_FAST=-O0", "-MAKEFLAGS", "OPT_SLOW=-O0",
               "--Mdir", str(out / "obj"), "-o", "bench", *[f"-I{path}" for path in include], *map(str, files)]
    log = out / "verilator.log"
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=nl.ROOT,
                                env=dict(os.environ, MAKEFLAGS="-j2"))
    if result.returncode != 0:
        print(log.read_text()[-4000:])
        nl.fail(f"Verilator could not build the bench (log {log})")
    return out / "obj" / "bench"


def run(binary, plusargs, period, log):
    """Verdict line of one run; the run passes only with BENCH PASS, no error and the bound check's count."""
    name = run_name(plusargs)
    command = [str(binary), *plusargs.split(), f"+period_ns={period}"]
    try:
        result = subprocess.run(command, cwd=nl.ROOT, capture_output=True, text=True, timeout=RUN_SECONDS)
    except subprocess.TimeoutExpired:
        return False, f"FAIL  {name}: ran past {RUN_SECONDS} s"
    text = result.stdout + result.stderr
    log.write_text(text)
    errors = [line for line in text.splitlines() if "%Error" in line or line.startswith(("BENCH FAIL", "ERROR"))]
    held = HELD.search(text)
    if result.returncode != 0 or errors or "BENCH PASS" not in text.splitlines():
        reason = errors[0] if errors else f"exit {result.returncode} without BENCH PASS"
        return False, f"FAIL  {name}: {reason}"
    if not held or int(held.group(1)) == 0:
        return False, f"FAIL  {name}: the bound check counted no acknowledge"
    return True, f"PASS  {name}: {held.group(1)} acknowledges held, {held.group(2)} of them across a fab reset"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default=str(nl.ROOT / "design.json"))
    parser.add_argument("--replace", metavar="FILE", help="an RTL file in place of the design's file of that name")
    parser.add_argument("--runs", nargs="*", help="names of listed runs, as test=reset_min,seed=9; default all")
    parser.add_argument("--out", default=str(nl.ROOT / "build/reg_hold/rtl"))
    arguments = parser.parse_args()
    started = time.time()
    nl.require("verilator")

    out = Path(arguments.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    design = json.loads(Path(arguments.design).read_text())
    runs = design["bench"]["plusargs"]
    if arguments.runs:
        unknown = set(arguments.runs) - {run_name(plusargs) for plusargs in runs}
        if unknown:
            nl.fail(f"runs not listed in {arguments.design}: {' '.join(sorted(unknown))}")
        runs = [plusargs for plusargs in runs if run_name(plusargs) in arguments.runs]
    period = design["clocks"][0]["period_ns"]

    binary = build(design, sources(design, arguments.replace, out), out)
    passed = 0
    for plusargs in runs:
        good, verdict = run(binary, plusargs, period, out / f"run.{run_name(plusargs)}.log")
        passed += good
        print(verdict, flush=True)
    print(f"{passed} of {len(runs)} runs passed, {time.time() - started:.0f} s")
    print("REG-HOLD PASS" if passed == len(runs) else "REG-HOLD FAIL")
    sys.exit(0 if passed == len(runs) else 1)


if __name__ == "__main__":
    main()
