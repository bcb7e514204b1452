"""Reads the hand-off views back, holds them to each other and to the flat timing, and exits 1 on any miss."""

import argparse
import concurrent.futures
import math
import os
import re
import subprocess
import sys

SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SUPPLY_LAYERS = {"M8", "M9"}
PIN_LAYER = {"north": "M5", "south": "M5", "west": "M4", "east": "M4"}
EDGE_TOLERANCE = 0.001
SAME_ARC_TOLERANCE = 0.01

misses = []


def check(passed, message):
    print(("pass  " if passed else "MISS  ") + message)
    if not passed:
        misses.append(message)
    return passed


def read(path):
    if not os.path.isfile(path):
        raise FileNotFoundError("missing view or input: " + path)
    with open(path) as handle:
        return handle.read()


def bits(name, low, high):
    return {"%s[%d]" % (name, index) for index in range(min(low, high), max(low, high) + 1)}


# LEF abstract

def parse_lef(path):
    macro = None
    pins = {}
    obstructions = set()
    pin = None
    in_port = False
    in_obs = False
    layer = None
    for number, raw in enumerate(read(path).split("\n"), 1):
        line = raw.strip()
        words = line.rstrip(";").split()
        if not words:
            continue
        head = words[0]
        if macro is None:
            if head == "MACRO":
                macro = {"name": words[1], "size": None}
            elif head in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "DATABASE", "END"):
                pass
            else:
                raise ValueError("%s:%d: unparsed line outside the macro: %s" % (path, number, line))
        elif in_port:
            if head == "END":
                in_port = False
            elif head == "LAYER":
                layer = words[1]
            elif head == "RECT":
                pins[pin]["shapes"].append((layer, tuple(float(value) for value in words[1:5])))
            else:
                raise ValueError("%s:%d: unparsed line in a port: %s" % (path, number, line))
        elif pin is not None:
            if head == "END" and len(words) == 2 and words[1] == pin:
                pin = None
            elif head == "PORT":
                in_port = True
            elif head == "DIRECTION":
                pins[pin]["direction"] = words[1].lower()
            elif head == "USE":
                pins[pin]["use"] = words[1].lower()
            elif head == "SHAPE":
                pass
            else:
                raise ValueError("%s:%d: unparsed line in a pin: %s" % (path, number, line))
        elif in_obs:
            if head == "END":
                in_obs = False
            elif head == "LAYER":
                layer = words[1]
                obstructions.add(layer)
            elif head == "RECT":
                pass
            else:
                raise ValueError("%s:%d: unparsed line in the obstructions: %s" % (path, number, line))
        elif head == "PIN":
            pin = words[1]
            pins[pin] = {"direction": None, "use": "signal", "shapes": []}
        elif head == "OBS":
            in_obs = True
        elif head == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif head in ("FOREIGN", "CLASS", "ORIGIN", "SYMMETRY", "SITE"):
            pass
        elif head == "END" and len(words) == 2 and words[1] == macro["name"]:
            macro["done"] = True
        elif head == "END" and words[1:] == ["LIBRARY"]:
            pass
        else:
            raise ValueError("%s:%d: unparsed line in the macro: %s" % (path, number, line))
    if macro is None or not macro.get("done"):
        raise ValueError("%s: no complete MACRO" % path)
    return macro, pins, obstructions


# Verilog netlist: the ports of module ssf

def parse_netlist(path):
    text = read(path)
    header = re.search(r"^module ssf \((.*?)\);", text, re.M | re.S)
    if not header:
        raise ValueError("%s: no module ssf" % path)
    listed = [name.strip() for name in header.group(1).split(",")]
    ports = {}
    body = text[header.end():]
    for line in body.split("\n"):
        line = line.strip()
        if not line:
            continue
        match = re.match(r"^(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;$", line)
        if not match:
            break
        direction, high, low, name = match.groups()
        ports[name] = (direction, None if high is None else (int(high), int(low)))
    if sorted(listed) != sorted(ports):
        raise ValueError("%s: module ssf lists %d ports and declares %d" % (path, len(listed), len(ports)))
    return ports


# Liberty: a small parser of groups, attributes and complex attributes

LIBERTY_TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|(\\\n)|("(?:[^"\\]|\\.)*")|([{}();:,])|([^\s{}();:,"]+))', re.S)


def liberty_tokens(text, path):
    found = []
    position = 0
    while True:
        match = LIBERTY_TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip():
                raise ValueError("%s: unparsed Liberty text at offset %d" % (path, position))
            return found
        position = match.end()
        if match.group(1) or match.group(2):
            continue
        found.append(match.group(3) or match.group(4) or match.group(5))


def parse_liberty(path):
    tokens = liberty_tokens(read(path), path)
    index = 0

    def expect(token):
        nonlocal index
        if tokens[index] != token:
            raise ValueError("%s: expected %r, found %r" % (path, token, tokens[index]))
        index += 1

    def group():
        nonlocal index
        name = tokens[index]
        index += 1
        expect("(")
        arguments = []
        while tokens[index] != ")":
            if tokens[index] != ",":
                arguments.append(tokens[index].strip('"'))
            index += 1
        index += 1
        if tokens[index] == ";":
            index += 1
            return {"kind": "complex", "name": name, "args": arguments}
        expect("{")
        attributes = {}
        children = []
        while tokens[index] != "}":
            if tokens[index + 1] == ":":
                key = tokens[index]
                attributes[key] = tokens[index + 2].strip('"')
                index += 3
                if tokens[index] == ";":
                    index += 1
            else:
                children.append(group())
        index += 1
        return {"kind": "group", "name": name, "args": arguments, "attrs": attributes, "children": children}

    library = group()
    if index != len(tokens):
        raise ValueError("%s: text after the library group" % path)
    return library


def liberty_cell(path):
    library = parse_liberty(path)
    types = {}
    for child in library["children"]:
        if child["name"] == "type":
            types[child["args"][0]] = child["attrs"]
    cells = [child for child in library["children"] if child["name"] == "cell"]
    if len(cells) != 1 or cells[0]["args"] != ["ssf"]:
        raise ValueError("%s: expected exactly one cell ssf" % path)
    pins = {}
    buses = {}
    arcs = {}

    def take_pin(group, direction):
        name = group["args"][0]
        pins[name] = group["attrs"].get("direction", direction)
        for timing in group["children"]:
            if timing["name"] != "timing":
                continue
            key = (name, timing["attrs"].get("related_pin"), timing["attrs"].get("timing_type"))
            values = []
            for table in timing["children"]:
                for item in table.get("children", []):
                    if item["kind"] == "complex" and item["name"] == "values":
                        values.append((table["name"], [float(value) for text in item["args"]
                                                        for value in text.split(",") if value.strip()]))
            arcs[key] = values

    for child in cells[0]["children"]:
        if child["name"] == "pin":
            take_pin(child, None)
        elif child["name"] == "bus":
            name = child["args"][0]
            bus_type = types.get(child["attrs"].get("bus_type"))
            if bus_type is None:
                raise ValueError("%s: bus %s has no type" % (path, name))
            buses[name] = (child["attrs"].get("direction"), (int(bus_type["bit_from"]), int(bus_type["bit_to"])))
            for member in child["children"]:
                if member["name"] == "pin":
                    take_pin(member, child["attrs"].get("direction"))
    return pins, buses, arcs


# Pin names, directions and widths

def netlist_bits(ports):
    found = {}
    for name, (direction, width) in ports.items():
        for bit in ([name] if width is None else bits(name, *width)):
            found[bit] = direction
    return found


def check_pins(views, liberties):
    macro, lef_pins, obstructions = parse_lef(os.path.join(views, "ssf.lef"))
    plain = parse_netlist(os.path.join(views, "ssf.v"))
    powered = parse_netlist(os.path.join(views, "ssf_pwr.v"))

    lef_signals = {name: pin["direction"] for name, pin in lef_pins.items() if pin["use"] not in ("power", "ground")}
    lef_supplies = {name: pin["use"] for name, pin in lef_pins.items() if pin["use"] in ("power", "ground")}
    plain_bits = netlist_bits(plain)
    check(lef_signals == plain_bits,
          "LEF and netlist: %d signal pins, same names and directions%s" %
          (len(lef_signals), difference(lef_signals, plain_bits)))

    powered_supplies = {name for name, (direction, width) in powered.items() if name not in plain}
    check(set(lef_supplies) == powered_supplies and all(powered[name][0] == "inout" for name in powered_supplies),
          "supply pins %s in the LEF, %s in the netlist with supplies" %
          (" ".join(sorted(lef_supplies)), " ".join(sorted(powered_supplies))))
    check({name: value for name, value in powered.items() if name in plain} == plain,
          "netlist with supplies has the same signal ports and widths as the plain one")

    for path in liberties:
        pins, buses, arcs = liberty_cell(path)
        label = os.path.basename(path)
        check(pins == plain_bits,
              "%s and netlist: %d pins, same names and directions%s" % (label, len(pins), difference(pins, plain_bits)))
        widths = {name: value for name, value in plain.items() if value[1] is not None}
        check(buses == widths, "%s and netlist: %d buses, same directions and ranges%s" %
              (label, len(buses), difference(buses, widths)))
    return macro, lef_pins, obstructions


def difference(found, expected):
    missing = sorted(set(expected) - set(found))
    extra = sorted(set(found) - set(expected))
    changed = sorted(name for name in set(found) & set(expected) if found[name] != expected[name])
    words = []
    for label, names in (("missing", missing), ("extra", extra), ("differ", changed)):
        if names:
            words.append("%s %s" % (label, " ".join(names[:6]) + (" ..." if len(names) > 6 else "")))
    return "" if not words else " (" + "; ".join(words) + ")"


# Outline, layers and sides

def die_of(path):
    text = read(path)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    area = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not area:
        raise ValueError("%s: no UNITS or DIEAREA line" % path)
    scale = float(units.group(1))
    x1, y1, x2, y2 = (int(value) / scale for value in area.groups())
    return x2 - x1, y2 - y1


def pin_edges(path):
    edges = []
    for line in read(path).split("\n"):
        line = line.split("#")[0].strip()
        if line:
            edge, patterns = line.split(":", 1)
            for pattern in patterns.split():
                edges.append((re.compile("^" + re.escape(pattern).replace(r"\*", ".*") + "$"), edge.strip()))
    return edges


def check_outline(macro, lef_pins, obstructions, die, pin_order):
    width, height = macro["size"]
    check(abs(width - die[0]) < EDGE_TOLERANCE and abs(height - die[1]) < EDGE_TOLERANCE,
          "LEF size %g x %g um, die %g x %g um" % (width, height, die[0], die[1]))
    check(sorted(obstructions) == SIGNAL_LAYERS, "obstructions on %s" % " ".join(sorted(obstructions)))

    edges = pin_edges(pin_order)
    wrong = []
    for name, pin in sorted(lef_pins.items()):
        if pin["use"] in ("power", "ground"):
            continue
        edge = next((side for pattern, side in edges if pattern.match(re.sub(r"\[\d+\]$", "", name))), None)
        if edge is None or len(pin["shapes"]) != 1:
            wrong.append(name)
            continue
        layer, (x1, y1, x2, y2) = pin["shapes"][0]
        touches = {"north": abs(y2 - height) < EDGE_TOLERANCE, "south": abs(y1) < EDGE_TOLERANCE,
                   "west": abs(x1) < EDGE_TOLERANCE, "east": abs(x2 - width) < EDGE_TOLERANCE}[edge]
        if layer != PIN_LAYER[edge] or not touches:
            wrong.append("%s (%s at %g %g)" % (name, layer, x1, y1))
    check(not wrong, "signal pins on their edge and layer from the pin order (M5 north and south, M4 west and east)%s"
          % ("" if not wrong else ": " + ", ".join(wrong[:6])))

    for name, pin in sorted(lef_pins.items()):
        if pin["use"] in ("power", "ground"):
            layers = {layer for layer, rect in pin["shapes"]}
            check(layers == SUPPLY_LAYERS, "%s pin shapes on %s (%d shapes)" %
                  (name, " ".join(sorted(layers)), len(pin["shapes"])))


# Timing: the abstract against the flat netlist at the ports

def sdc_commands(path):
    joined = re.sub(r"\\\n\s*", " ", read(path))
    return [line for line in joined.split("\n") if line.strip() and not line.startswith("#")]


def with_model_cases(source, model):
    """The delivered SDC's commands with the case analysis of the model's constraints in place of its own."""
    cases = [line for line in sdc_commands(model) if line.startswith("set_case_analysis ")]
    return [line for line in sdc_commands(source) if not line.startswith("set_case_analysis ")] + cases


def flat_sdc(commands, target):
    with open(target, "w") as handle:
        for line in commands:
            if not line.startswith(("set_driving_cell ", "set_timing_derate ")):
                handle.write(line + "\n")


REFERENCE = re.compile(r" -reference_pin \[get_pins \{([^}]*)\}\]")
INNER = re.compile(r"\[get_(pins|cells|nets|lib_cells)\b")
KEEP = ("create_clock", "set_clock_uncertainty", "set_propagated_clock", "set_load")
EXCEPTIONS = ("set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path")
DROP = ("current_design", "set_driving_cell", "set_timing_derate", "set_max_transition", "set_max_capacitance",
        "set_max_fanout")


def references(source):
    return sorted({match.group(1) for line in sdc_commands(source) for match in REFERENCE.finditer(line)})


def abstract_sdc(source, commands, target, arrivals):
    dropped = []
    with open(target, "w") as handle:
        for line in commands:
            command = line.split()[0]
            if command in KEEP:
                handle.write(line + "\n")
            elif command in ("set_input_delay", "set_output_delay"):
                match = REFERENCE.search(line)
                if match:
                    side = "max" if " -max" in line else "min"
                    arrival = arrivals[match.group(1)][side]
                    value = float(line.split()[1])
                    value = value + arrival if command == "set_input_delay" else value - arrival
                    words = REFERENCE.sub("", line).split()
                    words[1] = "%.4f" % value
                    line = " ".join(words)
                handle.write(line + "\n")
            elif command == "set_case_analysis" or command in EXCEPTIONS:
                if INNER.search(line):
                    dropped.append(command)
                else:
                    handle.write(line + "\n")
            elif command in DROP:
                dropped.append(command)
            else:
                raise ValueError("%s: unparsed SDC command %s" % (source, command))
    return dropped


def wrapper(ports, target):
    with open(target, "w") as handle:
        handle.write("module ssf_top (%s);\n" % ", ".join(sorted(ports)))
        for name, (direction, width) in sorted(ports.items()):
            handle.write("  %s %s%s;\n" % (direction, "" if width is None else "[%d:%d] " % width, name))
        handle.write("  ssf u_ssf (%s);\nendmodule\n" % ", ".join(".%s(%s)" % (name, name) for name in sorted(ports)))


def run_ports(arguments, label, environment, log):
    command = [arguments.sta, "-no_init", "-no_splash", "-threads", str(arguments.threads), "-exit",
               os.path.join(os.path.dirname(os.path.abspath(__file__)), "views_ports.tcl")]
    with open(log, "w") as handle:
        result = subprocess.run(command, env=dict(os.environ, **environment), stdout=handle, stderr=subprocess.STDOUT,
                                timeout=arguments.timeout)
    if result.returncode != 0:
        raise RuntimeError("%s: sta exited %d, log in %s" % (label, result.returncode, log))
    table = {"reference": {}, "port": {}, "clocks": {}}
    with open(environment["VIEWS_TABLE"]) as handle:
        for line in handle:
            kind, name, first, second = line.split()
            convert = (lambda text: None if text == "none" else float(text))
            table[kind][name.strip("{}")] = (convert(first), convert(second))
    return table


def compare_view(arguments, mode, corner, plain):
    label = "%s %s" % (mode, corner)
    work = os.path.join(arguments.work, "check_%s_%s" % (mode, corner))
    os.makedirs(work, exist_ok=True)
    views = arguments.views
    sdc = os.path.join(views, "ssf_%s.sdc" % mode)
    liberty = os.path.join(views, "ssf_%s_%s.lib" % (mode, corner))
    early = os.path.join(views, "ssf_%s_%s_early.lib" % (mode, corner))
    for path in (liberty, early):
        if not os.path.isfile(path):
            raise FileNotFoundError("missing view: " + path)
    libraries = os.environ.get("VIEWS_LIBS_" + corner, "")
    if not libraries:
        raise RuntimeError("%s: VIEWS_LIBS_%s names no Liberty files" % (label, corner))

    # Both sides take their case analysis from the model's constraints. Where a port constant would stop the clock
    # gates (scan_en in shift), those hold it on the port's other leaf loads instead, so flat timing must as well.
    model = os.path.join(arguments.work, "ssf_%s_model.sdc" % mode)
    commands = with_model_cases(sdc, model)
    delivered_cases = sum(line.startswith("set_case_analysis ") for line in sdc_commands(sdc))
    model_cases = sum(line.startswith("set_case_analysis ") for line in commands)

    # Flat netlist with the extracted parasitics
    flat_constraints = os.path.join(work, "flat.sdc")
    flat_sdc(commands, flat_constraints)
    reference_file = os.path.join(work, "references.txt")
    with open(reference_file, "w") as handle:
        handle.write("\n".join(references(sdc)) + "\n")
    flat = run_ports(arguments, label + " flat", {
        "VIEWS_LIBS": libraries, "VIEWS_EARLY_LIBS": "", "VIEWS_NETLIST": os.path.join(views, "ssf.v"), "VIEWS_TOP": "ssf",
        "VIEWS_SPEF": os.path.join(views, "ssf_%s.spef" % corner), "VIEWS_SDC": flat_constraints,
        "VIEWS_REFERENCES": reference_file, "VIEWS_TABLE": os.path.join(work, "flat.txt")},
        os.path.join(work, "flat.log"))

    # Abstract in a wrapper, with the budgets moved from each reference pin to the port
    arrivals = {name: {"max": values[0], "min": values[1]} for name, values in flat["reference"].items()}
    if any(value is None or not math.isfinite(value) for entry in arrivals.values() for value in entry.values()):
        # A reference register behind a stopped clock gate has no arrival (OpenSTA gives -INF and INF), so the
        # abstract cannot be timed; the flat clock figures say why
        figures = flat["clocks"]
        count = (lambda value: "%d" % value if isinstance(value, (int, float)) and math.isfinite(value) else "?")
        stopped = count(figures.get("stopped_arcs", [None])[0])
        registers, unclocked = (count(value) for value in (list(figures.get("register_clock_pins", ())) + [None, None])[:2])
        raise RuntimeError("%s: a reference pin has no clock arrival (%s); %s flat: %s clock arcs stopped by a "
                           "constant, %s of %s register clock pins without a rising clock" %
                           (label, ", ".join("%s %s" % (name, sorted(entry.values(), key=str)) for name, entry in
                                             arrivals.items()), label, stopped, unclocked, registers))
    abstract_constraints = os.path.join(work, "abstract.sdc")
    dropped = abstract_sdc(sdc, commands, abstract_constraints, arrivals)
    netlist = os.path.join(work, "ssf_top.v")
    wrapper(plain, netlist)
    abstract = run_ports(arguments, label + " abstract", {
        "VIEWS_LIBS": liberty, "VIEWS_EARLY_LIBS": early, "VIEWS_NETLIST": netlist, "VIEWS_TOP": "ssf_top", "VIEWS_SPEF": "",
        "VIEWS_SDC": abstract_constraints, "VIEWS_REFERENCES": "", "VIEWS_TABLE": os.path.join(work, "abstract.txt")},
        os.path.join(work, "abstract.log"))
    return label, flat, abstract["port"], dropped, (delivered_cases, model_cases)


def report_view(label, flat_table, abstract, dropped, cases, directions, arguments, waived):
    flat = flat_table["port"]
    delivered_cases, model_cases = cases
    print("%s: %d case analysis commands from the model's constraints in place of the delivered %d" %
          (label, model_cases, delivered_cases))
    print("%s: the abstract's constraints leave out %s" % (label, ", ".join(
        "%d %s" % (dropped.count(name), name) for name in sorted(set(dropped))) or "nothing"))
    clocks = flat_table["clocks"]
    if "stopped_arcs" not in clocks or "register_clock_pins" not in clocks:
        raise ValueError("%s: no clock network figures in the flat table" % label)
    registers, unclocked = clocks["register_clock_pins"]
    stopped = clocks["stopped_arcs"][0]
    check(not stopped and not unclocked and registers, "%s flat: %d clock arcs stopped by a constant, %d of %d "
          "register clock pins without a rising clock" % (label, stopped, unclocked, registers))
    untimed = [name for name, values in flat.items() if values == (None, None)]
    print("%s flat: %d inputs and %d outputs untimed" % (label, sum(directions[name] == "input" for name in untimed),
                                                        sum(directions[name] == "output" for name in untimed)))
    check(sorted(flat) == sorted(abstract), "%s: %d ports timed flat and %d through the abstract" %
          (label, len(flat), len(abstract)))
    tolerance = {"input": arguments.input_tolerance, "output": arguments.output_tolerance}
    rows = []
    largest = {(direction, check_name): (0.0, "") for direction in tolerance for check_name in ("setup", "hold")}
    compared = 0
    for name in sorted(set(flat) & set(abstract)):
        direction = directions[name]
        for index, check_name in enumerate(("setup", "hold")):
            ours, theirs = flat[name][index], abstract[name][index]
            if ours is None and theirs is None:
                continue
            if name in waived:
                print("waived  %s %s %s: flat %s ps, abstract %s ps (%s)" % (label, name, check_name, ours, theirs,
                                                                            waived[name]))
                continue
            if ours is None or theirs is None:
                rows.append((float("inf"), "%s %s timed only %s" %
                             (name, check_name, "flat" if theirs is None else "in the abstract")))
                continue
            compared += 1
            gap = theirs - ours
            if abs(gap) >= largest[(direction, check_name)][0]:
                largest[(direction, check_name)] = (abs(gap), name)
            if abs(gap) > tolerance[direction]:
                rows.append((abs(gap), "%s %s flat %.1f abstract %.1f" % (name, check_name, ours, theirs)))
    rows.sort(key=lambda row: -row[0])
    spans = {direction: ", ".join("%s %.2f%s" % (check_name, largest[(direction, check_name)][0],
                                                 " at " + largest[(direction, check_name)][1]
                                                 if direction == "output" and largest[(direction, check_name)][1] else "")
                                  for check_name in ("setup", "hold")) for direction in tolerance}
    check(not rows, "%s: %d port slacks, abstract within %.1f ps of flat at inputs (largest gap %s) and %.1f ps "
          "at outputs (largest gap %s)%s" % (label, compared, tolerance["input"], spans["input"],
                                             tolerance["output"], spans["output"],
                                             "" if not rows else ": %d off, %s" %
                                             (len(rows), "; ".join(text for gap, text in rows[:8]))))


def check_same_arcs(mode, other, corner, views, work):
    for suffix, side in (("", "late"), ("_early", "early")):
        ours = liberty_cell(os.path.join(views, "ssf_%s_%s%s.lib" % (other, corner, suffix)))[2]
        theirs = liberty_cell(os.path.join(work, "ssf_%s_%s%s.lib" % (mode, corner, suffix)))[2]
        gap = 0.0
        for key in set(ours) & set(theirs):
            for (name, values), (other_name, other_values) in zip(ours[key], theirs[key]):
                if name != other_name or len(values) != len(other_values):
                    gap = float("inf")
                else:
                    gap = max([gap] + [abs(a - b) for a, b in zip(values, other_values)])
        check(set(ours) == set(theirs) and gap <= SAME_ARC_TOLERANCE,
              "%s %s %s has the arcs of %s (%d arcs, largest gap %.3f ps)" %
              (mode, corner, side, other, len(theirs), gap))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF that gives the die")
    parser.add_argument("--pin-order", default="flow/pin_order.cfg")
    parser.add_argument("--modes", nargs="+", default=["func"])
    parser.add_argument("--corners", nargs="+", default=["ss", "ff"])
    parser.add_argument("--same", nargs="*", default=[], help="MODE=OTHER: MODE's model in --work matches OTHER's")
    parser.add_argument("--input-tolerance", type=float, default=1.0, help="ps")
    parser.add_argument("--output-tolerance", type=float, default=5.0, help="ps")
    parser.add_argument("--waive", nargs="*", default=[], help="ports left out of the timing comparison")
    parser.add_argument("--waive-reason", default="")
    parser.add_argument("--pins-only", action="store_true")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()

    liberties = [os.path.join(arguments.views, "ssf_%s_%s%s.lib" % (mode, corner, suffix))
                 for mode in arguments.modes for corner in arguments.corners for suffix in ("", "_early")]
    try:
        macro, lef_pins, obstructions = check_pins(arguments.views, liberties)
        check_outline(macro, lef_pins, obstructions, die_of(arguments.def_file), arguments.pin_order)
        for pair in arguments.same:
            mode, other = pair.split("=")
            for corner in arguments.corners:
                check_same_arcs(mode, other, corner, arguments.views, arguments.work)
        for mode in arguments.modes + [pair.split("=")[0] for pair in arguments.same]:
            text = read(os.path.join(arguments.views, "ssf_%s.sdc" % mode))
            found = re.findall(r"^.*(?:\bsource\b|\$::env|(?<![\w.\]])/(?:opt|work|home|tmp|usr)/).*$", text, re.M)
            check(not found, "ssf_%s.sdc reads no script and names no machine path%s" %
                  (mode, "" if not found else ": " + found[0][:80]))
        if arguments.pins_only:
            print("timing comparison not run (--pins-only)")
        else:
            plain = parse_netlist(os.path.join(arguments.views, "ssf.v"))
            directions = netlist_bits(plain)
            if arguments.waive and not arguments.waive_reason:
                raise ValueError("--waive needs --waive-reason")
            waived = {name: arguments.waive_reason for name in arguments.waive}
            with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
                jobs = [pool.submit(compare_view, arguments, mode, corner, plain)
                        for mode in arguments.modes for corner in arguments.corners]
                for job in jobs:
                    label, flat, abstract, dropped, cases = job.result()
                    report_view(label, flat, abstract, dropped, cases, directions, arguments, waived)
    except (OSError, ValueError, RuntimeError, KeyError, IndexError, subprocess.TimeoutExpired) as error:
        check(False, "check could not run: %s" % error)

    print("VIEWS CHECK %s (%d misses)" % ("FAIL" if misses else "PASS", len(misses)))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
