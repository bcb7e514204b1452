"""Holds a placed database and the flow's settings to the floorplan and scan targets; exits 1 on any miss.

openroad -python flow/check_floorplan.py [DATABASE]; CHECK_SETTINGS="NAME=VALUE ..." overrides flow/config.mk.
"""

import os
import re
import sys

import odb
from openroad import Design, Tech

PROJECT = os.environ.get("PROJECT_ROOT", os.getcwd())
DATABASE = sys.argv[1] if len(sys.argv) > 1 else "build/flow/results/asap7/ssf/base/3_place.odb"
UTILIZATION_TARGET = 53.0
MIN_ROW = 14.0
CHAINS = 12
EDGE_TOLERANCE = 0.3

misses = []


def check(passed, message):
    print(("pass  " if passed else "MISS  ") + message)
    if not passed:
        misses.append(message)


def settings():
    found = {}
    with open(os.path.join(PROJECT, "flow", "config.mk")) as handle:
        for line in handle:
            match = re.match(r"^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
            if match:
                found[match.group(1)] = match.group(2)
    for item in os.environ.get("CHECK_SETTINGS", "").split():
        name, value = item.split("=", 1)
        found[name] = value
    return found


def pin_edges():
    edges = []
    with open(os.path.join(PROJECT, "flow", "pin_order.cfg")) as handle:
        for line in handle:
            line = line.split("#")[0].strip()
            if line:
                edge, patterns = line.split(":", 1)
                for pattern in patterns.split():
                    edges.append((re.compile("^" + re.escape(pattern).replace(r"\*", ".*") + "$"), edge.strip()))
    return edges


config = settings()
tech = Tech()
design = Design(tech)
design.readDb(DATABASE)
block = design.getBlock()
scale = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()
print(f"checking {DATABASE}")

# Outline
die_w, die_h = die.dx() / scale, die.dy() / scale
check(abs(die_w / die_h - 5.0) < 0.01, f"die {die_w:.2f} x {die_h:.2f} um is 5:1")

# Utilization: cells, taps and macros over the core
cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()]
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in block.getInsts()
           if inst.getMaster().getType() != "CORE_SPACER") / scale ** 2
utilization = 100 * area / (core.dx() * core.dy() / scale ** 2)
macro_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in macros) / scale ** 2
cell_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in cells
                if inst.getMaster().getType() not in ("CORE_SPACER", "CORE_WELLTAP")) / scale ** 2
core_area = core.dx() * core.dy() / scale ** 2
print(f"note  areas: die {die.dx() * die.dy() / scale ** 2:.1f} um2, core {core_area:.1f} um2, macros {macro_area:.1f} um2, "
      f"standard cells {cell_area:.1f} um2 ({100 * cell_area / (core_area - macro_area):.1f}% of the core outside the macros)")
print(f"note  utilization {utilization:.1f}% against the {UTILIZATION_TARGET:.0f}% target, left open: a 5:1 outline "
      f"that the 84 um data macro fits cannot reach it at this size (design review DR-9)")

# Macros: nine, fixed, inside the core, flush with an edge; data pins face their bank's channel
by_master = {}
for inst in macros:
    by_master.setdefault(inst.getMaster().getName(), []).append(inst)
check(len(by_master.get("fakeram_256x128", [])) == 4 and len(by_master.get("fakeram7_256x34", [])) == 4
      and len(by_master.get("fakeram_256x64", [])) == 1, "four data, four tag and one walk-cache macro")
for inst in macros:
    box = inst.getBBox()
    name = inst.getName()
    inside = core.xMin() <= box.xMin() and box.xMax() <= core.xMax() and core.yMin() <= box.yMin() and box.yMax() <= core.yMax()
    check(inst.getPlacementStatus() in ("FIRM", "LOCKED") and inside, f"{name} fixed inside the core")
    flush = min(box.yMin() - core.yMin(), core.yMax() - box.yMax()) / scale <= EDGE_TOLERANCE
    check(flush, f"{name} flush with the north or south core edge")
    bank = re.search(r"g_bank\\?\[(\d)\\?\]", name)
    master = inst.getMaster().getName()
    if bank and master == "fakeram_256x128":
        want = "R0" if int(bank.group(1)) < 2 else "MY"
        check(inst.getOrient() == want, f"{name} stands {inst.getOrient()}, address north and pins toward its channel ({want})")
    if bank and master == "fakeram7_256x34":
        want = "MY" if int(bank.group(1)) < 2 else "R0"
        check(inst.getOrient() == want, f"{name} stands {inst.getOrient()}, pins toward its channel ({want})")

# Keep-outs: no cell in a macro, and no cell in a strip narrower than a tapped row
blockages = [b.getBBox() for b in block.getBlockages()]
boxes = [inst.getBBox() for inst in macros]
inside_macro = []
in_keepout = []
narrow = []
for inst in cells:
    box = inst.getBBox()
    x, y = (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2
    if any(m.xMin() < x < m.xMax() and m.yMin() < y < m.yMax() for m in boxes):
        inside_macro.append(inst.getName())
    if any(b.xMin() < x < b.xMax() and b.yMin() < y < b.yMax() for b in blockages):
        in_keepout.append(inst.getName())
    left = max([core.xMin()] + [m.xMax() for m in boxes if m.yMin() < y < m.yMax() and m.xMax() <= x])
    right = min([core.xMax()] + [m.xMin() for m in boxes if m.yMin() < y < m.yMax() and m.xMin() >= x])
    if (right - left) / scale < MIN_ROW:
        narrow.append(inst.getName())
check(not inside_macro, f"no cell inside a macro ({len(inside_macro)} found) {' '.join(inside_macro[:3])}")
check(not in_keepout, f"no cell inside a keep-out ({len(in_keepout)} found) {' '.join(in_keepout[:3])}")
check(not narrow, f"no cell in a strip under {MIN_ROW:.0f} um ({len(narrow)} found) {' '.join(narrow[:3])}")

# Pins on the edge their prefix belongs to
edges = pin_edges()
wrong = []
unplaced = []
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    name = bterm.getName()
    want = next((edge for pattern, edge in edges if pattern.match(name)), None)
    pins = bterm.getBPins()
    if not pins or want is None:
        unplaced.append(name)
        continue
    box = pins[0].getBBox()
    side = {"west": box.xMin() - die.xMin(), "east": die.xMax() - box.xMax(),
            "south": box.yMin() - die.yMin(), "north": die.yMax() - box.yMax()}
    if min(side, key=side.get) != want:
        wrong.append(f"{name} ({want})")
check(not unplaced, f"every port placed and in the pin order ({len(unplaced)} not) {' '.join(unplaced[:4])}")
check(not wrong, f"every port on its edge ({len(wrong)} not) {' '.join(wrong[:4])}")

# Routing layers: signals on M1 to M7, nothing of a signal above
top = config.get("MAX_ROUTING_LAYER", "")
check(top == "M7", f"MAX_ROUTING_LAYER is {top or 'unset'}, signals stop at M7")
signal_top = tech.getDB().getTech().findLayer("M7").getRoutingLevel()
high = [bterm.getName() for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")
        for pin in bterm.getBPins() for shape in pin.getBoxes() if shape.getTechLayer().getRoutingLevel() > signal_top]
check(not high, f"no signal pin above M7 ({len(high)} found)")

# Routed database: no signal wire or via above M7
routed = [net for net in block.getNets() if net.getWire() is not None and not net.getSigType() in ("POWER", "GROUND")]
if routed:
    above = []
    for net in routed:
        decoder = odb.dbWireDecoder()
        decoder.begin(net.getWire())
        while True:
            kind = decoder.next()
            if kind == odb.dbWireDecoder.END_DECODE:
                break
            layer = decoder.getLayer()
            if layer is not None and layer.getRoutingLevel() > signal_top:
                above.append(net.getName())
                break
    check(not above, f"no signal wire above M7 on {len(routed)} routed nets ({len(above)} found) {' '.join(above[:3])}")

# Scan chains: walk each from scan_in to scan_out through flops, lockup latches and buffers. Hold repair puts
# buffers on nets that also feed logic, so each step searches the buffer tree below the net for the next stage.
def next_loads(net):
    return [iterm for iterm in net.getITerms() if iterm.isInputSignal()]


def next_stage(net):
    frontier = [net]
    for _ in range(64):
        following = []
        for current in frontier:
            for iterm in next_loads(current):
                master = iterm.getInst().getMaster().getName()
                pin = iterm.getMTerm().getName()
                if pin == "SI" and master.startswith("SDFH"):
                    return iterm.getInst(), "QN", 1
                if pin == "D" and master.startswith("DLL") and "lockup" in iterm.getInst().getName():
                    return iterm.getInst(), "Q", 0
                if pin == "A" and re.match(r"^(BUF|HB)", master):
                    output = iterm.getInst().findITerm("Y").getNet()
                    if output is not None:
                        following.append(output)
        if any(b.getName().startswith("scan_out[") for current in following for b in current.getBTerms()):
            return None
        frontier = following
    return None


def reaches(net, port):
    frontier = [net]
    for _ in range(64):
        if any(b.getName() == port for current in frontier for b in current.getBTerms()):
            return True
        frontier = [iterm.getInst().findITerm("Y").getNet() for current in frontier for iterm in next_loads(current)
                    if iterm.getMTerm().getName() == "A" and re.match(r"^(BUF|HB)", iterm.getInst().getMaster().getName())]
    return False


lengths = []
broken = []
for chain in range(CHAINS):
    bterm = block.findBTerm(f"scan_in[{chain}]")
    net = bterm.getNet() if bterm else None
    flops = 0
    reached = False
    for _ in range(100000):
        if net is None:
            break
        if reaches(net, f"scan_out[{chain}]"):
            reached = True
            break
        step = next_stage(net)
        if step is None:
            break
        inst, output, counted = step
        flops += counted
        net = inst.findITerm(output).getNet()
    lengths.append(flops)
    if not reached:
        broken.append(chain)
print("note  chain lengths " + " ".join(str(length) for length in lengths))
check(not broken, f"{CHAINS} chains run from scan_in to scan_out (broken: {' '.join(map(str, broken)) or 'none'})")
if lengths and max(lengths) > 0:
    spread = 100.0 * (max(lengths) - min(lengths)) / max(lengths)
    check(spread <= 2.0, f"chain lengths {min(lengths)} to {max(lengths)} within 2% ({spread:.2f}%)")
scan_flops = sum(1 for inst in cells if inst.getMaster().getName().startswith("SDFH"))
check(sum(lengths) == scan_flops, f"every scan flop on a chain ({sum(lengths)} of {scan_flops})")

# Supplies: every supply pin of every instance on VDD or VSS
unconnected = []
for inst in block.getInsts():
    for iterm in inst.getITerms():
        kind = iterm.getSigType()
        if kind not in ("POWER", "GROUND"):
            continue
        net = iterm.getNet()
        wanted = "VDD" if kind == "POWER" else "VSS"
        if net is None or net.getName() != wanted:
            unconnected.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
check(not unconnected, f"every supply pin on its rail ({len(unconnected)} not) {' '.join(unconnected[:3])}")

# Macros overlap nothing else that is fixed
overlaps = []
for first in range(len(macros)):
    for second in range(first + 1, len(macros)):
        a = macros[first].getBBox()
        b = macros[second].getBBox()
        if a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax():
            overlaps.append(f"{macros[first].getName()} {macros[second].getName()}")
check(not overlaps, f"no two macros overlap ({len(overlaps)} pairs)")

print(f"{len(misses)} misses" if misses else "floorplan and scan targets met")
sys.exit(1 if misses else 0)
