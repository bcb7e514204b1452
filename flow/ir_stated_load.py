#!/usr/bin/env python3
"""Static IR drop at 1.25 times the stated load, solved on its own power map.

The workload run cannot keep both ports hitting every clock while walks stream, since each miss holds its port's
ready and credits. Each instance's measured power from a whole sign-off run is therefore scaled by its class to
the stated load, the map is taken at 1.25 times, and the routed grid is solved statically for each rail with the
bump sources of the sign-off configuration. The drop is counted from the bump pads as ideal sources.

Classes, from the instance names and cells of power/instances.tsv:
  macros: not scaled, at the measured power plus the specification's figure for the macro, as the sign-off power
        counts them.
  walk: u_walk (without its cache macro) and the two miss queues. Eight trackers can walk at once, and the window
        had a walk outstanding in the printed share of its cycles, so their dynamic power is scaled by 8 / share.
  rest: every other instance, scaled by 2000 / measured lookups per 1,000 cycles (two lookups a clock).
Leakage is not scaled.
"""

import argparse
import concurrent.futures
import csv
import json
import math
import os
import re
import struct
import subprocess
import sys
import tomllib
import zlib
from pathlib import Path

LIMIT_PCT = 3.0
AIM_PCT = 2.7
POWER_FACTOR = 1.25
TRACKERS = 8
STATED_LOOKUPS_PER_KCYCLE = 2000.0
WALK_PREFIXES = ("u_walk.", "u_ar_missq.", "u_aw_missq.")
RAILS = {"VDD": 0.7, "VSS": 0.0}
SOURCE_SIZE_UM = 1.6
# Agreement asked of the own solve of the written netlist with the tool's worst drop
SOLVE_TOLERANCE_PCT = 0.02
LAYER_GROUPS = (
    ("bump pads to M9", "pad", "M9"),
    ("M9 to M5 stack (M9, V8, M8, V7, M7, V6, M6, V5)", "M9", "M5"),
    ("M5 to M2 (V4 to V2 stack)", "M5", "M2"),
    ("M2 to M1 rails", "M2", "M1"),
    ("M1 rail to the cell's pin", "M1", "pin"),
)
PHYSICAL_ONLY = ("FILLER", "TAP", "DECAP", "PHY_")


def fail(message):
    print(f"IR STATED LOAD FAIL: {message}")
    sys.exit(1)


def class_scales(folder):
    report_path = folder / "report.json"
    if not report_path.is_file():
        fail(f"{report_path} does not exist")
    figures = json.loads(report_path.read_text()).get("figures", {})
    if "bench_workload_lookups_per_kcycle" not in figures:
        fail(f"figure bench_workload_lookups_per_kcycle missing from {report_path}")
    lookups = float(figures["bench_workload_lookups_per_kcycle"])
    if lookups <= 0:
        fail(f"measured lookup rate must be positive: {lookups}")

    logs = sorted((folder / "bench").glob("run.test=workload*.log"))
    if len(logs) != 1:
        fail(f"expected one workload log in {folder / 'bench'}, found {len(logs)}")
    match = re.search(r"one outstanding in (\d+(?:\.\d+)?)% of cycles", logs[0].read_text())
    if not match:
        fail(f"no share of cycles with a walk outstanding in {logs[0]}")
    share = float(match.group(1)) / 100.0
    if share <= 0:
        fail("no cycle of the window had a walk outstanding")
    print(f"window: {lookups:.0f} lookups per 1,000 cycles, a walk outstanding in {100 * share:.0f}% of cycles")
    return TRACKERS / share, max(1.0, STATED_LOOKUPS_PER_KCYCLE / lookups)


def power_map(folder, macro_mw, walk_scale, rest_scale, plant):
    path = folder / "power" / "instances.tsv"
    if not path.is_file():
        fail(f"{path} does not exist")
    watts = {}
    totals = {"macros": [0.0, 0.0], "walk": [0.0, 0.0], "rest": [0.0, 0.0]}
    with path.open() as stream:
        for number, row in enumerate(csv.DictReader(stream, delimiter="\t"), start=2):
            try:
                dynamic = float(row["internal_w"]) + float(row["switching_w"])
                leakage = float(row["leakage_w"])
            except (KeyError, ValueError) as error:
                fail(f"unparsed row {number} of {path}: {error}")
            measured = dynamic + leakage
            if row["cell"].startswith("fakeram"):
                if row["cell"] not in macro_mw:
                    fail(f"no figure for macro cell {row['cell']} in the limits")
                measured += macro_mw[row["cell"]] * 1e-3
                group, stated = "macros", measured
            elif row["instance"].startswith(WALK_PREFIXES):
                group, stated = "walk", leakage + walk_scale * dynamic
            else:
                group, stated = "rest", leakage + rest_scale * dynamic
            for prefix, factor in plant:
                if row["instance"].startswith(prefix):
                    stated *= factor
            totals[group][0] += measured
            totals[group][1] += stated
            watts[row["instance"]] = POWER_FACTOR * stated
    if not watts:
        fail(f"{path} has no instances")
    macros = sum(1 for name in watts if name.endswith("u_macro"))
    if macros != 9:
        fail(f"expected 9 macros in {path}, found {macros}")
    print(f"{'class':8} {'measured mW':>12} {'stated mW':>10} {'x1.25 mW':>9}")
    for group, (measured, stated) in totals.items():
        print(f"{group:8} {1e3 * measured:12.2f} {1e3 * stated:10.2f} {1e3 * POWER_FACTOR * stated:9.2f}")
    total = sum(stated for _, stated in totals.values())
    print(f"{'total':8} {1e3 * sum(m for m, _ in totals.values()):12.2f} {1e3 * total:10.2f} "
          f"{1e3 * POWER_FACTOR * total:9.2f}")
    return watts


def solve_rail(net, odb, out, power_file, threads):
    vsrc = out / f"{net}.vsrc"
    env = dict(os.environ, IR_ODB=str(odb), IR_NET=net, IR_SUPPLY=str(RAILS["VDD"]), IR_POWER=str(power_file),
               IR_VSRC=str(vsrc), IR_OUT=str(out / net),
               IR_RC=str(Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/setRC.tcl"))
    log = out / f"{net}.log"
    with log.open("w") as stream:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", str(threads), "-exit",
                                 str(Path(__file__).with_name("ir_stated_load.tcl"))],
                                env=env, stdout=stream, stderr=subprocess.STDOUT, timeout=1800)
    text = log.read_text()
    if result.returncode != 0 or "IR SOLVED" not in text:
        fail(f"the {net} solve did not finish, log in {log}")
    match = re.search(r"Worstcase IR drop: *([0-9.eE+-]+) V", text)
    if not match:
        fail(f"no worst drop in {log}")
    return float(match.group(1))


def read_voltages(path, net):
    points = []
    with path.open() as stream:
        for number, row in enumerate(csv.DictReader(stream), start=2):
            try:
                volts = float(row["Voltage"])
                points.append((abs(volts - RAILS[net]), float(row["X location"]), float(row["Y location"]),
                               row["Instance"].replace("\\", "")))
            except (KeyError, ValueError) as error:
                fail(f"unparsed row {number} of {path}: {error}")
    if not points:
        fail(f"{path} has no instance voltages")
    return points


def solve_netlist(path, net):
    """Node voltages of the written grid netlist, to split the worst point's drop by layer."""
    import numpy
    import scipy.sparse
    import scipy.sparse.linalg

    index = {}
    first, second, conductance, sinks, sources = [], [], [], {}, {}

    def node(name):
        if name not in index:
            index[name] = len(index)
        return index[name]

    with path.open() as stream:
        for line in stream:
            if line[0] == "R":
                _, a, b, value = line.split()
                ohms = float(value[2:])
                if ohms <= 0:
                    fail(f"non-positive resistor in {path}: {line.strip()}")
                first.append(node(a))
                second.append(node(b))
                conductance.append(1.0 / ohms)
            elif line[0] == "I":
                _, a, _, _, amps = line.split()
                sinks[node(a)] = sinks.get(node(a), 0.0) + float(amps)
            elif line[0] == "V":
                _, a, _, _, volts = line.split()
                sources[node(a)] = float(volts)
            elif line[0] not in "*.\n":
                fail(f"unparsed line in {path}: {line.strip()}")
    if not sources or not sinks:
        fail(f"{path} has no sources or no sinks")
    count = len(index)
    first = numpy.array(first)
    second = numpy.array(second)
    conductance = numpy.array(conductance)
    matrix = scipy.sparse.coo_matrix(
        (numpy.concatenate([conductance, conductance, -conductance, -conductance]),
         (numpy.concatenate([first, second, first, second]), numpy.concatenate([first, second, second, first]))),
        shape=(count, count)).tocsr()
    fixed = numpy.zeros(count, dtype=bool)
    fixed[list(sources)] = True
    known = numpy.zeros(count)
    known[list(sources)] = list(sources.values())
    current = numpy.zeros(count)
    # SPICE's sense: a sink's current leaves its node. On VSS the map then mirrors below zero, and only the
    # distance from the rail is read.
    for where, amps in sinks.items():
        current[where] -= amps
    free = ~fixed
    reduced = matrix[free][:, free]
    right = current[free] - matrix[free][:, fixed] @ known[fixed]
    volts = known.copy()
    volts[free] = scipy.sparse.linalg.spsolve(reduced.tocsc(), right)
    names = [None] * count
    for name, where in index.items():
        names[where] = name
    return names, volts


def layer_split(names, volts, net, point, dbu):
    rail = RAILS[net]
    nearest = {}
    for name, value in zip(names, volts):
        parts = name.split("_")
        if len(parts) != 4 or not parts[0].endswith("Node"):
            continue
        layer = "pin" if parts[0] == "ITermNode" else parts[1]
        x, y = int(parts[2]) / dbu, int(parts[3]) / dbu
        distance = math.hypot(x - point[0], y - point[1])
        if layer not in nearest or distance < nearest[layer][0]:
            nearest[layer] = (distance, abs(value - rail), x, y)
    nearest["pad"] = (0.0, 0.0, point[0], point[1])
    rows = []
    for label, upper, lower in LAYER_GROUPS:
        if upper not in nearest or lower not in nearest:
            fail(f"no {upper} or {lower} node in the {net} netlist")
        rows.append((label, nearest[lower][1] - nearest[upper][1], nearest[lower]))
    return rows, nearest


def units_near(points, x, y, radius=5.0):
    counts = {}
    for _, px, py, name in points:
        if abs(px - x) <= radius and abs(py - y) <= radius and not name.startswith(PHYSICAL_ONLY):
            unit = name.split(".")[0] if "." in name else "top level"
            counts[unit] = counts.get(unit, 0) + 1
    return sorted(counts.items(), key=lambda item: -item[1])


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                     + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def colour(fraction):
    # Blue through green and yellow to red at the limit; over the limit magenta
    if fraction > 1.0:
        return (200, 0, 200)
    stops = ((0.0, (30, 60, 200)), (0.33, (40, 180, 80)), (0.66, (240, 220, 40)), (1.0, (220, 30, 30)))
    for (low, a), (high, b) in zip(stops, stops[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(int(a[i] + t * (b[i] - a[i])) for i in range(3))
    return stops[-1][1]


def picture(path, points, macros, sources, width_um, height_um, worst, scale=4):
    width, height = int(width_um * scale) + 1, int(height_um * scale) + 1 + 12
    drop = [None] * (width * height)
    for value, x, y, _ in points:
        column, row = int(x * scale), int((height_um - y) * scale)
        for dx in range(-2, 3):
            for dy in range(-1, 2):
                c, r = column + dx, row + dy
                if 0 <= c < width and 0 <= r < height - 12:
                    spot = r * width + c
                    if drop[spot] is None or value > drop[spot]:
                        drop[spot] = value
    pixels = bytearray(b"\xff" * (width * height * 3))
    for spot, value in enumerate(drop):
        if value is not None:
            pixels[spot * 3:spot * 3 + 3] = bytes(colour(100 * value / 0.7 / LIMIT_PCT))

    def box(x0, y0, x1, y1, rgb):
        c0, c1 = int(x0 * scale), min(width - 1, int(x1 * scale))
        r0, r1 = int((height_um - y1) * scale), min(height - 13, int((height_um - y0) * scale))
        for c in range(c0, c1 + 1):
            for r in (r0, r1):
                pixels[(r * width + c) * 3:(r * width + c) * 3 + 3] = bytes(rgb)
        for r in range(r0, r1 + 1):
            for c in (c0, c1):
                pixels[(r * width + c) * 3:(r * width + c) * 3 + 3] = bytes(rgb)

    for x0, y0, x1, y1 in macros:
        box(x0, y0, x1, y1, (0, 0, 0))
    for x, y in sources:
        box(x - SOURCE_SIZE_UM / 2, y - SOURCE_SIZE_UM / 2, x + SOURCE_SIZE_UM / 2, y + SOURCE_SIZE_UM / 2,
            (255, 255, 255))
    box(worst[0] - 2, worst[1] - 2, worst[0] + 2, worst[1] + 2, (0, 0, 0))
    # Scale bar along the bottom: 0 to 1.2 times the limit
    for c in range(width):
        rgb = bytes(colour(1.2 * c / width))
        for r in range(height - 10, height):
            pixels[(r * width + c) * 3:(r * width + c) * 3 + 3] = rgb
    write_png(path, pixels, width, height)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("signoff_dir", help="folder of a whole sign-off run (report.json, power/, bench/)")
    parser.add_argument("odb", help="the routed database that the run signed off")
    parser.add_argument("out", help="folder for the maps, logs and pictures")
    parser.add_argument("--config", default="signoff/ssf.toml")
    parser.add_argument("--limits", default="signoff/ssf.limits.toml")
    parser.add_argument("--plant", action="append", default=[], metavar="PREFIX=FACTOR",
                        help="scale the stated power of instances under PREFIX (negative test)")
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()

    folder, odb, out = Path(arguments.signoff_dir), Path(arguments.odb), Path(arguments.out)
    if not odb.is_file():
        fail(f"{odb} does not exist")
    out.mkdir(parents=True, exist_ok=True)
    try:
        limits = tomllib.loads(Path(arguments.limits).read_text())
        config = tomllib.loads(Path(arguments.config).read_text())
        # The power sources may sit in a file that the configuration includes
        for name in config.get("include", []):
            included = tomllib.loads(Path(name).read_text()).get("power", {})
            if "sources" in included and "sources" not in config.get("power", {}):
                config["power"] = included
        macro_mw = limits["power"]["macro_mw"]
        sources = {net: config["power"]["sources"][net] for net in RAILS}
    except (OSError, KeyError, tomllib.TOMLDecodeError) as error:
        fail(f"no macro figures or power sources: {error}")
    plant = []
    for item in arguments.plant:
        prefix, _, factor = item.partition("=")
        try:
            plant.append((prefix, float(factor)))
        except ValueError:
            fail(f"unparsed --plant {item}")
        print(f"planted: stated power of {prefix}* times {factor}")

    walk_scale, rest_scale = class_scales(folder)
    print(f"scales: walk dynamic x {walk_scale:.2f}, other dynamic x {rest_scale:.3f}, whole map x {POWER_FACTOR}")
    watts = power_map(folder, macro_mw, walk_scale, rest_scale, plant)
    power_file = out / "power.tsv"
    with power_file.open("w") as stream:
        stream.write("instance\twatts\n")
        for name, value in watts.items():
            stream.write(f"{name}\t{value!r}\n")
    for net, points in sources.items():
        if not points:
            fail(f"no {net} sources in {arguments.config}")
        with (out / f"{net}.vsrc").open("w") as stream:
            for layer, x, y in points:
                if layer != "M9":
                    fail(f"source on {layer}; the grid's top layer is M9")
                stream.write(f"{x}, {y}, {SOURCE_SIZE_UM}, {RAILS[net]}\n")

    with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
        solved = dict(zip(RAILS, pool.map(lambda net: solve_rail(net, odb, out, power_file, arguments.threads),
                                          RAILS)))

    log = (out / "VDD.log").read_text()
    dbu_match = re.search(r"^dbu (\d+)", log, re.M)
    size_match = re.search(r"^die ([0-9.]+) ([0-9.]+)", log, re.M)
    if not dbu_match or not size_match:
        fail("no dbu or die size in the solve's log")
    dbu = int(dbu_match.group(1))
    die = (float(size_match.group(1)), float(size_match.group(2)))
    macros = []
    for line in (out / "VDD.macros.tsv").read_text().splitlines():
        _, *box = line.split("\t")
        macros.append(tuple(float(value) for value in box))

    missed = False
    summary = {}
    for net in RAILS:
        points = read_voltages(out / f"{net}.voltage.csv", net)
        worst = max(points)
        percent = 100 * worst[0] / 0.7
        if abs(worst[0] - solved[net]) > 1e-4:
            fail(f"{net}: worst instance drop {worst[0]:.5f} V differs from the solver's {solved[net]:.5f} V")
        names, volts = solve_netlist(out / f"{net}.sp", net)
        rows, nearest = layer_split(names, volts, net, worst[1:3], dbu)
        own = nearest["pin"][1]
        if abs(100 * own / 0.7 - percent) > SOLVE_TOLERANCE_PCT:
            fail(f"{net}: own solve of the netlist gives {100 * own / 0.7:.3f}% at the worst pin, "
                 f"the tool {percent:.3f}%")
        verdict = "pass" if percent <= LIMIT_PCT else "MISS"
        missed |= percent > LIMIT_PCT
        aim = "met" if percent <= AIM_PCT else "missed"
        print(f"\n{net}: worst drop {1e3 * worst[0]:.2f} mV, {percent:.3f}% at ({worst[1]:.2f}, {worst[2]:.2f}) um "
              f"on {worst[3]} (at most {LIMIT_PCT}%: {verdict}; aim {AIM_PCT}% {aim})")
        print(f"{net}: own solve of the grid netlist {100 * own / 0.7:.3f}% at that pin")
        print(f"{net}: logic within 5 um: " + ", ".join(f"{unit} {count}" for unit, count in
                                                         units_near(points, worst[1], worst[2])[:4]))
        print(f"{net}: drop by layer under the worst point (nearest node of each layer)")
        for label, share, (distance, _, x, y) in rows:
            print(f"  {label:50} {1e3 * share:7.2f} mV {100 * share / worst[0]:5.1f}%  "
                  f"node ({x:.2f}, {y:.2f}), {distance:.2f} um away")
        for threshold in (AIM_PCT, LIMIT_PCT):
            over = [p for p in points if 100 * p[0] / 0.7 > threshold]
            print(f"{net}: {len(over)} instance pins over {threshold}%")
        picture(out / f"{net}.png", points, macros, [(x, y) for _, x, y in sources[net]], die[0], die[1], worst[1:3])
        summary[net] = {"percent": percent, "x": worst[1], "y": worst[2], "instance": worst[3]}
    (out / "summary.json").write_text(json.dumps(summary, indent=1) + "\n")
    if missed:
        print("IR STATED LOAD MISS")
        sys.exit(1)
    print("IR STATED LOAD PASS")


if __name__ == "__main__":
    main()
