"""Registers that synthesis only numbers get, in the patched synthesis netlist, the numbers of the frozen one.

Yosys numbers a register that has no source name (_82920_ in the frozen netlist), and the patched synthesis numbers
the same register differently (_82035_), so the equivalence check finds no partner for it and every register that
it feeds differs (trial r27t: 1,807 registers). Each numbered register of the patched netlist is paired with the
frozen one whose data input computes the same function: every net of both netlists is simulated bit-parallel on
random words given to the named registers, macro outputs and input ports, the same words in both, with one common
word for every numbered register's output. A pair must be one to one; the sign-off equivalence check then proves
it. The renamed netlist is written beside the original.

Usage: rename_unnamed.py FROZEN.json PATCHED.json PATCHED.v RENAMED.v REPORT.txt LIBERTY...
"""
import gzip
import hashlib
import json
import re
import sys

WIDTH = 512
MASK = (1 << WIDTH) - 1
BOUNDARY = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|fakeram)")
NUMBERED = re.compile(r"_\d+_")


def read_liberty(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        cells = [(m.start(), m.group(1)) for m in re.finditer(r'\bcell\s*\(\s*"?([\w.]+)"?\s*\)', text)]
        for index, (start, cell) in enumerate(cells):
            body = text[start:cells[index + 1][0] if index + 1 < len(cells) else len(text)]
            pins = [(m.start(), m.group(1)) for m in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)', body)]
            for pin_index, (pin_start, pin) in enumerate(pins):
                pin_body = body[pin_start:pins[pin_index + 1][0] if pin_index + 1 < len(pins) else len(body)]
                found = re.search(r'\bfunction\s*:\s*"([^"]+)"', pin_body)
                if found:
                    expression = re.sub(r"!\s*(\w+)", r"(MASK ^ \1)", found.group(1))
                    expression = expression.replace("*", "&").replace("+", "|")
                    if "!" in expression or "'" in expression:
                        raise SystemExit(f"rename_unnamed: function of {cell}/{pin} not understood")
                    functions[(cell, pin)] = compile(expression, f"{cell}/{pin}", "eval")
    return functions


def word(key):
    digest = b"".join(hashlib.sha256(f"{key}/{part}".encode()).digest() for part in range(WIDTH // 256))
    return int.from_bytes(digest, "big") & MASK


class Netlist:
    def __init__(self, path, functions):
        with open(path) as handle:
            modules = json.load(handle)["modules"]
        module = max(modules.values(), key=lambda m: len(m.get("cells", {})))
        self.cells = module["cells"]
        self.functions = functions
        self.driver = {}
        for name, cell in self.cells.items():
            for pin, bits in cell["connections"].items():
                if cell["port_directions"][pin] == "output":
                    for bit in bits:
                        self.driver[bit] = (name, pin)
        self.port_of = {}
        for port, info in module["ports"].items():
            if info["direction"] == "input":
                for index, bit in enumerate(info["bits"]):
                    self.port_of[bit] = f"{port}[{index}]"
        self.numbered = sorted(n for n, c in self.cells.items()
                               if NUMBERED.fullmatch(n) and BOUNDARY.match(c["type"]))
        self.words = {"0": 0, "1": MASK}

    def value(self, bit):
        stack = [bit]
        while stack:
            current = stack[-1]
            if current in self.words:
                stack.pop()
                continue
            if current in self.port_of:
                self.words[current] = word(f"port:{self.port_of[current]}")
            elif current not in self.driver:
                raise SystemExit(f"rename_unnamed: net bit {current} has no driver")
            else:
                name, pin = self.driver[current]
                cell = self.cells[name]
                if BOUNDARY.match(cell["type"]):
                    key = "numbered" if name in self.numbered else re.sub(r"\$_[A-Z0-9_]+_$", "", name)
                    self.words[current] = word(f"cell:{key}/{pin}")
                else:
                    inputs = {p: b[0] for p, b in cell["connections"].items() if cell["port_directions"][p] == "input"}
                    waiting = [b for b in inputs.values() if b not in self.words]
                    if waiting:
                        stack.extend(waiting)
                        continue
                    function = self.functions.get((cell["type"], pin))
                    if function is None:
                        raise SystemExit(f"rename_unnamed: no function for {cell['type']}/{pin}")
                    values = {p: self.words[b] for p, b in inputs.items()}
                    values["MASK"] = MASK
                    self.words[current] = eval(function, {"__builtins__": {}}, values) & MASK
            stack.pop()
        return self.words[bit]

    def data_words(self, name):
        cell = self.cells[name]
        return tuple(self.value(cell["connections"][pin][0]) for pin in sorted(cell["connections"])
                     if cell["port_directions"][pin] == "input" and pin != "CLK")


def main():
    functions = read_liberty(sys.argv[6:])
    frozen, patched = Netlist(sys.argv[1], functions), Netlist(sys.argv[2], functions)
    verilog_in, verilog_out, report_path = sys.argv[3:6]
    by_words = {}
    for name in frozen.numbered:
        by_words.setdefault(frozen.data_words(name), []).append(name)
    pairs = {}
    for name in patched.numbered:
        matches = by_words.get(patched.data_words(name), [])
        if len(matches) != 1:
            raise SystemExit(f"rename_unnamed: {name} of the patched netlist matches {len(matches)} frozen registers")
        pairs[name] = matches[0]
    if len(set(pairs.values())) != len(pairs):
        raise SystemExit("rename_unnamed: two patched registers pair with one frozen register")
    with open(verilog_in) as handle:
        text = handle.read()
    for name in pairs.values():
        if re.search(rf"(?<![\w$\\]){re.escape(name)}(?![\w$])", text):
            raise SystemExit(f"rename_unnamed: {name} already names an object of the patched netlist")
    for old, new in pairs.items():
        text, count = re.subn(rf"(?<=\s){re.escape(old)}(?= \()", new, text)
        if count != 1:
            raise SystemExit(f"rename_unnamed: {old} is instantiated {count} times")
    with open(verilog_out, "w") as handle:
        handle.write(text)
    lines = [f"numbered registers: {len(frozen.numbered)} frozen, {len(patched.numbered)} patched, "
             f"{len(pairs)} paired"] + [f"  {old} -> {new}" for old, new in sorted(pairs.items())]
    with open(report_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
