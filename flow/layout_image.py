# Layout picture for the run records: klayout -zz -r flow/layout_image.py -rd def=X.def -rd png=X.png
import glob
import os

import klayout.db as db
import klayout.lay as lay

platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.path.join(platform, "asap7_tech_1x_201209.lef")] + sorted(
    glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_220121a.lef"))) + [
    os.path.join(platform, name + ".lef") for name in ("fakeram_256x128", "fakeram7_256x34", "fakeram_256x64")]
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.produce_placement_blockages = True
config.produce_regions = True

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(globals()["def"], options, True)
view.max_hier()
view.zoom_fit()

# Rails and straps would hide the cells, so only outlines, pins and blockages are drawn
shown = ("OUTLINE", "PLACEMENT_BLK", "M4.PIN", "M5.PIN", "M1.PIN", "M4.OBS")
layer = view.begin_layers()
while not layer.at_end():
    props = layer.current()
    props.visible = any(props.source.startswith(tag) for tag in shown)
    view.set_layer_properties(layer, props)
    layer.next()
view.save_image(png, 1600, 340)
