"""Functional patch of the configuration lock, from the frozen and the patched synthesis.

The changed endpoints are found on generic gate netlists of both (Yosys's synthesis up to ABC, flattened), where
unchanged logic keeps its structure: each register input, clock gate enable, macro input and output port gets a
hash of its fan-in cone back to registers, macros and ports (inputs of commutative gates sorted), and an endpoint
whose hash differs, or that is new, is changed. ABC then maps the whole flat design at once and gives different
gates far from the change, so the mapped cones are copied into the routed netlist from each changed endpoint back.
A mapped gate whose cone hash equals one of the frozen mapped netlist, and whose frozen gate is still in the
routed netlist under its name with the same function, is reused there; every other gate is added under a name of
its own. The plan is written as JSON for the ECO stage, and the sign-off equivalence check proves the result.

Usage: cone_diff.py GOLD_GENERIC.json GATE_GENERIC.json FROZEN.json PATCHED.json ROUTED.json PLAN.json REPORT.txt
(netlists as Yosys write_json gives them, the kit's cells read from Liberty as blackboxes)
"""
import hashlib
import json
import re
import sys
from collections import Counter, defaultdict

GENERIC_BOUNDARY = re.compile(r"^(\$_(DFF|DFFE|SDFF|SDFFE|SDFFCE|ALDFF|DLATCH|SR)|ICG|fakeram|DLL|DHL)")
MAPPED_BOUNDARY = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|fakeram)")
MAPPED_REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL)")
COMMUTATIVE = {"$_AND_", "$_OR_", "$_XOR_", "$_NAND_", "$_NOR_", "$_XNOR_"}
CLOCK_PINS = {"C", "CLK"}
PREFIX = "eco_lock_"


def register_name(name):
    """A mapped register's name without the suffix that Yosys gives the flop type it inferred."""
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


def function_of(cell_type):
    """A kit cell's function: its type without drive strength and threshold voltage."""
    return re.sub(r"(x\d+(p\d+)?|xp\d+)(DC)?_ASAP7_75t_\w+$", "", cell_type)


def label(name, bits, index):
    return name if len(bits) == 1 else f"{name}[{index}]"


def odb_name(name, bits=(0,), index=0):
    """A net or instance name as OpenDB keeps it: brackets inside an escaped Verilog name are escaped, a bus bit's
    are not."""
    escaped = name.replace("[", "\\[").replace("]", "\\]")
    return escaped if len(bits) == 1 else f"{escaped}[{index}]"


class Netlist:
    def __init__(self, path, boundary):
        with open(path) as handle:
            modules = json.load(handle)["modules"]
        module = max(modules.values(), key=lambda m: len(m.get("cells", {})))
        self.cells = module["cells"]
        self.ports = module["ports"]
        self.boundary = boundary
        self.names = defaultdict(set)
        self.net_name = {}
        for name, info in module["netnames"].items():
            for index, bit in enumerate(info["bits"]):
                self.names[bit].add(label(name, info["bits"], index))
                if bit not in self.net_name or (self.net_name[bit].startswith("$") and not name.startswith("$")):
                    self.net_name[bit] = odb_name(name, info["bits"], index)
        self.driver = {}
        self.loads = defaultdict(list)
        for name, cell in self.cells.items():
            if "port_directions" not in cell:
                raise SystemExit(f"cone_diff: cell {name} of {cell['type']} has no pin directions")
            for pin, bits in cell["connections"].items():
                for bit in bits:
                    if cell["port_directions"][pin] == "output":
                        self.driver[bit] = (name, pin)
                    else:
                        self.loads[bit].append((name, pin))
        self.port_of = {}
        for port, info in self.ports.items():
            for index, bit in enumerate(info["bits"]):
                if info["direction"] == "input":
                    self.port_of[bit] = label(port, info["bits"], index)
        self.hashes = {}

    def is_boundary(self, name):
        return bool(self.boundary.match(self.cells[name]["type"]))

    def outputs(self, name):
        cell = self.cells[name]
        return [bit for pin, bits in cell["connections"].items() if cell["port_directions"][pin] == "output"
                for bit in bits]

    def register_key(self, name):
        """A register by the public names of its output net; a macro or clock gate by its instance."""
        cell = self.cells[name]
        if cell["type"].startswith("$_") and not name.startswith("$"):
            return frozenset({register_name(name)})
        if cell["type"].startswith("$_"):
            names = self.names[self.outputs(name)[0]]
            public = {n for n in names if not n.startswith("$")}
            return frozenset(public or names or {name})
        if MAPPED_REGISTER.match(cell["type"]):
            return frozenset({register_name(name)})
        return frozenset({name})

    def leaf(self, bit):
        if bit in ("0", "1", "x", "z"):
            return f"const:{bit}"
        if bit in self.port_of:
            return f"port:{self.port_of[bit]}"
        if bit not in self.driver:
            return "undriven"
        name, pin = self.driver[bit]
        if self.is_boundary(name):
            key = self.register_key(name)
            return f"cell:{min(key)}/{pin}" if not self.cells[name]["type"].startswith("$_") else f"reg:{min(key)}"
        return None

    def buffer_input(self, bit):
        """The input of the buffer that drives a net bit, if a buffer drives it: buffers are left out of cones."""
        name, pin = self.driver[bit]
        cell = self.cells[name]
        if cell["type"] in ("$_BUF_",) or function_of(cell["type"]) in ("BUF", "HB1", "HB2", "HB3", "HB4"):
            return cell["connections"]["A"][0]
        return None

    def hash(self, bit):
        """Cone hash of a net bit, without recursion."""
        stack = [bit]
        while stack:
            current = stack[-1]
            if current in self.hashes:
                stack.pop()
                continue
            text = self.leaf(current)
            through = self.buffer_input(current) if text is None else None
            if through is not None:
                if through not in self.hashes:
                    stack.append(through)
                    continue
                text = self.hashes[through]
            if text is None:
                name, pin = self.driver[current]
                cell = self.cells[name]
                inputs = sorted(p for p, d in cell["port_directions"].items() if d == "input")
                missing = [b for p in inputs for b in cell["connections"][p] if b not in self.hashes]
                if missing:
                    stack.extend(missing)
                    continue
                parts = [f"{p}={self.hashes[b]}" for p in inputs for b in cell["connections"][p]]
                if cell["type"] in COMMUTATIVE:
                    parts = sorted(self.hashes[b] for p in inputs for b in cell["connections"][p])
                text = hashlib.sha1("|".join([cell["type"], pin] + parts).encode()).hexdigest()
            self.hashes[current] = text
            stack.pop()
        return self.hashes[bit]

    def endpoints(self):
        """Data inputs of every register, macro and clock gate, and every output port bit."""
        result = {}
        for name, cell in self.cells.items():
            if not self.is_boundary(name):
                continue
            key = self.register_key(name)
            for pin, direction in cell["port_directions"].items():
                if direction == "input" and pin not in CLOCK_PINS:
                    for index, bit in enumerate(cell["connections"][pin]):
                        result[(key, label(pin, cell["connections"][pin], index))] = bit
        for port, info in self.ports.items():
            if info["direction"] == "output":
                for index, bit in enumerate(info["bits"]):
                    result[(frozenset({"port"}), label(port, info["bits"], index))] = bit
        return result


def main():
    gold, gate = Netlist(sys.argv[1], GENERIC_BOUNDARY), Netlist(sys.argv[2], GENERIC_BOUNDARY)
    frozen, patched, routed = (Netlist(path, MAPPED_BOUNDARY) for path in sys.argv[3:6])
    plan_path, report_path = sys.argv[6:8]
    report = []

    # Changed endpoints on the generic netlists
    gold_ends, gate_ends = gold.endpoints(), gate.endpoints()
    gold_hash = {key: gold.hash(bit) for key, bit in gold_ends.items()}
    changed = sorted((key for key, bit in gate_ends.items() if gold_hash.get(key) != gate.hash(bit)),
                     key=lambda k: (min(k[0]), k[1]))
    removed = [key for key in gold_ends if key not in gate_ends]
    report.append(f"generic endpoints: {len(gold_ends)} frozen, {len(gate_ends)} patched, {len(changed)} changed, "
                  f"{len(removed)} removed")
    for key, pin in changed:
        report.append(f"  changed {min(key)} {pin}" + ("" if key in {k for k, _ in gold_ends} else " (new)"))
    if removed or any("port" in key for key, _ in changed):
        raise SystemExit("cone_diff: the patch removes endpoints or changes output ports, which this ECO stage does "
                         "not handle\n" + "\n".join(report))

    # The same endpoints in the patched mapped netlist, by register name or instance
    mapped_by_name = {}
    for name, cell in patched.cells.items():
        if patched.is_boundary(name):
            mapped_by_name[min(patched.register_key(name))] = name
    targets = defaultdict(set)
    for key, pin in changed:
        matches = [mapped_by_name[n] for n in key if n in mapped_by_name]
        if len(matches) != 1:
            raise SystemExit(f"cone_diff: changed register {sorted(key)} has {len(matches)} mapped registers")
        targets[matches[0]].add(pin)
    frozen_names = {min(frozen.register_key(n)) for n in frozen.cells if frozen.is_boundary(n)}
    routed_registers = {min(routed.register_key(n)): n for n in routed.cells if routed.is_boundary(n)}
    new_registers = sorted(n for n in targets if min(patched.register_key(n)) not in frozen_names)
    report.append(f"mapped registers and gates with a changed input: {len(targets)}, new: {' '.join(new_registers)}")

    # Frozen mapped gates by cone hash, where the routed netlist still has them
    frozen_by_hash = {}
    for bit, (name, pin) in frozen.driver.items():
        if frozen.is_boundary(name) or name not in routed.cells or frozen.buffer_input(bit) is not None:
            continue
        if function_of(routed.cells[name]["type"]) != function_of(frozen.cells[name]["type"]):
            continue
        frozen_by_hash.setdefault(frozen.hash(bit), (name, pin))

    def routed_port_net(port):
        """The routed net of an input port, past the input buffer that the flow adds where there is one."""
        bit = next(b for b, p in routed.port_of.items() if p == port)
        loads = routed.loads[bit]
        if len(loads) == 1 and function_of(routed.cells[loads[0][0]]["type"]) == "BUF":
            return routed.net_name[routed.outputs(loads[0][0])[0]]
        return routed.net_name[bit]

    def routed_pin_net(name, pin):
        return routed.net_name[routed.cells[name]["connections"][pin][0]]

    def routed_register_net(name, pin):
        """A register's output past a buffer that the flow put on it, where there is one, so that the patch's new
        loads don't slow the register's own paths."""
        bit = routed.cells[name]["connections"][pin][0]
        buffers = sorted(load for load, load_pin in routed.loads[bit]
                         if function_of(routed.cells[load]["type"]) == "BUF" and load_pin == "A")
        if buffers:
            return routed.net_name[routed.outputs(buffers[0])[0]]
        return routed.net_name[bit]

    added = {}
    realized = {}
    reused = Counter()

    def realize(bit):
        """A routed net, existing or to be added, for a net bit of the patched mapped netlist."""
        stack = [bit]
        while stack:
            current = stack[-1]
            if current in realized:
                stack.pop()
                continue
            target = None
            if current in ("0", "1"):
                target = {"const": current}
            elif current in patched.port_of:
                target = {"net": routed_port_net(patched.port_of[current])}
            elif current in patched.driver and patched.is_boundary(patched.driver[current][0]):
                name, pin = patched.driver[current]
                if name in new_registers:
                    target = {"new_register": min(patched.register_key(name)), "pin": pin}
                else:
                    key = min(patched.register_key(name))
                    if key not in routed_registers:
                        raise SystemExit(f"cone_diff: {key} is not in the routed netlist")
                    target = {"net": routed_register_net(routed_registers[key], pin)}
            elif current not in patched.driver:
                raise SystemExit(f"cone_diff: net bit {current} of the patched netlist has no driver")
            elif patched.buffer_input(current) is not None:
                through = patched.buffer_input(current)
                if through not in realized:
                    stack.append(through)
                    continue
                target = realized[through]
            else:
                match = frozen_by_hash.get(patched.hash(current))
                if match is not None:
                    target = {"net": routed_pin_net(*match)}
                    reused[function_of(frozen.cells[match[0]]["type"])] += 1
            if target is None:
                name, pin = patched.driver[current]
                cell = patched.cells[name]
                inputs = {p: b[0] for p, b in cell["connections"].items() if cell["port_directions"][p] == "input"}
                waiting = [b for b in inputs.values() if b not in realized]
                if waiting:
                    stack.extend(waiting)
                    continue
                new_name = f"{PREFIX}{len(added)}"
                connections = {p: realized[b] for p, b in inputs.items()}
                for p, d in cell["port_directions"].items():
                    if d == "output":
                        connections[p] = {"new_net": f"{new_name}_{p}"}
                added[new_name] = {"type": cell["type"], "patched_cell": name, "connections": connections}
                target = {"new_net": f"{new_name}_{pin}"}
            realized[current] = target
            stack.pop()
        return realized[bit]

    rewire = []
    registers = []
    for name in sorted(targets):
        cell = patched.cells[name]
        # A generic flop's data, enable and reset inputs are all in the mapped flop's D; a clock gate or macro keeps
        # its pins
        pins = targets[name] if not MAPPED_REGISTER.match(cell["type"]) else {"D"}
        inputs = {p: realize(b[0]) for p, b in cell["connections"].items()
                  if cell["port_directions"][p] == "input" and p not in CLOCK_PINS and p in pins}
        if name in new_registers:
            registers.append({"name": min(patched.register_key(name)), "patched_cell": name, "type": cell["type"],
                              "inputs": inputs})
            continue
        routed_name = routed_registers.get(min(patched.register_key(name)))
        if routed_name is None:
            raise SystemExit(f"cone_diff: {name} is not in the routed netlist")
        old = {p: routed_pin_net(routed_name, p) for p in inputs}
        for pin, net in inputs.items():
            if net.get("net") != old[pin]:
                rewire.append({"instance": odb_name(routed_name), "pin": pin, "net": net, "old_net": old[pin]})

    report.append(f"pins rewired: {len(rewire)}, gates added: {len(added)}, frozen gates reused: "
                  f"{sum(reused.values())}")
    for kind, count in sorted(Counter(function_of(c["type"]) for c in added.values()).items()):
        report.append(f"  added {kind} {count}")
    plan = {"changed": [[sorted(k), p] for k, p in changed], "new_registers": registers, "cells": added,
            "rewire": rewire}
    with open(plan_path, "w") as handle:
        json.dump(plan, handle, indent=1, sort_keys=True)
    with open(report_path, "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report))


if __name__ == "__main__":
    main()
