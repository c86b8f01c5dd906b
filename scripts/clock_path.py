"""Clock path table with each stage net's wire length by layer."""

import collections
import os
import re
import sys

work = sys.argv[1]
stages_path = os.path.join(work, "clock_path.stages")
def_path = os.path.join(work, "clock_path.def")
guide_path = os.path.join(work, "clock_path.guide")

# Read the stages
stages = []
with open(stages_path) as handle:
    for line in handle:
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 14:
            sys.exit(f"FAIL clock_path: unparsed stage line: {line!r}")
        stages.append(fields)
if not stages:
    sys.exit("FAIL clock_path: no stage was traced")
wanted = {fields[7] for fields in stages}


def def_lengths(path):
    """Sum the routed segments of the wanted nets by layer, in um."""
    lengths = {}
    units = None
    net = None
    layer = None
    last = None
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("\nNETS "):text.index("END NETS")]
    for statement in section.split(";"):
        tokens = statement.split()
        if len(tokens) < 2 or tokens[0] != "-":
            continue
        name = tokens[1].replace("\\", "")
        if name not in wanted:
            continue
        per_layer = collections.Counter()
        layer = None
        last = None
        index = 2
        while index < len(tokens):
            token = tokens[index]
            if token in ("ROUTED", "NEW"):
                layer = tokens[index + 1]
                last = None
                index += 2
                continue
            via = re.fullmatch(r"VIA(\d)(\d)", token)
            if via and layer is not None:
                # A via moves the path to its other layer
                bottom, top = f"M{via.group(1)}", f"M{via.group(2)}"
                layer = top if layer == bottom else bottom
                index += 1
                continue
            if token == "RECT":
                index += 7
                continue
            if token == "(" and layer is None:
                index += 1
                continue
            if token == "(":
                x, y = tokens[index + 1], tokens[index + 2]
                point = (
                    last[0] if x == "*" else int(x),
                    last[1] if y == "*" else int(y),
                )
                if last is not None and layer is not None:
                    per_layer[layer] += (abs(point[0] - last[0]) + abs(point[1] - last[1])) / units
                last = point
                index += 3 if tokens[index + 3] == ")" else 4
                index += 1
                continue
            index += 1
        lengths[name] = per_layer
    return lengths


def guide_lengths(path):
    """Sum the global-route guide lengths of the wanted nets by layer, in um."""
    lengths = {}
    with open(path) as handle:
        lines = [line.strip() for line in handle]
    index = 0
    while index < len(lines):
        name = lines[index].replace("\\", "")
        if lines[index + 1] != "(":
            sys.exit(f"FAIL clock_path: unparsed guide file at line {index + 2}")
        index += 2
        per_layer = collections.Counter()
        while lines[index] != ")":
            x1, y1, x2, y2, layer = lines[index].split()
            width = abs(int(x2) - int(x1))
            height = abs(int(y2) - int(y1))
            per_layer[layer] += max(width, height) / 1000.0
            index += 1
        index += 1
        if name in wanted:
            lengths[name] = per_layer
    return lengths


if os.path.exists(def_path):
    lengths = def_lengths(def_path)
    source = "routed wires"
elif os.path.exists(guide_path):
    lengths = guide_lengths(guide_path)
    source = "global-route guides"
else:
    lengths = {}
    source = "placement (no wires)"

print(f"clock_path: wire lengths from {source}")
header = ("stage driver", "cell", "x um", "y um", "fanout", "load fF", "wire um", "HPWL um",
          "to next um", "layers", "cell ps", "wire ps", "slew ps", "arrival ps")
print("clock_path: " + " | ".join(header))
current = None
for fields in stages:
    sink, driver, master, x, y, fanout, load, net, hpwl, distance, cell_delay, wire_delay, slew, arrival = fields
    if sink != current:
        print(f"clock_path: sink {sink}")
        current = sink
    per_layer = lengths.get(net.replace("\\", ""))
    if per_layer is None and source != "placement (no wires)":
        sys.exit(f"FAIL clock_path: no wires found for net {net}")
    total = sum(per_layer.values()) if per_layer else 0.0
    layers = " ".join(f"{layer}:{length:.0f}" for layer, length in sorted(per_layer.items())) if per_layer else "-"
    short_master = master.replace("_ASAP7_75t_", "_")
    print(f"clock_path: {driver} | {short_master} | {float(x):.1f} | {float(y):.1f} | {fanout} | "
          f"{float(load):.1f} | {total:.0f} | {float(hpwl):.0f} | {float(distance):.0f} | {layers} | "
          f"{float(cell_delay):.1f} | {float(wire_delay):.1f} | {float(slew):.1f} | {float(arrival):.1f}")
print("clock_path: done")
