"""Floorplan of the stream security filter: outline check, macros, keep-outs and pins.

Outline. The data macro (fakeram_256x128, 16.72 x 84.00 um) cannot turn 90 degrees, so the core needs
ceil(84.00 / 0.27) = 312 rows, 84.24 um. A margin of four rows (1.08 um) on every side makes the die
86.40 um high, and the 5:1 ratio makes it 432.00 um wide, so the core is 432.00 - 2.16 = 429.84 um wide
(7,960 sites) and 36,210 um2. The nine macros take 7,820 um2 of it.

Columns, west to east: a strip for the walk and command ports, the walk cache, banks 0 and 1 (tag, channel,
data), the middle (ingress, region check, results), banks 2 and 3 (data, channel, tag), and a strip for the
register port, TAP and BIST. The middle is sized from its cell area at the target density and the ends take
the rest, so that banks 0 and 3 stay well within the crossbar's wire budget of the middle.

FLOORPLAN_STEP=tracks gives the M6 account over the data macros on a placed database instead.
"""

import math
import os
import re
import sys

import odb
from openroad import Design, Tech

ROW_HEIGHT = 0.27
SITE_WIDTH = 0.054
MARGIN_ROWS = 4
ASPECT = 5.0
M4_PITCH = 0.048

# Rows under 14 um get no taps, and the rows stop 1 um short of every macro, so a strip needs 16 um to hold cells
MIN_ROW = 14.0
HALO = 1.0
MIN_STRIP = MIN_ROW + 2 * HALO
CHANNEL = 16.2

# Highest cell density of a column before repair, below PLACE_DENSITY so that repair and the clock tree have room
TARGET_DENSITY = 0.5

# Crossbar wire from the middle's centre to the far banks' channels, at about 0.9 ps/um with repeaters
CROSSBAR_PS_PER_UM = 0.9
CROSSBAR_BUDGET_PS = 180.0

DATA = "fakeram_256x128"
TAG = "fakeram7_256x34"
WALK = "fakeram_256x64"

# Units by instance name after flattening; anything unmatched belongs to the middle
UNIT_PATTERNS = [
    ("bank", re.compile(r"^g_bank\\?\[\d|^u_walk\.g_mt\\?\[")),
    ("west", re.compile(r"^u_walk\.")),
    ("east", re.compile(r"^(u_reg_port|u_tap|u_mbist|u_cfg_reset)\.")),
]

root = os.environ.get("PROJECT_ROOT", os.getcwd())
results = os.environ.get("RESULTS_DIR", ".")
reports = os.environ.get("REPORTS_DIR", results)
step = os.environ.get("FLOORPLAN_STEP", "macros")


def um(block, value):
    return value / block.getDbUnitsPerMicron()


def dbu(block, value):
    return int(round(value * block.getDbUnitsPerMicron()))


def fail(message):
    print(f"[ERROR FLW-0020] floorplan: {message}")
    sys.exit(1)


def bank_of(name):
    match = re.search(r"g_bank\\?\[(\d)\\?\]|u_bank(\d)", name)
    if not match:
        return None
    return int(match.group(1) or match.group(2))


def find_macros(block):
    found = {"data": {}, "tag": {}, "walk": []}
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if master == WALK:
            found["walk"].append(inst)
        elif master in (DATA, TAG):
            bank = bank_of(inst.getName())
            kind = "data" if master == DATA else "tag"
            if bank is None or bank in found[kind]:
                fail(f"cannot tell the bank of {master} {inst.getName()}")
            found[kind][bank] = inst
    if len(found["walk"]) != 1 or sorted(found["data"]) != [0, 1, 2, 3] or sorted(found["tag"]) != [0, 1, 2, 3]:
        fail("expected one walk cache and four data and tag macros")
    return found


def unit_of(name):
    for unit, pattern in UNIT_PATTERNS:
        if pattern.search(name):
            return unit
    return None


def unit_areas(block):
    """Cell area of each unit. Flat synthesis names only the registers, so every other cell joins the unit
    that most of its neighbours belong to, spreading outward from the registers."""
    cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()]
    unit = {}
    for inst in cells:
        name = unit_of(inst.getName())
        if name is not None or inst.getMaster().isSequential():
            unit[inst.getName()] = name or "middle"
    neighbours = {inst.getName(): [] for inst in cells}
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND", "CLOCK") or net.getITermCount() > 32:
            continue
        names = [iterm.getInst().getName() for iterm in net.getITerms() if iterm.getInst().getName() in neighbours]
        for name in names:
            neighbours[name] += [other for other in names if other != name]
    for _ in range(64):
        changed = {}
        for name, around in neighbours.items():
            if name in unit:
                continue
            votes = {}
            for other in around:
                if other in unit:
                    votes[unit[other]] = votes.get(unit[other], 0) + 1
            if votes:
                changed[name] = max(sorted(votes), key=votes.get)
        if not changed:
            break
        unit.update(changed)
    areas = {"west": 0.0, "east": 0.0, "bank": 0.0, "middle": 0.0}
    for inst in cells:
        master = inst.getMaster()
        areas[unit.get(inst.getName(), "middle")] += um(block, master.getWidth()) * um(block, master.getHeight())
    return areas


def check_outline(block, data_height):
    rows = math.ceil(round(data_height / ROW_HEIGHT, 6))
    core_height = rows * ROW_HEIGHT
    margin = MARGIN_ROWS * ROW_HEIGHT
    die_height = core_height + 2 * margin
    die_width = ASPECT * die_height
    core_width = die_width - 2 * margin
    die = block.getDieArea()
    core = block.getCoreArea()
    expected = [(um(block, die.xMax()), die_width), (um(block, die.yMax()), die_height),
                (um(block, core.dx()), core_width), (um(block, core.dy()), core_height),
                (um(block, core.xMin()), margin), (um(block, core.yMin()), margin)]
    for got, want in expected:
        if abs(got - want) > 0.001:
            fail(f"outline {um(block, die.xMax()):.3f} x {um(block, die.yMax()):.3f} um with core "
                 f"{um(block, core.dx()):.3f} x {um(block, core.dy()):.3f} um, derived {die_width:.3f} x "
                 f"{die_height:.3f} with core {core_width:.3f} x {core_height:.3f}")
    print(f"floorplan: die {die_width:.2f} x {die_height:.2f} um, core {core_width:.2f} x {core_height:.2f} um "
          f"({rows} rows, {round(core_width / SITE_WIDTH)} sites)")


def column_widths(block, macros, areas):
    core = block.getCoreArea()
    height = um(block, core.dy())
    width = um(block, core.dx())
    size = {kind: (um(block, inst.getMaster().getWidth()), um(block, inst.getMaster().getHeight()))
            for kind, inst in (("data", macros["data"][0]), ("tag", macros["tag"][0]), ("walk", macros["walk"][0]))}
    bank_width = size["tag"][0] + CHANNEL + size["data"][0]
    free_width = width - size["walk"][0] - 4 * bank_width

    # The middle gets the room its logic needs at the target density and no more, since the command and
    # crossbar paths from the middle to the far banks grow with it; the rest goes equally to the two ends.
    # A bank's logic fills its channel and the rows under its tag, and spills into a gap beside it only if it must.
    under_walk = size["walk"][0] * (height - size["walk"][1])
    bank_room = CHANNEL * height + size["tag"][0] * (height - size["tag"][1])
    spill = max(0.0, areas["bank"] / 4 / TARGET_DENSITY - bank_room) / height
    gap = max(MIN_STRIP, 2 * spill) if spill > 0 else 0.0
    middle = max(MIN_STRIP, areas["middle"] / TARGET_DENSITY / height)
    west = max(MIN_STRIP, (areas["west"] / TARGET_DENSITY - under_walk) / height)
    east = max(MIN_STRIP, areas["east"] / TARGET_DENSITY / height)
    left = free_width - 2 * gap - middle - west - east
    if left < 0:
        fail(f"the units need {-left:.1f} um more than the core has at {100 * TARGET_DENSITY:.0f}% density")
    west += left / 2
    east += left / 2
    density = {"west": areas["west"] / (west * height + under_walk), "east": areas["east"] / (east * height),
               "bank": areas["bank"] / 4 / (bank_room + gap * height / 2), "middle": areas["middle"] / (middle * height)}
    return {"west": west, "gap": gap, "middle": middle, "east": east, "density": density, "size": size}


def snap(value, pitch, origin=0.0):
    return origin + math.floor((value - origin) / pitch + 1e-6) * pitch


def place(block, inst, x, y, orient):
    inst.setOrient(orient)
    inst.setLocation(dbu(block, x), dbu(block, y))
    inst.setPlacementStatus("FIRM")


def place_macros(block, macros, columns):
    core = block.getCoreArea()
    left = um(block, core.xMin())
    bottom = um(block, core.yMin())
    top = um(block, core.yMax())
    size = columns["size"]

    # Macro pins sit 0.060 um above the origin on a 0.048 um grid, so an origin on a multiple of the M4 pitch
    # puts every pin on an M4 track; rounding stays inside the core and leaves strips too thin for a row
    south_y = math.ceil(bottom / M4_PITCH - 1e-6) * M4_PITCH

    def north_y(height):
        return snap(top - height, M4_PITCH)

    def site(x):
        return left + math.ceil((x - left) / SITE_WIDTH - 1e-6) * SITE_WIDTH

    x = left + columns["west"]
    # Walk cache faces the west strip, where the walk and command logic sits
    walk_x = site(x)
    place(block, macros["walk"][0], walk_x, north_y(size["walk"][1]), "R0")
    x = walk_x + size["walk"][0]

    # West banks: tag, channel, data; tag pins face east and data pins west, both into the channel
    for bank in (0, 1):
        tag_x = site(x)
        place(block, macros["tag"][bank], tag_x, north_y(size["tag"][1]), "MY")
        data_x = site(tag_x + size["tag"][0] + CHANNEL)
        place(block, macros["data"][bank], data_x, south_y, "R0")
        x = data_x + size["data"][0] + columns["gap"]

    # East banks mirror the west ones from the east edge inward: data, channel, tag
    def site_down(x):
        return left + math.floor((x - left) / SITE_WIDTH + 1e-6) * SITE_WIDTH

    x = left + um(block, core.dx()) - columns["east"]
    for bank in (3, 2):
        tag_x = site_down(x - size["tag"][0])
        place(block, macros["tag"][bank], tag_x, north_y(size["tag"][1]), "R0")
        data_x = site_down(tag_x - CHANNEL - size["data"][0])
        place(block, macros["data"][bank], data_x, south_y, "MY")
        x = data_x - columns["gap"]


def channel_centre(block, macros, bank):
    data = macros["data"][bank].getBBox()
    tag = macros["tag"][bank].getBBox()
    return um(block, (min(data.xMax(), tag.xMax()) + max(data.xMin(), tag.xMin())) / 2)


def check_crossbar(block, macros):
    middle = um(block, (macros["data"][1].getBBox().xMax() + macros["data"][2].getBBox().xMin()) / 2)
    for bank in range(4):
        distance = abs(channel_centre(block, macros, bank) - middle)
        delay = distance * CROSSBAR_PS_PER_UM
        print(f"floorplan: bank {bank} channel {distance:6.1f} um from the middle, about {delay:5.1f} ps of crossbar wire")
        if delay > CROSSBAR_BUDGET_PS:
            fail(f"bank {bank} is beyond the crossbar budget of {CROSSBAR_BUDGET_PS:.0f} ps")


def add_keepouts(block):
    """Blocks every strip under MIN_STRIP between a macro and its neighbour or the core edge that can hold a cell."""
    core = block.getCoreArea()
    boxes = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()]
    strips = []
    for box in boxes:
        for side in ("west", "east", "south", "north"):
            if side in ("west", "east"):
                lo, hi = box.yMin(), box.yMax()
                overlap = [b for b in boxes if b is not box and b.yMin() < hi and b.yMax() > lo]
                if side == "west":
                    edge = max([core.xMin()] + [b.xMax() for b in overlap if b.xMax() <= box.xMin()])
                    strip = (edge, lo, box.xMin(), hi)
                else:
                    edge = min([core.xMax()] + [b.xMin() for b in overlap if b.xMin() >= box.xMax()])
                    strip = (box.xMax(), lo, edge, hi)
            else:
                lo, hi = box.xMin(), box.xMax()
                overlap = [b for b in boxes if b is not box and b.xMin() < hi and b.xMax() > lo]
                if side == "south":
                    edge = max([core.yMin()] + [b.yMax() for b in overlap if b.yMax() <= box.yMin()])
                    strip = (lo, edge, hi, box.yMin())
                else:
                    edge = min([core.yMax()] + [b.yMin() for b in overlap if b.yMin() >= box.yMax()])
                    strip = (lo, box.yMax(), hi, edge)
            across = strip[2] - strip[0] if side in ("west", "east") else strip[3] - strip[1]
            thinnest = SITE_WIDTH if side in ("west", "east") else ROW_HEIGHT
            if dbu(block, thinnest) <= across < dbu(block, MIN_STRIP) - 1 and strip not in strips:
                strips.append(strip)
    for strip in strips:
        odb.dbBlockage_create(block, *strip)
        print(f"floorplan: keep-out {um(block, strip[0]):.2f} {um(block, strip[1]):.2f} "
              f"{um(block, strip[2]):.2f} {um(block, strip[3]):.2f}")
    return strips


def natural_key(name):
    match = re.match(r"^(.*?)(?:\[(\d+)\])?$", name)
    return (match.group(1), int(match.group(2) or 0))


def read_pin_order(block):
    order = {}
    taken = set()
    names = sorted((bterm.getName() for bterm in block.getBTerms()), key=natural_key)
    with open(os.path.join(root, "flow", "pin_order.cfg")) as handle:
        for line in handle:
            line = line.split("#")[0].strip()
            if not line:
                continue
            edge, patterns = line.split(":", 1)
            pins = []
            for pattern in patterns.split():
                regex = re.compile("^" + re.escape(pattern).replace(r"\*", ".*") + "$")
                matched = [name for name in names if regex.match(name) and name not in taken]
                if not matched:
                    fail(f"pin pattern {pattern} on the {edge} edge matches no free port")
                pins += matched
                taken.update(matched)
            order[edge.strip()] = pins
    missing = [name for name in names if name not in taken and block.findBTerm(name).getSigType() not in ("POWER", "GROUND")]
    if missing:
        fail(f"ports without an edge: {' '.join(missing[:8])}")
    return order


def place_pins(design, block, order, macros):
    die = block.getDieArea()
    core = block.getCoreArea()
    # North and south pins sit above and below the middle column; west and east ones along the whole edge
    middle_left = um(block, macros["data"][1].getBBox().xMax())
    middle_right = um(block, macros["data"][2].getBBox().xMin())
    spans = {
        "north": (middle_left, middle_right, "M5", um(block, die.yMax())),
        "south": (middle_left, middle_right, "M5", um(block, die.yMin())),
        "west": (um(block, core.yMin()), um(block, core.yMax()), "M4", um(block, die.xMin())),
        "east": (um(block, core.yMin()), um(block, core.yMax()), "M4", um(block, die.xMax())),
    }
    for edge, pins in order.items():
        start, end, layer, fixed = spans[edge]
        pitch = (end - start) / len(pins)
        if pitch < 3 * M4_PITCH:
            fail(f"{len(pins)} pins do not fit the {edge} edge")
        for index, name in enumerate(pins):
            along = snap(start + (index + 0.5) * pitch, M4_PITCH, 0.012)
            inward = {"north": -0.096, "south": 0.096, "west": 0.096, "east": -0.096}[edge]
            if edge in ("north", "south"):
                location, size = (along, fixed + inward), (0.024, 0.192)
            else:
                location, size = (fixed + inward, along), (0.192, 0.024)
            design.evalTclString(
                f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{location[0]:.3f} {location[1]:.3f}}} "
                f"-pin_size {{{size[0]} {size[1]}}} -force_to_die_boundary -placed_status")
        print(f"floorplan: {len(pins)} pins on the {edge} edge, {pitch:.3f} um apart on {layer}")
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            bpin.setPlacementStatus("FIRM")


def macros_step(design, block):
    macros = find_macros(block)
    check_outline(block, um(block, macros["data"][0].getMaster().getHeight()))
    areas = unit_areas(block)
    columns = column_widths(block, macros, areas)
    print("floorplan: cell area by unit, um2: " + ", ".join(f"{k} {v:.0f}" for k, v in areas.items()))
    print(f"floorplan: columns west {columns['west']:.1f}, bank gaps {columns['gap']:.1f}, middle {columns['middle']:.1f}, "
          f"east {columns['east']:.1f} um")
    print("floorplan: cell density by column: " + ", ".join(f"{k} {100 * v:.0f}%" for k, v in columns["density"].items()))
    place_macros(block, macros, columns)
    for inst in sorted([macros["walk"][0]] + list(macros["tag"].values()) + list(macros["data"].values()),
                       key=lambda i: i.getBBox().xMin()):
        box = inst.getBBox()
        print(f"floorplan: {inst.getName():40s} {inst.getMaster().getName():16s} {inst.getOrient():3s} "
              f"x {um(block, box.xMin()):7.3f}..{um(block, box.xMax()):7.3f} y {um(block, box.yMin()):6.3f}..{um(block, box.yMax()):6.3f}")
    check_crossbar(block, macros)
    add_keepouts(block)
    place_pins(design, block, read_pin_order(block), macros)


def tracks_step(block):
    """M6 is the only horizontal layer over a data macro: count its free tracks against the nets that cross."""
    tech = block.getDb().getTech()
    layer = tech.findLayer("M6")
    grid = block.findTrackGrid(layer)
    track_ys = grid.getGridY()
    spacing = layer.getSpacing()
    half = layer.getWidth() / 2
    supply = []
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for wire in swire.getWires():
                if wire.getTechLayer() == layer and not wire.isVia():
                    supply.append((wire.xMin(), wire.xMax(), wire.yMin(), wire.yMax()))
    spans = {}
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        xs = [iterm.getBBox().xCenter() for iterm in net.getITerms()]
        xs += [bterm.getBBox().xCenter() for bterm in net.getBTerms() if bterm.getBPins()]
        if len(xs) > 1:
            spans[net.getName()] = (min(xs), max(xs))
    lines = ["macro                                    M6 tracks  supply  free  crossing  left"]
    short = False
    for inst in sorted(block.getInsts(), key=lambda i: i.getBBox().xMin()):
        if inst.getMaster().getName() != DATA:
            continue
        box = inst.getBBox()
        tracks = [y for y in track_ys if box.yMin() <= y <= box.yMax()]
        blocked = [y for y in tracks if any(x0 < box.xMax() and x1 > box.xMin() and y0 - spacing - half < y < y1 + spacing + half
                                            for x0, x1, y0, y1 in supply)]
        crossing = sum(1 for low, high in spans.values() if low < box.xMin() and high > box.xMax())
        free = len(tracks) - len(blocked)
        short |= crossing > free
        lines.append(f"{inst.getName():40s} {len(tracks):9d} {len(blocked):7d} {free:5d} {crossing:9d} {free - crossing:5d}")
    text = "\n".join(lines)
    print(text)
    os.makedirs(reports, exist_ok=True)
    with open(os.path.join(reports, "m6_tracks.txt"), "w") as handle:
        handle.write(text + "\n")
    if short:
        fail("more nets cross a data macro than M6 has free tracks over it")


tech = Tech()
design = Design(tech)
if step == "macros":
    design.readDb(os.path.join(results, "2_1_floorplan.odb"))
    macros_step(design, design.getBlock())
    design.writeDb(os.path.join(results, "2_2_floorplan_macro.odb"))
elif step == "tracks":
    design.readDb(os.environ.get("FLOORPLAN_DB", os.path.join(results, "3_place.odb")))
    tracks_step(design.getBlock())
else:
    fail(f"unknown FLOORPLAN_STEP {step}")
