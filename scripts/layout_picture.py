# Layout picture by unit

import collections
import itertools
import json
import os
import sys

# Units in data-flow order, then the control units off the data path
UNITS = [
    ("RX capture and FIFO", ["u_rx_capture", "u_rx_fifo", "u_rx_reset"], 0xF3C300),
    ("Gearbox and lock", ["u_gearbox_lock"], 0x875692),
    ("Syndromes", ["u_decoder.u_syndromes"], 0xF38400),
    ("Key-equation solver", ["u_decoder.u_key_equation"], 0x6FA8DC),
    ("Root count", ["u_decoder.u_root_count"], 0xBE0032),
    ("Chien search and Forney", ["u_decoder.u_chien_forney"], 0x8DB600),
    ("Codeword buffer", ["u_decoder.u_codeword_buffer"], 0xE68FAC),
    ("RX transcoder", ["u_rx_transcoder"], 0x0067A5),
    ("Fill-word unit", ["u_fill_word"], 0xF99379),
    ("Elastic buffer", ["u_elastic_buffer"], 0x604E97),
    ("TX transcoder", ["u_tx_transcoder"], 0xC2B280),
    ("RS encoder", ["u_rs_encoder"], 0x008856),
    ("TX gearbox, FIFO and output", ["u_tx_gearbox", "u_tx_fifo", "u_tx_output", "u_tx_reset"], 0xB3446C),
    ("Ring, crossings, counters, resets",
     ["u_ring_node", "u_config_sync", "u_snapshot_sync", "u_counters", "u_ring_reset",
      "u_core_reset", "u_rx_reset_seen", "u_tx_reset_seen"], 0x882D17),
]
FLOW_UNITS = 13
UNASSIGNED_COLOUR = 0xC8C8C8

# Wider nets are mostly reset, enable and scan trees, which span several units
NEIGHBOUR_NET_LIMIT = 40

PIN_GROUPS = [
    ("rx_", 0xA0001E),
    ("tx_", 0x004C80),
    ("ring_", 0x00663C),
    ("core_", 0x000000),
    ("scan_", 0x5A2D82),
]

PHYSICAL_TYPES = {"CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST"}


def unit_of_name(name):
    path = name.replace("\\", "")
    for index, (_, prefixes, _) in enumerate(UNITS):
        for prefix in prefixes:
            if path == prefix or path.startswith(prefix + "."):
                return index
    return -1


def extract(database, data_path):
    import odb

    print(f"layout_picture: reading {database}", flush=True)
    if not os.path.isfile(database):
        sys.exit(f"layout_picture: no database {database}")
    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    units_per_micron = block.getDbUnitsPerMicron()

    def box_um(box):
        return [box.xMin() / units_per_micron, box.yMin() / units_per_micron,
                box.xMax() / units_per_micron, box.yMax() / units_per_micron]

    # Sort instances into cells and register files
    cells = []
    macros = []
    spares = {}
    index_of = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            macros.append({"name": inst.getName().replace("\\", ""), "box": box_um(inst.getBBox())})
            continue
        if master.getType() in PHYSICAL_TYPES or master.isFiller() or not inst.isPlaced():
            continue

        # Gather spare cells by cluster, and the revision tie pairs with them
        name = inst.getName().replace("\\", "")
        cluster = None
        if name.startswith("spare_revision_"):
            cluster = "revision"
        elif name.startswith("spare_"):
            cluster = "_".join(name.split("_")[:2])
        elif ".g_revision[" in name:
            cluster = "revision"
        if cluster is not None:
            box = box_um(inst.getBBox())
            entry = spares.setdefault(cluster, {"box": box, "cells": 0})
            entry["box"] = [min(entry["box"][0], box[0]), min(entry["box"][1], box[1]),
                            max(entry["box"][2], box[2]), max(entry["box"][3], box[3])]
            entry["cells"] += 1
            continue
        index_of[inst.getId()] = len(cells)
        cells.append({"box": box_um(inst.getBBox()), "unit": unit_of_name(inst.getName())})
    if not cells:
        sys.exit("layout_picture: no placed standard cell in the database")

    # Collect the signal nets between cells
    # Clock pins are left out, because a clock net joins flops of every unit.
    neighbours = [[] for _ in cells]
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        members = []
        for iterm in net.getITerms():
            if iterm.getMTerm().getSigType() == "CLOCK":
                continue
            index = index_of.get(iterm.getInst().getId())
            if index is not None:
                members.append(index)
        if len(members) < 2 or len(members) > NEIGHBOUR_NET_LIMIT:
            continue
        for index in members:
            neighbours[index].extend(member for member in members if member != index)

    # Spread units outward from the named cells, one net hop a round
    by_name = sum(1 for cell in cells if cell["unit"] >= 0)
    frontier = [index for index, cell in enumerate(cells) if cell["unit"] >= 0]
    rounds = 0
    while frontier:
        candidates = {neighbour for index in frontier for neighbour in neighbours[index]
                      if cells[neighbour]["unit"] < 0}
        found = {}
        for index in candidates:
            votes = collections.Counter(cells[neighbour]["unit"] for neighbour in neighbours[index]
                                        if cells[neighbour]["unit"] >= 0)
            found[index] = max(votes, key=lambda unit: (votes[unit], -unit))
        for index, unit in found.items():
            cells[index]["unit"] = unit
        frontier = list(found)
        if frontier:
            rounds += 1

    assigned = sum(1 for cell in cells if cell["unit"] >= 0)
    total = len(cells)
    print(f"layout_picture: {total} cells, {by_name} by name ({100.0 * by_name / total:.1f}%), "
          f"{assigned - by_name} by net neighbourhood in {rounds} hops ({100.0 * (assigned - by_name) / total:.1f}%), "
          f"{total - assigned} not assigned ({100.0 * (total - assigned) / total:.1f}%)", flush=True)
    if by_name == 0 or assigned == 0:
        sys.exit("layout_picture: no cell could be assigned to a unit")

    # Collect the pins and the placement blockages
    pins = []
    for bterm in block.getBTerms():
        boxes = [bpin.getBBox() for bpin in bterm.getBPins()]
        if boxes and bterm.getSigType() not in ("POWER", "GROUND"):
            pins.append({"name": bterm.getName(), "box": box_um(boxes[0])})
    blockages = [box_um(blockage.getBBox()) for blockage in block.getBlockages()]

    data = {
        "database": database,
        "die": box_um(block.getDieArea()),
        "cells": [cell["box"] + [cell["unit"]] for cell in cells],
        "by_name": by_name,
        "macros": macros,
        "spares": spares,
        "pins": pins,
        "blockages": blockages,
    }
    with open(data_path, "w") as file:
        json.dump(data, file)


def bus_summary(names):
    buses = collections.OrderedDict()
    for name in sorted(names, key=lambda name: (name.count("["), name)):
        base, _, rest = name.partition("[")
        bits = buses.setdefault(base, [])
        if rest:
            bits.append(int(rest.rstrip("]")))
    parts = []
    for base, bits in buses.items():
        parts.append(f"{base}[{max(bits)}:{min(bits)}]" if bits else base)
    return ", ".join(parts)


def macro_label(name):
    words = []
    for part in name.split("."):
        if part in ("u_decoder", "u_macro", "u_memory"):
            continue
        part = part.removeprefix("u_").removeprefix("g_")
        words.append(part.replace("[", " ").replace("]", ""))
    return " ".join(words).replace("_", " ").split()


def wrap(words, along, across, largest):
    # Try every split into up to four lines and keep the one with the largest text
    best_size, best_lines = 0.0, [" ".join(words)]
    for count in range(1, min(4, len(words)) + 1):
        for cuts in itertools.combinations(range(1, len(words)), count - 1):
            bounds = (0,) + cuts + (len(words),)
            lines = [" ".join(words[start:end]) for start, end in zip(bounds, bounds[1:])]
            size = min(largest, 0.9 * along / (0.85 * max(map(len, lines))), 0.85 * across / (1.3 * count))
            if size > best_size + 1e-9:
                best_size, best_lines = size, lines
    return best_size, best_lines


def draw(data_path, picture):
    import klayout.db as kdb
    import klayout.lay as klay

    with open(data_path) as file:
        data = json.load(file)
    print(f"layout_picture: drawing {picture}", flush=True)

    die_left, die_bottom, die_right, die_top = data["die"]
    die_width = die_right - die_left
    text_size = 0.0086 * die_width
    row = 1.7 * text_size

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
        if halign == 0:
            origins.append((x, y))

    # Add shapes from the bottom of the picture up, since later layers are drawn on top
    die_shapes = layer(0xFFFFFF, dither=0, frame=0x000000, width=2)
    die_shapes.insert(kdb.DBox(*data["die"]))

    unit_shapes = [layer(colour) for _, _, colour in UNITS]
    grey_shapes = layer(UNASSIGNED_COLOUR)
    counts = collections.Counter()
    sums = collections.defaultdict(lambda: [0.0, 0.0])
    for x_min, y_min, x_max, y_max, unit in data["cells"]:
        (unit_shapes[unit] if unit >= 0 else grey_shapes).insert(kdb.DBox(x_min, y_min, x_max, y_max))
        counts[unit] += 1
        sums[unit][0] += (x_min + x_max) / 2
        sums[unit][1] += (y_min + y_max) / 2
    total = len(data["cells"])

    keepout_shapes = layer(0x606060, dither=5, frame=0x000000, width=2)
    keepout_text = layer(0x000000)
    for box in data["blockages"]:
        keepout_shapes.insert(kdb.DBox(*box))
        for line, words in enumerate(["keep-out for the", "process and", "voltage monitor"]):
            text(keepout_text, words, (box[0] + box[2]) / 2, (box[1] + box[3]) / 2 + (1 - line) * row,
                 halign=1, valign=1)

    macro_shapes = layer(0xFFFFFF, dither=0, frame=0x000000, width=3)
    macro_text = layer(0x000000, width=1)
    for macro in data["macros"]:
        x_min, y_min, x_max, y_max = macro["box"]
        macro_shapes.insert(kdb.DBox(x_min, y_min, x_max, y_max))
        centre_x = (x_min + x_max) / 2
        centre_y = (y_min + y_max) / 2
        rotate = 1 if y_max - y_min > x_max - x_min else 0
        across, along = sorted((x_max - x_min, y_max - y_min))
        size, lines = wrap(macro_label(macro["name"]), along, across, text_size)
        for line, words in enumerate(lines):
            offset = 1.3 * size * ((len(lines) - 1) / 2 - line)
            x, y = (centre_x - offset, centre_y) if rotate else (centre_x, centre_y + offset)
            text(macro_text, words, x, y, size=size, rotate=rotate, halign=1, valign=1)

    # Mark the spare clusters and the revision tie pairs
    # A cluster is two rows high, so its mark is drawn at least 1.6 um high to show.
    spare_shapes = layer(0x000000, frame=0xFFFFFF, width=1)
    revision_shapes = layer(0xFF00FF, frame=0x000000, width=1)
    spare_clusters = 0
    spare_cells = 0
    for name, spare in sorted(data.get("spares", {}).items()):
        x_min, y_min, x_max, y_max = spare["box"]
        middle = (y_min + y_max) / 2
        height = max(y_max - y_min, 1.6)
        width = max(x_max - x_min, 1.6)
        middle_x = (x_min + x_max) / 2
        box = kdb.DBox(middle_x - width / 2, middle - height / 2, middle_x + width / 2, middle + height / 2)
        if name == "revision":
            revision_shapes.insert(box)
        else:
            spare_shapes.insert(box)
            spare_clusters += 1
            spare_cells += spare["cells"]

    # Mark each pin outside its edge and name the ports of each group
    tick = 0.012 * die_width
    edges = collections.defaultdict(list)
    for pin in data["pins"]:
        x_min, y_min, x_max, y_max = pin["box"]
        x = (x_min + x_max) / 2
        y = (y_min + y_max) / 2
        distances = {"west": x - die_left, "east": die_right - x, "south": y - die_bottom, "north": die_top - y}
        edge = min(distances, key=distances.get)
        group = next((index for index, (prefix, _) in enumerate(PIN_GROUPS) if pin["name"].startswith(prefix)),
                     len(PIN_GROUPS))
        edges[(edge, group)].append((pin["name"], x, y))

    pin_shapes = [layer(colour) for _, colour in PIN_GROUPS] + [layer(0x808080)]
    pin_text = [layer(colour) for _, colour in PIN_GROUPS] + [layer(0x808080)]
    half = 0.15
    for (edge, group), members in sorted(edges.items()):
        for _, x, y in members:
            if edge == "west":
                box = kdb.DBox(die_left - tick, y - half, die_left, y + half)
            elif edge == "east":
                box = kdb.DBox(die_right, y - half, die_right + tick, y + half)
            elif edge == "south":
                box = kdb.DBox(x - half, die_bottom - tick, x + half, die_bottom)
            else:
                box = kdb.DBox(x - half, die_top, x + half, die_top + tick)
            pin_shapes[group].insert(box)

    # Stack the labels of groups that share an edge
    lines = collections.Counter()
    for (edge, group), members in sorted(edges.items()):
        label = bus_summary(name for name, _, _ in members)
        middle_x = sum(x for _, x, _ in members) / len(members)
        middle_y = sum(y for _, _, y in members) / len(members)
        gap = tick + 0.5 * text_size + lines[edge] * row
        lines[edge] += 1
        if edge == "west":
            text(pin_text[group], label, die_left - gap, middle_y, rotate=1, halign=1, valign=2)
        elif edge == "east":
            text(pin_text[group], label, die_right + gap, middle_y, rotate=3, halign=1, valign=2)
        elif edge == "south":
            text(pin_text[group], label, middle_x, die_bottom - gap, halign=1, valign=0)
        else:
            text(pin_text[group], label, middle_x, die_top + gap, halign=1, valign=2)

    # Join the centres of the data-path units in flow order
    flow_shapes = layer(0x000000)
    marker_shapes = layer(0xFFFFFF, frame=0x000000, width=2)
    marker_text = layer(0x000000, width=2)
    centres = []
    for unit in range(FLOW_UNITS):
        if counts[unit]:
            centres.append((unit, sums[unit][0] / counts[unit], sums[unit][1] / counts[unit]))
    flow_shapes.insert(kdb.DPath([kdb.DPoint(x, y) for _, x, y in centres], 0.25 * text_size))
    radius = 0.85 * text_size
    for unit, x, y in centres:
        marker_shapes.insert(kdb.DBox(x - radius, y - radius, x + radius, y + radius))
        text(marker_text, str(unit + 1), x, y, size=1.05 * text_size, halign=1, valign=1)

    # Put the title above the die
    title_shapes = layer(0x000000, width=2)
    assigned = total - counts[-1]
    by_name = data["by_name"]
    title_y = die_top + tick + 0.5 * text_size + (lines["north"] + 0.6) * row
    spare_title = f" and {spare_cells:,} spares" if spare_clusters else ""
    text(title_shapes, f"oshogbo_rtm {os.path.basename(data['database'])}: {total:,} standard cells{spare_title}, "
         f"{100.0 * by_name / total:.1f}% assigned by own name, {100.0 * (assigned - by_name) / total:.1f}% "
         f"by net neighbourhood, {100.0 * counts[-1] / total:.1f}% not assigned",
         die_left, title_y, size=(0.95 if spare_title else 1.1) * text_size, valign=2)

    # Lay out the legend in three columns under the die
    legend_text = layer(0x000000)
    entries = [(unit_shapes[unit], f"{unit + 1}  {UNITS[unit][0]}  ({counts[unit]:,})") for unit in range(len(UNITS))]
    entries.append((grey_shapes, f"not assigned  ({counts[-1]:,})"))
    entries.append((macro_shapes, "register file (macro)"))
    entries.append((keepout_shapes, "keep-out, process and voltage monitor"))
    entries.append((flow_shapes, "data path through the unit centres"))
    if spare_clusters:
        entries.append((spare_shapes, f"spare cluster ({spare_clusters}, {spare_cells:,} cells)"))
        entries.append((revision_shapes, "revision tie cells, each beside its spare"))
    rows = (len(entries) + 2) // 3
    legend_top = die_bottom - tick - 0.5 * text_size - (lines["south"] + 0.8) * row
    column_width = (die_width + 2 * tick) / 3
    swatch = 1.1 * text_size
    for position, (shapes, label) in enumerate(entries):
        x = die_left - tick + (position // rows) * column_width
        y = legend_top - (position % rows) * row
        if shapes is flow_shapes:
            shapes.insert(kdb.DPath([kdb.DPoint(x, y), kdb.DPoint(x + 2 * swatch, y)], 0.25 * text_size))
        else:
            shapes.insert(kdb.DBox(x, y - swatch / 2, x + 2 * swatch, y + swatch / 2))
        text(legend_text, label, x + 2 * swatch + 0.8 * text_size, y, valign=1)

    # Cover the dot that the viewer draws at each text origin
    # A centred text hides it among its strokes, but a left-aligned one leaves it in the margin.
    mask_shapes = layer(0xFFFFFF)
    for x, y in origins:
        mask_shapes.insert(kdb.DBox(x - 0.2, y - 0.2, x + 0.2, y + 0.2))

    # Render with oversampling, so that the cell density shows as shade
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
    margin = 4.0 * text_size
    target = kdb.DBox(die_left - margin, bottom, die_right + margin, title_y + 2.0 * text_size)
    pixels_wide = 1400
    pixels_high = int(round(pixels_wide * target.height() / target.width()))
    view.save_image_with_options(picture, pixels_wide, pixels_high, 0, 3, 0, target, False)
    print(f"layout_picture: {assigned:,} of {total:,} cells assigned ({100.0 * assigned / total:.1f}%), "
          f"{len(data['macros'])} register files, {len(data['blockages'])} keep-out, {len(data['pins'])} pins",
          flush=True)


if __name__ == "__main__":
    if len(sys.argv) == 4 and sys.argv[1] == "extract":
        extract(sys.argv[2], sys.argv[3])
    elif len(sys.argv) == 4 and sys.argv[1] == "draw":
        draw(sys.argv[2], sys.argv[3])
    else:
        sys.exit("usage: layout_picture.py extract DB.odb DATA.json | draw DATA.json OUT.png")
