#!/usr/bin/env python3
"""Shift simulation of the twelve scan chains on a netlist written from a flow database."""

import argparse
import re
import subprocess
import sys
import time
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist as nl  # noqa: E402

CHAINS = 12
HERE = Path(__file__).resolve().parent


def chain_members(text, chain):
    """Scan flops of one chain in shift order, traced from scan_in through buffers and lockup latches."""
    cells = nl.instances(text)
    loads = {}
    for index, (cell, _, pins, _, _) in enumerate(cells):
        for pin, net in pins.items():
            loads.setdefault(net, []).append((index, pin))

    def next_flop(net):
        frontier = [net]
        for _ in range(8):
            following = []
            for current in frontier:
                for index, pin in loads.get(current, []):
                    cell = cells[index][0]
                    if pin == "SI" and cell.startswith("SDFH"):
                        return index
                    if pin == "D" and cell.startswith("DLL"):
                        following.append(cells[index][2]["Q"])
                    elif pin == "A" and re.match(r"(BUF|HB)", cell):
                        following.append(cells[index][2]["Y"])
            frontier = following
        return None

    members = []
    net = f"scan_in[{chain}]"
    while True:
        index = next_flop(net)
        if index is None or index in members:
            break
        members.append(index)
        net = cells[index][2].get("QN")
    return cells, members


def cut_chain(source, target, chain):
    """Copy of a netlist with the scan input of the middle flop of one chain left unconnected."""
    text = Path(source).read_text()
    cells, members = chain_members(text, chain)
    if len(members) < 3:
        nl.fail(f"chain {chain} could not be traced in {source} ({len(members)} flops)")
    cell, name, pins, start, end = cells[members[len(members) // 2]]
    body = re.sub(r"\.SI\(\s*(\\\S+\s|[^()]*?)\s*\)", ".SI()", text[start:end], count=1)
    target.write_text(text[:start] + body + text[end:])
    print(f"cut: chain {chain}, SI of {name} (flop {len(members) // 2 + 1} of {len(members)} traced) "
          f"left open in {target}")
    return target


def bits(rows, column, chain):
    value = 0
    for cycle, row in enumerate(rows):
        value |= ((row[column] >> chain) & 1) << cycle
    return value


def measure(rows, chain, pattern, longest_possible):
    """Delays at which scan_out repeats the first pattern bits of scan_in, and with which polarity."""
    driven = bits(rows, 1, chain)
    seen = bits(rows, 0, chain)
    mask = (1 << pattern) - 1
    expected = driven & mask
    matches = []
    for delay in range(1, longest_possible + 1):
        if delay + pattern > len(rows):
            break
        window = (seen >> delay) & mask
        if window == expected:
            matches.append((delay, 0))
        elif window == expected ^ mask:
            matches.append((delay, 1))
    return matches


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database", nargs="?", help="stage database (.odb) or netlist (.v); default the newest stage")
    parser.add_argument("--out", default=str(nl.ROOT / "build/dft/scan"))
    parser.add_argument("--cut", type=int, metavar="CHAIN", help="run on a copy with one scan input of CHAIN cut")
    arguments = parser.parse_args()
    started = time.time()
    nl.require("openroad", "verilator")

    out = Path(arguments.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    database = Path(arguments.database) if arguments.database else nl.newest_database()
    print(f"source: {database}")
    netlist = nl.write_netlist(database, out / "ssf_netlist.v")
    if arguments.cut is not None:
        netlist = cut_chain(netlist, out / "ssf_netlist_cut.v", arguments.cut)

    # Models, ports and the bench
    macros = nl.macro_models()
    cells = nl.cell_models([netlist], out / "cells.v", False, nl.module_names(macros) + ["ssf"])
    nl.ports_header(nl.top_ports(netlist), out / "ssf_ports.svh")
    text = netlist.read_text()
    scan_flops = len(re.findall(r"^\s*SDFH\w+\s", text, re.M))
    if scan_flops == 0:
        nl.fail("the netlist has no scan flops")
    simulator = nl.verilator(HERE / "scan_shift_tb.sv", [*macros, cells, netlist], "scan_shift_tb", out / "obj")

    # Pattern of twice the longest possible balanced chain, then enough cycles to flush any chain
    pattern = 2 * -(-scan_flops * 11 // (CHAINS * 10))
    cycles = pattern + scan_flops + 2
    result = subprocess.run([str(simulator), f"+cycles={cycles}"], cwd=out, capture_output=True, text=True,
                            timeout=600)
    if result.returncode != 0:
        print(result.stdout[-2000:] + result.stderr[-2000:])
        nl.fail("the simulation did not finish")
    trace = (out / "scan_trace.txt").read_text().splitlines()
    rows = [tuple(int(field, 16) for field in line.split()) for line in trace]
    if len(rows) != cycles:
        nl.fail(f"trace has {len(rows)} cycles, {cycles} expected")

    print(f"{scan_flops} scan flops, pattern of {pattern} bits, {cycles} shift cycles")
    passed = failed = 0
    lengths = []
    for chain in range(CHAINS):
        matches = measure(rows, chain, pattern, scan_flops)
        if len(matches) != 1:
            state = "no delay repeats the pattern" if not matches else f"ambiguous: {matches[:4]}"
            print(f"chain {chain:2d}: FAIL ({state})")
            failed += 1
            continue
        length, inverted = matches[0]
        if inverted != length % 2:
            print(f"chain {chain:2d}: length {length}, FAIL (output {'inverted' if inverted else 'true'}, "
                  f"but {length} SDFH stages invert {length % 2} times)")
            failed += 1
        elif 2 * length > pattern:
            print(f"chain {chain:2d}: length {length}, FAIL (pattern of {pattern} is under twice the length)")
            failed += 1
        else:
            print(f"chain {chain:2d}: length {length}, {'inverted' if inverted else 'true'} at scan_out, PASS")
            passed += 1
            lengths.append(length)
    if lengths:
        spread = 100.0 * (max(lengths) - min(lengths)) / max(lengths)
        print(f"lengths {min(lengths)} to {max(lengths)} ({spread:.2f}% apart), {sum(lengths)} of "
              f"{scan_flops} scan flops on passing chains, {time.time() - started:.0f} s")
    off_chains = {}
    for cell in re.findall(r"^\s*((?:DFF|DHL|DLL|ICG)\w+)\s", text, re.M):
        off_chains[cell] = off_chains.get(cell, 0) + 1
    print("other sequential cells: " + (", ".join(f"{count} {cell}" for cell, count in sorted(off_chains.items())) or "none"))
    complete = failed > 0 or sum(lengths) == scan_flops
    if not complete:
        print(f"FAIL: the chains hold {sum(lengths)} of the {scan_flops} scan flops")
    print(f"{passed} passed, {failed} failed")
    sys.exit(0 if failed == 0 and passed == CHAINS and complete else 1)


if __name__ == "__main__":
    main()
