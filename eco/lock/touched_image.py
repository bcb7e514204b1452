# Picture of the area that the lock ECO touched: klayout -zz -r eco/lock/touched_image.py -rd start=START.tsv
# -rd eco=ECO.tsv -rd png=OUT.png (cell lists of eco/lock/cell_dump.tcl, coordinates in database units)
import klayout.db as db
import klayout.lay as lay


def read(path):
    cells = {}
    with open(path) as handle:
        for line in handle:
            name, master, x, y, _, far_x, far_y = line.rstrip("\n").split("\t")
            cells[name] = (master, db.Box(int(x), int(y), int(far_x), int(far_y)))
    return cells


def filler(master):
    return master.startswith("FILLER") or master.startswith("DECAP") or master.startswith("TAPCELL")


start, eco = read(globals()["start"]), read(globals()["eco"])
added = [box for name, (master, box) in eco.items() if name not in start and not filler(master)]
removed = [box for name, (master, box) in start.items() if name not in eco and not filler(master)]
window = db.Box()
for box in added + removed:
    window += box
window = window.enlarged(8000, 4000)

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("touched")
layers = {kind: layout.layer(index, 0) for index, kind in enumerate(("cell", "macro", "removed", "added"))}
for name, (master, box) in eco.items():
    if box.overlaps(window) and not filler(master):
        top.shapes(layers["macro" if master.startswith("fakeram") else "cell"]).insert(box)
for box in removed:
    top.shapes(layers["removed"]).insert(box)
for box in added:
    top.shapes(layers["added"]).insert(box)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, True)
view.max_hier()
view.set_config("text-visible", "false")
view.add_missing_layers()
colours = {"cell": 0xc8c8c8, "macro": 0x808080, "removed": 0x2060ff, "added": 0xe02020}
kinds = {layout.get_info(layer).layer: kind for kind, layer in layers.items()}
node = view.begin_layers()
while not node.at_end():
    props = node.current()
    kind = kinds[props.source_layer]
    props.fill_color = colours[kind]
    props.frame_color = colours[kind]
    props.dither_pattern = 0 if kind in ("added", "removed") else 1
    view.set_layer_properties(node, props)
    node.next()
view.zoom_box(db.DBox(window.left * 0.001, window.bottom * 0.001, window.right * 0.001, window.top * 0.001))
width = 1400
height = max(200, int(width * window.height() / max(window.width(), 1)))
view.save_image(globals()["png"], width, height)
print(f"touched_image: {len(added)} added and {len(removed)} removed cells in a window of "
      f"{window.width() / 1000:.1f} x {window.height() / 1000:.1f} um")
