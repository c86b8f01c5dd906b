# Clock tree wiring picture

import heapq
import json
import os
import sys

CLOCK_PORT = "core_clk"

LAYER_COLOURS = {
    2: 0x1F5FD0,
    3: 0x2CA02C,
    4: 0xFF8C00,
    5: 0x9A40C8,
    6: 0x8C564B,
    7: 0x00A8C0,
}
STRAP_COLOURS = {5: 0xE8D4F4, 6: 0xEAD8D0, 7: 0xC8EEF4}
BRANCH_COLOUR = 0x000000
MACRO_FILL = 0xF2F2F2


def extract(database, sink, data_path):
    import odb

    print(f"clock_picture: reading {database}", flush=True)
    if not os.path.isfile(database):
        sys.exit(f"clock_picture: no database {database}")
    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    units = block.getDbUnitsPerMicron()

    def box_um(box):
        return [box.xMin() / units, box.yMin() / units, box.xMax() / units, box.yMax() / units]

    def iterm_point(iterm):
        found, x, y = iterm.getAvgXY()
        if not found:
            box = iterm.getInst().getBBox()
            x, y = (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2
        return [x / units, y / units]

    # Walk the tree from the port through buffers and clock gates
    port = block.findBTerm(CLOCK_PORT)
    if port is None or port.getNet() is None:
        sys.exit(f"clock_picture: no port {CLOCK_PORT} in {database}")
    root = port.getNet()
    tree = {root.getId(): root}
    queue = [root]
    while queue:
        net = queue.pop()
        for iterm in net.getITerms():
            if not iterm.isInputSignal() or iterm.getInst().getMaster().isBlock():
                continue
            for output in iterm.getInst().getITerms():
                child = output.getNet()
                if output.isOutputSignal() and child is not None and child.getSigType() == "CLOCK" \
                        and child.getId() not in tree:
                    tree[child.getId()] = child
                    queue.append(child)
    named = sum(1 for net in tree.values() if net.getName().startswith("clknet_") and CLOCK_PORT in net.getName())
    print(f"clock_picture: {len(tree)} nets in the {CLOCK_PORT} tree, {named} of them clknet_*{CLOCK_PORT}*",
          flush=True)

    # Find the sink pin, whose instance name may carry escaped brackets
    instance_name, _, pin_name = sink.rpartition("/")
    if not instance_name or not pin_name:
        sys.exit(f"clock_picture: sink {sink} is not of the form INSTANCE/PIN")
    inst = block.findInst(instance_name)
    if inst is None:
        inst = block.findInst(instance_name.replace("[", "\\[").replace("]", "\\]"))
    if inst is None:
        inst = next((candidate for candidate in block.getInsts()
                     if candidate.getName().replace("\\", "") == instance_name), None)
    if inst is None:
        sys.exit(f"clock_picture: no instance {instance_name}")
    sink_iterm = inst.findITerm(pin_name)
    if sink_iterm is None:
        sys.exit(f"clock_picture: instance {instance_name} has no pin {pin_name}")
    if sink_iterm.getNet() is None or sink_iterm.getNet().getId() not in tree:
        sys.exit(f"clock_picture: sink {sink} is not driven by the {CLOCK_PORT} tree")

    # Trace the branch back from the sink to the port
    stages = []
    load = sink_iterm
    while True:
        net = load.getNet()
        stage = {"net": net.getName(), "load": iterm_point(load)}
        if any(bterm.getId() == port.getId() for bterm in net.getBTerms()):
            box = port.getBBox()
            stage["driver"] = [(box.xMin() + box.xMax()) / 2 / units, (box.yMin() + box.yMax()) / 2 / units]
            stage["cell"] = CLOCK_PORT
            stage["master"] = "port"
            stages.append(stage)
            break
        driver = next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)
        if driver is None:
            sys.exit(f"clock_picture: net {net.getName()} on the branch has no driver")
        driver_inst = driver.getInst()
        stage["driver"] = iterm_point(driver)
        stage["cell"] = driver_inst.getName().replace("\\", "")
        stage["master"] = driver_inst.getMaster().getName()
        stages.append(stage)
        load = next((iterm for iterm in driver_inst.getITerms() if iterm.isInputSignal()
                     and iterm.getNet() is not None and iterm.getNet().getId() in tree), None)
        if load is None or len(stages) > 64:
            sys.exit(f"clock_picture: cannot trace the branch back through {stage['cell']}")
    stages.reverse()
    for level, stage in enumerate(stages):
        print(f"clock_picture: level {level} {stage['cell']} ({stage['master']}) drives {stage['net']}", flush=True)

    # Take routed wires when the block has them, otherwise the global-route guides
    routed = any(net.getWire() is not None for net in tree.values())
    wires = {}
    for net in tree.values():
        shapes = []
        if routed:
            wire = net.getWire()
            if wire is None:
                continue
            paths = odb.dbWirePathItr()
            paths.begin(wire)
            path = odb.dbWirePath()
            shape = odb.dbWirePathShape()
            while paths.getNextPath(path):
                while paths.getNextShape(shape):
                    item = shape.shape
                    if item.isVia():
                        via = item.getTechVia() or item.getVia()
                        shapes.append([via.getBottomLayer().getRoutingLevel(), via.getTopLayer().getRoutingLevel()]
                                      + box_um(item.getBox()))
                    elif item.getTechLayer() is not None:
                        level = item.getTechLayer().getRoutingLevel()
                        shapes.append([level, level] + box_um(item.getBox()))
        else:
            for guide in net.getGuides():
                level = guide.getLayer().getRoutingLevel()
                shapes.append([level, level] + box_um(guide.getBox()))
        if shapes:
            wires[net.getName()] = shapes
    kind = "routed wires" if routed else "global-route guides"
    count = sum(1 for shapes in wires.values() for shape in shapes if shape[0] == shape[1])
    if count == 0:
        sys.exit(f"clock_picture: no clock wire found in {database} (neither routed wires nor guides)")
    print(f"clock_picture: {count} {kind} on {len(wires)} of {len(tree)} nets", flush=True)
    missing = [stage["net"] for stage in stages if stage["net"] not in wires]
    if missing:
        sys.exit(f"clock_picture: no {kind} on branch net {missing[0]}")

    # Keep the preferred direction of each routing layer for the guides
    directions = {}
    for layer in db.getTech().getLayers():
        if layer.getType() == "ROUTING":
            directions[layer.getRoutingLevel()] = "V" if layer.getDirection() == "VERTICAL" else "H"

    # Collect the power straps and the register files
    straps = {5: [], 6: [], 7: []}
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for sbox in swire.getWires():
                if sbox.isVia():
                    continue
                level = sbox.getTechLayer().getRoutingLevel()
                if level in straps:
                    straps[level].append(box_um(sbox))
    macros = [{"name": inst.getName().replace("\\", ""), "box": box_um(inst.getBBox())}
              for inst in block.getInsts() if inst.getMaster().isBlock()]
    print(f"clock_picture: {sum(map(len, straps.values()))} M5-M7 straps, {len(macros)} register files", flush=True)

    data = {
        "database": database,
        "sink": sink,
        "routed": routed,
        "die": box_um(block.getDieArea()),
        "directions": directions,
        "straps": straps,
        "macros": macros,
        "tree": len(tree),
        "wires": wires,
        "stages": stages,
    }
    with open(data_path, "w") as file:
        json.dump(data, file)


def overlap(first, second):
    left = max(first[2], second[2])
    bottom = max(first[3], second[3])
    right = min(first[4], second[4])
    top = min(first[5], second[5])
    if left > right or bottom > top:
        return None
    return ((left + right) / 2, (bottom + top) / 2)


def distance(point, shape):
    dx = max(shape[2] - point[0], 0.0, point[0] - shape[4])
    dy = max(shape[3] - point[1], 0.0, point[1] - shape[5])
    return dx + dy


def branch_points(shapes, start, end):
    # Join shapes that share a layer and touch, then take the shortest run between the pins
    # A via is one shape spanning two levels, so it joins the wires above and below it.
    # Guides of adjacent levels join where they overlap, as the router stacks them.
    count = len(shapes)
    links = [[] for _ in range(count)]
    for first in range(count):
        for second in range(first + 1, count):
            a, b = shapes[first], shapes[second]
            if a[1] < b[0] - 1 or b[1] < a[0] - 1:
                continue
            shared = a[0] <= b[1] and b[0] <= a[1]
            guides_stacked = a[0] == a[1] and b[0] == b[1] and abs(a[0] - b[0]) == 1
            if not shared and not guides_stacked:
                continue
            centre = overlap(a, b)
            if centre is None:
                continue
            links[first].append((second, centre))
            links[second].append((first, centre))

    def nearest(point):
        gaps = [distance(point, shape) for shape in shapes]
        least = min(gaps)
        return [index for index, gap in enumerate(gaps) if gap <= least + 0.05]

    targets = set(nearest(end))
    best = {}
    heap = []
    for index in nearest(start):
        best[index] = (0.0, None, start)
        heapq.heappush(heap, (0.0, index))
    reached = None
    while heap:
        cost, index = heapq.heappop(heap)
        if cost > best[index][0]:
            continue
        if index in targets:
            reached = index
            break
        here = best[index][2]
        for other, centre in links[index]:
            step = cost + abs(centre[0] - here[0]) + abs(centre[1] - here[1])
            if other not in best or step < best[other][0]:
                best[other] = (step, index, centre)
                heapq.heappush(heap, (step, other))
    if reached is None:
        return None
    points = [end]
    nodes = []
    index = reached
    while index is not None:
        points.append(best[index][2])
        nodes.append(index)
        index = best[index][1]
    points.reverse()
    nodes.reverse()
    return points, nodes


def macro_label(name):
    # Put the unit on the first line and the bank within it on the second
    words = [part.removeprefix("u_").removeprefix("g_").replace("[", " ").replace("]", "").replace("_", " ")
             for part in name.split(".") if part not in ("u_decoder", "u_macro", "u_memory")]
    return [words[0], " ".join(words[1:])] if len(words) > 1 else words


def draw(data_path, picture):
    import klayout.db as kdb
    import klayout.lay as klay

    with open(data_path) as file:
        data = json.load(file)
    print(f"clock_picture: drawing {picture}", flush=True)

    die_left, die_bottom, die_right, die_top = data["die"]
    die_width = die_right - die_left
    text_size = 0.0075 * die_width
    row = 1.7 * text_size
    thin = 0.0011 * die_width
    thick = 0.006 * die_width

    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    styles = []

    def layer(colour, dither=0, width=1, frame=None):
        number = len(styles) + 1
        styles.append((number, colour, frame if frame is not None else colour, dither, width))
        return top.shapes(layout.layer(number, 0))

    origins = []

    def text(shapes, string, x, y, size=text_size, rotate=0, halign=0, valign=0):
        label = kdb.DText(string, kdb.DTrans(rotate, False, kdb.DVector(x, y)))
        label.size = size
        label.halign = halign
        label.valign = valign
        shapes.insert(label)
        if halign != 1:
            origins.append((x, y))

    def line(shapes, points, width):
        shapes.insert(kdb.DPath([kdb.DPoint(x, y) for x, y in points], width))

    # Add shapes from the bottom of the picture up, since later layers are drawn on top
    die_shapes = layer(0xFFFFFF, frame=0x000000, width=2)
    die_shapes.insert(kdb.DBox(*data["die"]))

    macro_shapes = layer(MACRO_FILL)
    for macro in data["macros"]:
        macro_shapes.insert(kdb.DBox(*macro["box"]))

    strap_shapes = {}
    for level in (5, 6, 7):
        strap_shapes[level] = layer(STRAP_COLOURS[level])
        for box in data["straps"][str(level)]:
            strap_shapes[level].insert(kdb.DBox(*box))

    outline_shapes = layer(0xFFFFFF, dither=1, frame=0x000000, width=2)
    for macro in data["macros"]:
        outline_shapes.insert(kdb.DBox(*macro["box"]))

    # Draw each wire or guide as a thin centreline on its layer
    wire_shapes = {level: layer(colour) for level, colour in LAYER_COLOURS.items()}
    directions = {int(level): direction for level, direction in data["directions"].items()}
    lengths = {level: 0.0 for level in LAYER_COLOURS}
    for shapes in data["wires"].values():
        for low, high, x_min, y_min, x_max, y_max in shapes:
            if low != high or low not in wire_shapes:
                continue
            width, height = x_max - x_min, y_max - y_min
            if data["routed"]:
                if abs(width - height) < 1e-6:
                    continue
                vertical = height > width
            else:
                vertical = directions.get(low) == "V"
            if vertical:
                centre = (x_min + x_max) / 2
                end_points = [(centre, y_min), (centre, y_max)]
                lengths[low] += height
            else:
                centre = (y_min + y_max) / 2
                end_points = [(x_min, centre), (x_max, centre)]
                lengths[low] += width
            line(wire_shapes[low], end_points, thin)

    # Mark the branch from the port to the sink
    branch_shapes = layer(BRANCH_COLOUR)
    stages = data["stages"]
    branch_length = 0.0
    cores = []
    for level, stage in enumerate(stages):
        shapes = data["wires"][stage["net"]]
        found = branch_points(shapes, stage["driver"], stage["load"])
        if found is None:
            print(f"clock_picture: warning: the wires of {stage['net']} do not join its driver to the branch load, "
                  "drawn as a straight line", flush=True)
            points, nodes = [stage["driver"], stage["load"]], []
        else:
            points, nodes = found
        line(branch_shapes, points, thick)
        cores.extend((shapes[node][0], start, finish) for node, start, finish in zip(nodes, points, points[1:])
                     if shapes[node][0] == shapes[node][1])

        # Sum the run of this stage by layer, since one colour hides the layers
        by_layer = {}
        for node, (x0, y0), (x1, y1) in zip(nodes, points, points[1:]):
            low, high = shapes[node][:2]
            if low == high:
                by_layer[low] = by_layer.get(low, 0.0) + abs(x1 - x0) + abs(y1 - y0)
        run = sum(abs(x1 - x0) + abs(y1 - y0) for (x0, y0), (x1, y1) in zip(points, points[1:]))
        branch_length += run
        split = ", ".join(f"M{low} {length:.1f}" for low, length in sorted(by_layer.items()) if length >= 0.05)
        print(f"clock_picture: level {level} {stage['net']}: {run:.1f} um from "
              f"({stage['driver'][0]:.1f}, {stage['driver'][1]:.1f}) to ({stage['load'][0]:.1f}, "
              f"{stage['load'][1]:.1f}) ({split or 'no layer'})", flush=True)

    # Show the layer of each branch segment as a core line in the layer colour
    core_shapes = {level: layer(colour) for level, colour in LAYER_COLOURS.items()}
    for level, start, finish in cores:
        if level in core_shapes:
            line(core_shapes[level], [start, finish], 0.45 * thick)

    # Put a label to the left of its marker when the marker sits close to an earlier one
    marker_shapes = layer(0xFFFFFF, frame=0x000000, width=2)
    backdrop_shapes = layer(0xFFFFFF)
    marker_text = layer(0x000000, width=2)
    radius = 0.45 * text_size
    size = 1.1 * text_size
    placed = []
    for level, stage in enumerate(stages + [None]):
        x, y = stage["driver"] if stage else stages[-1]["load"]
        crowded = any(abs(x - other_x) + abs(y - other_y) < 4 * text_size for other_x, other_y in placed)
        placed.append((x, y))
        marker_shapes.insert(kdb.DBox(x - radius, y - radius, x + radius, y + radius))
        label = "sink" if stage is None else CLOCK_PORT if level == 0 else str(level)
        width = 0.8 * size * len(label)
        if crowded:
            x, y = x - 1.2 * radius, y - 1.2 * radius
            backdrop_shapes.insert(kdb.DBox(x - width - 0.1 * size, y - size, x + 0.1 * size, y + 0.05 * size))
            text(marker_text, label, x, y, size=size, halign=2, valign=0)
        else:
            x, y = x + 1.2 * radius, y + 1.2 * radius
            backdrop_shapes.insert(kdb.DBox(x - 0.1 * size, y - 0.05 * size, x + width + 0.1 * size, y + size))
            text(marker_text, label, x, y, size=size, valign=2)

    # Name the register files along their top edge
    macro_text = layer(0x000000)
    for macro in data["macros"]:
        x_min, y_min, x_max, y_max = macro["box"]
        lines = macro_label(macro["name"])
        size = min(0.8 * text_size, 0.9 * (y_max - y_min) / (0.85 * max(map(len, lines))),
                   0.8 * (x_max - x_min) / (1.3 * len(lines)))
        for index, words in enumerate(lines):
            offset = 1.3 * size * ((len(lines) - 1) / 2 - index)
            text(macro_text, words, (x_min + x_max) / 2 + offset, y_max - 0.03 * (y_max - y_min),
                 size=size, rotate=3, halign=0, valign=1)

    # Put the title above the die
    title_shapes = layer(0x000000, width=2)
    kind = "routed wires" if data["routed"] else "global-route guides only (no detailed routing yet)"
    title_y = die_top + 2.2 * row
    text(title_shapes, f"oshogbo_rtm {os.path.basename(data['database'])}: {CLOCK_PORT} tree, {data['tree']} nets, "
         f"{kind}", die_left, title_y, size=1.1 * text_size, valign=2)
    text(title_shapes, f"branch to {data['sink']}: {len(stages) - 1} cells, {branch_length:.0f} um",
         die_left, title_y - 1.2 * row, size=1.1 * text_size, valign=2)

    # Lay out the legend in four columns under the die
    legend_text = layer(0x000000)
    entries = []
    for level in sorted(LAYER_COLOURS):
        if lengths[level] > 0:
            entries.append((wire_shapes[level], "line", f"M{level} clock {'wire' if data['routed'] else 'guide'} "
                            f"({lengths[level]:.0f} um)"))
    entries.append((branch_shapes, "thick", "branch to the sink, core by layer"))
    entries.append((marker_shapes, "box", "buffer or gate, by level"))
    for level in (5, 6, 7):
        entries.append((strap_shapes[level], "box", f"M{level} VDD/VSS strap"))
    entries.append((outline_shapes, "macro", "register file"))
    columns = 4
    rows = (len(entries) + columns - 1) // columns
    legend_top = die_bottom - 1.6 * row
    column_width = die_width / columns
    swatch = 1.1 * text_size
    for position, (shapes, style, label) in enumerate(entries):
        x = die_left + (position // rows) * column_width
        y = legend_top - (position % rows) * row
        if style == "line":
            line(shapes, [(x, y), (x + 2 * swatch, y)], 3 * thin)
        elif style == "thick":
            line(shapes, [(x, y), (x + 2 * swatch, y)], thick)
            line(core_shapes[5], [(x, y), (x + 2 * swatch, y)], 0.45 * thick)
        else:
            shapes.insert(kdb.DBox(x, y - swatch / 2, x + 2 * swatch, y + swatch / 2))
        if style == "macro":
            macro_shapes.insert(kdb.DBox(x, y - swatch / 2, x + 2 * swatch, y + swatch / 2))
        text(legend_text, label, x + 2 * swatch + 0.8 * text_size, y, valign=1)

    # Cover the dot that the viewer draws at each left-aligned text origin
    mask_shapes = layer(0xFFFFFF)
    for x, y in origins:
        mask_shapes.insert(kdb.DBox(x - 0.15, y - 0.15, x + 0.15, y + 0.15))

    # Render with oversampling, so that the thin wires keep their colour
    view = klay.LayoutView()
    view.create_layout(True)
    view.active_cellview().layout().assign(layout)
    view.active_cellview().cell_name = "picture"
    for number, fill, frame, dither, width in styles:
        properties = klay.LayerPropertiesNode()
        properties.source_layer = number
        properties.source_datatype = 0
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = dither
        properties.width = width
        view.insert_layer(view.end_layers(), properties)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "2")
    view.set_config("apply-text-trans", "true")
    view.set_config("text-lazy-rendering", "false")
    view.max_hier_levels = 1

    bottom = legend_top - rows * row
    margin = 2.0 * text_size
    target = kdb.DBox(die_left - margin, bottom, die_right + margin, title_y + 1.5 * text_size)
    pixels_wide = 1300
    pixels_high = int(round(pixels_wide * target.height() / target.width()))
    view.save_image_with_options(picture, pixels_wide, pixels_high, 0, 2, 0, target, False)
    print(f"clock_picture: branch of {len(stages) - 1} cells and {branch_length:.0f} um, "
          f"{sum(lengths.values()):.0f} um of clock {'wire' if data['routed'] else 'guide'} drawn", flush=True)


if __name__ == "__main__":
    if len(sys.argv) == 5 and sys.argv[1] == "extract":
        extract(sys.argv[2], sys.argv[3], sys.argv[4])
    elif len(sys.argv) == 4 and sys.argv[1] == "draw":
        draw(sys.argv[2], sys.argv[3])
    else:
        sys.exit("usage: clock_picture.py extract DB.odb SINK DATA.json | draw DATA.json OUT.png")
