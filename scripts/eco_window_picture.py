"""Window picture of a metal-only change

Usage: eco_window_picture.py BEFORE.gds AFTER.gds X0 Y0 X1 Y1 OUT.png

Draws the routing layers M1 to M4 and their vias in one window of two GDS
files side by side, the block before a change on the left and after it on
the right, with the window given in microns. What the change removed is
drawn solid black on the left, what it added solid black on the right, and
both areas are printed. The layer numbers come from the
ASAP7 platform's KLayout layer file, by their names. Exits with status 1 on
a missing file, a window with no shape in either GDS, or no picture.
"""

import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

LAYERS = [
    # name, fill colour, dither pattern
    ("M1", 0x2060C0, 5),
    ("V1", 0x000000, 0),
    ("M2", 0xC03020, 9),
    ("V2", 0x000000, 0),
    ("M3", 0x20A040, 13),
    ("V3", 0x000000, 0),
    ("M4", 0xC08000, 17),
]
GAP_UM = 0.5
CHANGE_LAYER = (1000, 0)
WIDTH_PX = 1800


def fail(message):
    print(f"eco_window_picture: {message}")
    sys.exit(1)


def layer_numbers(layer_file):
    """Map each drawing layer's name to its GDS layer and datatype"""
    numbers = {}
    with open(layer_file) as handle:
        for line in handle:
            found = re.search(r"<name>\s*(\d+)\s*/\s*(\d+)\s+(\S+)\s+drawing\s*</name>", line)
            if found:
                numbers[found.group(3)] = (int(found.group(1)), int(found.group(2)))
    return numbers


def main(arguments):
    if len(arguments) != 7:
        print(__doc__.strip().splitlines()[2])
        sys.exit(2)
    before, after, *window, picture = arguments
    for path in (before, after):
        if not os.path.isfile(path):
            fail(f"no GDS {path}")
    try:
        x0, y0, x1, y1 = (float(value) for value in window)
    except ValueError:
        fail(f"the window {' '.join(window)} is not four numbers")
    if x1 <= x0 or y1 <= y0:
        fail(f"the window ({x0}, {y0}) to ({x1}, {y1}) is empty")
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        fail("FLOW_HOME is not set")
    layer_file = os.path.join(flow_home, "platforms/asap7/KLayout/asap7.lyp")
    if not os.path.isfile(layer_file):
        fail(f"no layer file {layer_file}")
    numbers = layer_numbers(layer_file)
    missing = [name for name, _, _ in LAYERS if name not in numbers]
    if missing:
        fail(f"the layer file names no drawing layer {', '.join(missing)}")

    # Copy each GDS's shapes in the window, flattened and clipped, into one
    # layout, the second panel shifted right by the window's width and a gap
    combined = db.Layout()
    combined.dbu = 0.0
    top = combined.create_cell("window")
    width = x1 - x0
    regions = []
    for panel, path in enumerate((before, after)):
        source = db.Layout()
        source.read(path)
        cell = source.top_cell()
        if cell is None:
            fail(f"{path} has no single top cell")
        if combined.dbu == 0.0:
            combined.dbu = source.dbu
        elif abs(source.dbu - combined.dbu) > 1e-12:
            fail(f"{path} has a database unit of {source.dbu} um, the other GDS {combined.dbu} um")
        box = db.DBox(x0, y0, x1, y1).to_itype(source.dbu)
        found = {}
        for name, _, _ in LAYERS:
            layer, datatype = numbers[name]
            index = source.find_layer(layer, datatype)
            region = db.Region()
            if index is not None:
                region = db.Region(cell.begin_shapes_rec_touching(index, box)) & db.Region(box)
            found[name] = region
        if sum(region.count() for region in found.values()) == 0:
            fail(f"{path} has no routing shape in the window")
        regions.append(found)

    # Place both panels, then mark the difference of each layer in black
    change = combined.layer(*CHANGE_LAYER)
    for panel, found in enumerate(regions):
        shift = db.ICplxTrans(1.0, 0, False, round((panel * (width + GAP_UM) - x0) / combined.dbu),
                              round(-y0 / combined.dbu))
        other = regions[1 - panel]
        difference = 0.0
        for name, _, _ in LAYERS:
            layer, datatype = numbers[name]
            top.shapes(combined.layer(layer, datatype)).insert(found[name].transformed(shift))
            only_here = (found[name] - other[name]).merged()
            top.shapes(change).insert(only_here.transformed(shift))
            difference += only_here.area() * combined.dbu * combined.dbu
        label = "removed" if panel == 0 else "added"
        print(f"eco_window_picture: {'before' if panel == 0 else 'after'} ({arguments[panel]}), "
              f"{sum(region.count() for region in found.values())} shapes, {difference:.4f} um2 {label}")

    # Draw the routing layers only, in fixed colours
    view = lay.LayoutView()
    view.show_layout(combined, False)
    view.clear_layers()
    for name, colour, dither in LAYERS:
        layer, datatype = numbers[name]
        node = lay.LayerPropertiesNode()
        node.source = f"{layer}/{datatype}@1"
        node.name = name
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = dither
        view.insert_layer(view.end_layers(), node)
    node = lay.LayerPropertiesNode()
    node.source = f"{CHANGE_LAYER[0]}/{CHANGE_LAYER[1]}@1"
    node.name = "change"
    node.fill_color = 0x000000
    node.frame_color = 0x000000
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.set_config("background-color", "#ffffff")
    view.zoom_box(db.DBox(-0.1, -0.1, 2 * width + GAP_UM + 0.1, y1 - y0 + 0.1))
    height_px = int(WIDTH_PX * (y1 - y0 + 0.2) / (2 * width + GAP_UM + 0.2))
    if os.path.exists(picture):
        os.remove(picture)
    view.save_image(picture, WIDTH_PX, height_px)
    if not os.path.isfile(picture) or os.path.getsize(picture) == 0:
        fail(f"no picture written to {picture}")
    print(f"eco_window_picture: wrote {picture}, before on the left, after on the right")


if __name__ == "__main__":
    main(sys.argv[1:])
