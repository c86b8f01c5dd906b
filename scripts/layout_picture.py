# Layout picture from a DEF

import os

import klayout.db as db
import klayout.lay as lay

lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lef")
lef_names = [
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeregfile_128x64.lef",
    "fakeregfile_64x64.lef",
    "fakeregfile_32x46.lef",
]

# Load the DEF over the kit's LEF views
options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = [os.path.join(lef_dir, name) for name in lef_names]
options.lefdef_config.read_lef_with_def = False
layout = db.Layout()
layout.read(os.environ["DEF"], options)
top = layout.top_cell()

# Collect a summary layout
summary = db.Layout()
summary.dbu = layout.dbu
summary_top = summary.create_cell("summary")
cells = summary.layer(1, 0)
macros = summary.layer(2, 0)
keepout = summary.layer(3, 0)
straps = summary.layer(4, 0)
outline = summary.layer(5, 0)

for instance in top.each_inst():
    summary_top.shapes(cells).insert(instance.bbox())

with open(os.environ["MACROS"]) as lines:
    for line in lines:
        x_min, y_min, x_max, y_max = (int(value) for value in line.split())
        summary_top.shapes(macros).insert(db.Box(x_min, y_min, x_max, y_max))

for index in layout.layer_indexes():
    name = layout.get_info(index).name
    target = {"PLACEMENT_BLK": keepout, "M7": straps, "OUTLINE": outline}.get(name)
    if target is not None:
        summary_top.shapes(target).insert(top.shapes(index))

# Draw each layer in its own colour
view = lay.LayoutView()
view.create_layout(True)
view.active_cellview().layout().assign(summary)
view.active_cellview().cell_name = "summary"
styles = [(1, 0xb0c4de, 0), (2, 0xd2691e, 0), (3, 0x808080, 5), (4, 0x2e8b57, 0), (5, 0xffffff, 1)]
for layer_number, colour, pattern in styles:
    properties = lay.LayerPropertiesNode()
    properties.source_layer = layer_number
    properties.source_datatype = 0
    properties.fill_color = colour
    properties.frame_color = 0x000000 if layer_number in (3, 5) else colour
    properties.dither_pattern = pattern
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.max_hier_levels = 1
view.zoom_fit()
view.save_image(os.environ["PNG"], 900, 470)
