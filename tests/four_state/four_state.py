#!/usr/bin/env python3
"""Icarus four-state reset simulation of ssf, on a netlist written from a flow database or on the RTL."""

import argparse
import json
import re
import subprocess
import sys
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.dont_write_bytecode = True
sys.path.insert(0, str(HERE.parent / "scan"))
import netlist as nl  # noqa: E402

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "H", "L", "CON", "SN"}


def cut_reset(source, target, port):
    """Copy of a netlist in which the flop nearest behind an output loses its reset.

    A scan flop, reset synchronously, gets its D input left open; a flop with an asynchronous
    clear or set gets both tied inactive."""
    text = Path(source).read_text()
    cells = nl.instances(text)
    drivers = {}
    for index, (cell, _, pins, _, _) in enumerate(cells):
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = index

    # Breadth first through the logic in front of the port
    frontier = [port]
    visited = set()
    for _ in range(24):
        following = []
        for net in frontier:
            index = drivers.get(net)
            if index is None or index in visited:
                continue
            visited.add(index)
            cell, name, pins, start, end = cells[index]
            if cell.startswith("SDFH"):
                body = re.sub(r"\.D\(\s*(\\\S+\s|[^()]*?)\s*\)", ".D()", text[start:end], count=1)
                target.write_text(text[:start] + body + text[end:])
                print(f"cut: D of {name} ({cell}) behind {port} left open in {target}")
                return target
            if cell.startswith("DFFASR"):
                body = re.sub(r"\.(SETN|RESETN)\(\s*(\\\S+\s|[^()]*?)\s*\)", r".\1(1'b1)", text[start:end])
                target.write_text(text[:start] + body + text[end:])
                print(f"cut: SETN and RESETN of {name} ({cell}) behind {port} tied high in {target}")
                return target
            if cell.startswith(("DFF", "DLL", "DHL", "fakeram")):
                continue
            following += [net for pin, net in pins.items() if pin not in OUTPUT_PINS]
        frontier = following
    nl.fail(f"no scan flop found behind {port}")


def rtl_files():
    design = json.loads((nl.ROOT / "design.json").read_text())
    return [nl.ROOT / name for name in design["files"]]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database", nargs="?", help="stage database (.odb) or netlist (.v); default the newest stage")
    parser.add_argument("--rtl", action="store_true", help="run on the RTL instead of a netlist")
    parser.add_argument("--cut", metavar="PORT", help="run on a copy in which the flop nearest behind PORT loses its reset")
    parser.add_argument("--out", default=str(nl.ROOT / "build/dft/four_state"))
    arguments = parser.parse_args()
    started = time.time()
    nl.require("iverilog", "vvp", *([] if arguments.rtl else ["openroad"]))

    out = Path(arguments.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    macros = nl.macro_models()
    if arguments.rtl:
        design = rtl_files()
        missing = [str(path) for path in design if not path.is_file()]
        if missing:
            nl.fail(f"RTL files missing: {' '.join(missing)}")
        print("source: RTL (design.json)")
        ports_from = nl.ROOT / "rtl/ssf.sv"

        # The RTL instantiates only the clock gate cell
        stub = out / "rtl_cells.v"
        stub.write_text("module ssf_rtl_cells;\n  ICGx1_ASAP7_75t_R u_icg ();\nendmodule\n")
        cells = nl.cell_models([stub], out / "cells.v", True, ["ssf_rtl_cells"])
        sources = [*macros, cells, *design]
    else:
        database = Path(arguments.database) if arguments.database else nl.newest_database()
        print(f"source: {database}")
        netlist = nl.write_netlist(database, out / "ssf_netlist.v")
        if arguments.cut:
            netlist = cut_reset(netlist, out / "ssf_netlist_cut.v", arguments.cut)
        ports_from = netlist
        cells = nl.cell_models([netlist], out / "cells.v", True, nl.module_names(macros) + ["ssf"])
        sources = [*macros, cells, netlist]
    nl.ports_header(nl.top_ports(ports_from), out / "ssf_ports.svh")

    # Compile and run
    simulation = out / "four_state.vvp"
    compile_log = out / "iverilog.log"
    # Icarus has no concurrent assertions, so the RTL's are left out
    command = ["iverilog", "-g2012", "-gno-assertions", "-o", str(simulation), "-s", "four_state_tb", "-I", str(out),
               str(HERE / "four_state_tb.sv"), *map(str, sources)]
    with open(compile_log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        print(compile_log.read_text()[-3000:])
        nl.fail(f"Icarus could not compile the {'RTL' if arguments.rtl else 'netlist'} (log {compile_log})")
    try:
        result = subprocess.run(["vvp", "-n", str(simulation)], cwd=out, capture_output=True, text=True,
                                timeout=600)
    except subprocess.TimeoutExpired:
        nl.fail("the simulation ran past 600 s")
    (out / "vvp.log").write_text(result.stdout + result.stderr)
    lines = result.stdout.splitlines()
    print("\n".join(line for line in lines if not line.startswith("VCD")))
    verdicts = [line for line in lines if line.startswith("FOUR-STATE ")]
    print(f"{time.time() - started:.0f} s")
    if result.returncode != 0 or verdicts != ["FOUR-STATE PASS"]:
        if not verdicts:
            nl.fail("the bench gave no verdict")
        sys.exit(1)


if __name__ == "__main__":
    main()
