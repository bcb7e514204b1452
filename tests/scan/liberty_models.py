#!/usr/bin/env python3
"""Verilog models of the ASAP7 cells that a netlist uses, written from the kit's Liberty."""

import argparse
import gzip
import os
import re
import sys
from pathlib import Path

# The ICG's only description is this statetable. The model below follows it by hand, so the
# generator stops if the kit's table ever reads differently.
ICG_TABLE = "L L L : - : L , L L H : - : H , L H L : - : H , L H H : - : H , H - - : - : N"


def liberty_files(flow_home):
    folder = Path(flow_home) / "platforms/asap7/lib/NLDM"
    files = []
    for vt in ("LVT", "RVT", "SLVT"):
        found = sorted(folder.glob(f"asap7sc7p5t_*_{vt}_TT_nldm_*.lib*"))
        files += [path for path in found if "FAKE" not in path.name]
    return files


def read_text(path):
    if path.suffix == ".gz":
        with gzip.open(path, "rt") as handle:
            return handle.read()
    return path.read_text()


def group_end(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index
    raise ValueError("unbalanced Liberty group")


def top_level(body):
    """Attributes and subgroups at the first level of a group body."""
    attributes = {}
    groups = []
    index = 0
    pattern = re.compile(r'\s*(\w+)\s*(\(([^)]*)\))?\s*(\{|:\s*("([^"]*)"|[^;]*?)\s*;)', re.S)
    while True:
        match = pattern.search(body, index)
        if not match:
            break
        if match.group(4) == "{":
            end = group_end(body, match.start(4))
            groups.append((match.group(1), match.group(3), body[match.end(4):end]))
            index = end + 1
        else:
            value = match.group(6) if match.group(6) is not None else match.group(5)
            attributes[match.group(1)] = value.strip()
            index = match.end()
    return attributes, groups


def statetable(body):
    match = re.search(r'statetable\s*\(([^)]*)\)\s*\{\s*\\?\s*table\s*:\s*"(.*?)"', body, re.S)
    if not match:
        return None
    table = re.sub(r"\s+", " ", match.group(2).replace("\\", " ")).strip()
    return match.group(1), re.sub(r"\s*,\s*", " , ", table)


def parse_cell(body):
    attributes, groups = top_level(body)
    cell = {"pins": [], "ff": None, "latch": None, "statetable": statetable(body),
            "gating": attributes.get("clock_gating_integrated_cell")}
    for kind, argument, inner in groups:
        inner_attributes, _ = top_level(inner)
        if kind == "pin":
            cell["pins"].append({"name": argument.strip().strip('"'),
                                 "direction": inner_attributes.get("direction"),
                                 "function": inner_attributes.get("function"),
                                 "state_function": inner_attributes.get("state_function")})
        elif kind in ("ff", "latch"):
            names = [name.strip().strip('"') for name in argument.split(",")]
            cell[kind] = dict(inner_attributes, names=names)
    return cell


def find_cells(files, wanted):
    cells = {}
    for path in files:
        text = read_text(path)
        for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if name in wanted and name not in cells:
                end = group_end(text, match.start())
                cells[name] = parse_cell(text[match.end():end])
    return cells


# Liberty expression to Verilog
def tokens(expression):
    for token in re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'()*&+|^]|\S", expression):
        yield token


def to_verilog(expression):
    """Liberty function syntax: ! and ' invert, * & or a space is AND, + | is OR, ^ is XOR."""
    items = list(tokens(expression))
    position = 0

    def peek():
        return items[position] if position < len(items) else None

    def take():
        nonlocal position
        position += 1
        return items[position - 1]

    def primary():
        token = take()
        if token == "!":
            return f"~{primary()}"
        if token == "(":
            inner = disjunction()
            if take() != ")":
                raise ValueError(f"unbalanced: {expression}")
            text = f"({inner})"
        elif token in ("0", "1"):
            text = f"1'b{token}"
        elif re.match(r"[A-Za-z_]", token):
            text = token
        else:
            raise ValueError(f"unexpected {token!r} in {expression}")
        while peek() == "'":
            take()
            text = f"~{text}"
        return text

    def exclusive():
        text = primary()
        while peek() == "^":
            take()
            text = f"{text} ^ {primary()}"
        return text

    def conjunction():
        parts = [exclusive()]
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            parts.append(exclusive())
        return " & ".join(parts)

    def disjunction():
        parts = [conjunction()]
        while peek() in ("+", "|"):
            take()
            parts.append(conjunction())
        return " | ".join(parts)

    result = disjunction()
    if position != len(items):
        raise ValueError(f"unparsed tail in {expression}")
    return result


def ports(cell):
    lines = []
    for pin in cell["pins"]:
        if pin["direction"] in ("input", "output"):
            lines.append(f"  {pin['direction']} {pin['name']}")
        elif pin["direction"] != "internal":
            raise ValueError(f"pin {pin['name']} has direction {pin['direction']}")
    return ",\n".join(lines)


def outputs(cell):
    lines = []
    for pin in cell["pins"]:
        if pin["direction"] == "output":
            if not pin["function"]:
                raise ValueError(f"output {pin['name']} has no function")
            lines.append(f"  assign {pin['name']} = {to_verilog(pin['function'])};")
    return lines


def flop_body(ff, four_state):
    state, inverse = ff["names"]
    clock = ff["clocked_on"]
    edge_match = re.fullmatch(r"\s*(!?)\s*(\w+)\s*", clock)
    if not edge_match:
        raise ValueError(f"clock {clock}")
    edge = "negedge" if edge_match.group(1) else "posedge"
    clock_pin = edge_match.group(2)
    next_state = to_verilog(ff["next_state"])
    clear = to_verilog(ff["clear"]) if "clear" in ff else "1'b0"
    preset = to_verilog(ff["preset"]) if "preset" in ff else "1'b0"
    both = {"L": "1'b0", "H": "1'b1", "N": state, "X": "1'bx"}
    both_state = both[ff.get("clear_preset_var1", "X")]
    both_inverse = both[ff.get("clear_preset_var2", "X")]
    lines = [f"  reg {state};",
             f"  wire clear = {clear};",
             f"  wire preset = {preset};",
             f"  wire {inverse} = (clear & preset) ? {both_inverse} : ~{state};"]
    if not four_state:
        lines += [f"  always @({edge} {clock_pin} or posedge clear or posedge preset)",
                  f"    if (clear & preset) {state} <= {both_state};",
                  f"    else if (clear) {state} <= 1'b0;",
                  f"    else if (preset) {state} <= 1'b1;",
                  f"    else {state} <= {next_state};"]
        return lines

    # An edge to or from X, or an unknown clear or preset, keeps the state only where it agrees
    active = "1'b0" if edge == "negedge" else "1'b1"
    idle = "1'b1" if edge == "negedge" else "1'b0"
    lines += ["  reg clock_last;",
              f"  always @({clock_pin}) clock_last <= {clock_pin};",
              f"  always @({clock_pin} or clear or preset)",
              "    if (clear === 1'b1 && preset === 1'b1)",
              f"      {state} <= {both_state};",
              "    else if (clear === 1'b1)",
              f"      {state} <= 1'b0;",
              "    else if (preset === 1'b1)",
              f"      {state} <= 1'b1;",
              "    else if (clear !== 1'b0 || preset !== 1'b0)",
              f"      {state} <= ((clear === 1'b0 && {state} === 1'b1) || (preset === 1'b0 && {state} === 1'b0)) ? {state} : 1'bx;",
              f"    else if ({clock_pin} !== clock_last) begin",
              f"      if (clock_last === {idle} && {clock_pin} === {active})",
              f"        {state} <= {next_state};",
              f"      else if (!(clock_last === {active} || {clock_pin} === {idle}))",
              f"        {state} <= ({state} === {next_state}) ? {state} : 1'bx;",
              "    end"]
    return lines


def latch_body(latch, four_state):
    state, inverse = latch["names"]
    enable = to_verilog(latch["enable"])
    data = to_verilog(latch["data_in"])
    if "clear" in latch or "preset" in latch:
        raise ValueError("latch with clear or preset")
    lines = [f"  reg {state};", f"  wire {inverse} = ~{state};", f"  wire enable = {enable};"]
    if four_state:
        lines += ["  always @*",
                  f"    if (enable === 1'b1) {state} = {data};",
                  f"    else if (enable !== 1'b0) {state} = ({state} === {data}) ? {state} : 1'bx;"]
    else:
        lines += ["  always_latch", f"    if (enable) {state} = {data};"]
    return lines


def icg_body(cell, four_state):
    table = cell["statetable"]
    if not table or table[1] != ICG_TABLE or re.findall(r'"([^"]*)"', table[0]) != ["CLK ENA SE", "IQ"]:
        raise ValueError(f"ICG statetable differs from the hand model: {table}")
    if [pin["state_function"] for pin in cell["pins"] if pin["name"] == "GCLK"] != ["CLK & IQ"]:
        raise ValueError("ICG GCLK function differs from the hand model")

    # Latch open while CLK is low, enable is ENA or SE
    lines = ["  reg IQ;"]
    if four_state:
        lines += ["  always @*",
                  "    if (CLK === 1'b0) IQ = ENA | SE;",
                  "    else if (CLK !== 1'b1) IQ = (IQ === (ENA | SE)) ? IQ : 1'bx;"]
    else:
        lines += ["  always_latch", "    if (!CLK) IQ = ENA | SE;"]
    lines.append("  assign GCLK = CLK & IQ;")
    return lines


def model(name, cell, four_state):
    if cell["gating"]:
        body = icg_body(cell, four_state)
    else:
        body = []
        if cell["ff"]:
            body += flop_body(cell["ff"], four_state)
        if cell["latch"]:
            body += latch_body(cell["latch"], four_state)
        if cell["statetable"]:
            raise ValueError("statetable outside a clock gate")
        body += outputs(cell)
    return f"module {name} (\n{ports(cell)}\n);\n" + "\n".join(body) + "\nendmodule\n"


def netlist_cells(netlists):
    """Cell names instantiated in the netlists, and those only ever instantiated without pins."""
    used = {}
    pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|\w+)\s*\((.)", re.M)
    for path in netlists:
        text = Path(path).read_text()
        for match in pattern.finditer(text):
            if match.group(1) in ("module", "input", "output", "wire", "inout", "assign", "reg"):
                continue
            empty = match.group(3) == ")"
            used[match.group(1)] = used.get(match.group(1), True) and empty
    return used


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--out", required=True)
    parser.add_argument("--four-state", action="store_true")
    parser.add_argument("--modules", nargs="*", default=[], help="modules defined elsewhere (macros, netlist modules)")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    arguments = parser.parse_args()

    files = liberty_files(arguments.flow_home)
    if not files:
        sys.exit(f"liberty_models: no ASAP7 TT Liberty under {arguments.flow_home}")
    used = netlist_cells(arguments.netlists)
    wanted = {name for name in used if name not in arguments.modules}
    cells = find_cells(files, wanted)

    flavour = "four-state" if arguments.four_state else "two-state"
    text = [f"// Generated by tests/scan/liberty_models.py ({flavour}) from the ASAP7 TT Liberty; do not edit\n"]
    missing = []
    for name in sorted(wanted):
        if name in cells:
            text.append(model(name, cells[name], arguments.four_state))
        elif used[name]:
            # Physical cells (taps, fillers) have no Liberty and no pins
            text.append(f"module {name} ();\nendmodule\n")
        else:
            missing.append(name)
    if missing:
        sys.exit(f"liberty_models: no Liberty model for {' '.join(missing)}")
    Path(arguments.out).write_text("\n".join(text))
    print(f"liberty_models: {len(wanted)} cells ({flavour}) to {arguments.out}")


if __name__ == "__main__":
    main()
