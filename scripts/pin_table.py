#!/usr/bin/env python3
# ============================================================================
# pin_table.py: pin and supply strap tables of the block
# ============================================================================

import argparse
import collections
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("layout", help="final DEF of the block, or its abstract LEF")
parser.add_argument("--run", required=True, help="run that built the layout, named in the header line")
args = parser.parse_args()

# Interfaces in the order of the table, each a pattern over whole pin names
GROUPS = [
    ("query stream", "q_*", r"q_\w+(\[\d+\])?"),
    ("fill stream", "fill_*", r"fill_\w+(\[\d+\])?"),
    ("output stream", "out_*", r"out_\w+(\[\d+\])?"),
    ("pass-through in", "act_w_data", r"act_w_data\[\d+\]"),
    ("pass-through out", "act_e_data", r"act_e_data\[\d+\]"),
    ("ring", "ring_in_*, ring_out_*", r"ring_(in|out)_\w+(\[\d+\])?"),
    ("scan chains", "scan_in, scan_out", r"scan_(in|out)\[\d+\]"),
]
SINGLE = ["clk", "rst_n", "ring_clk", "ring_rst_n", "scan_en", "test_mode"]
SUPPLY = ["VDD", "VSS"]


def fail(message):
    sys.exit(f"pin_table: {args.layout}: {message}")


# ----------------------------------------------------------------------------
# Pins of a DEF or of an abstract LEF, as absolute rectangles in um
# ----------------------------------------------------------------------------


def read_def(text):
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    section = re.search(r"^PINS (\d+) ;(.*?)^END PINS", text, re.M | re.S)
    if not units or not die or not section:
        fail("no units, die area or pins section")
    scale = float(units.group(1))
    die = [int(value) / scale for value in die.groups()]

    pins = {}
    for entry in section.group(2).split("\n    - ")[1:]:
        name = entry.split()[0]
        use = re.search(r"\+ USE (\w+)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        shapes = re.findall(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        if not use or not place or not shapes:
            fail(f"pin {name} has no use, placement or shape")
        if place.group(3) != "N":
            fail(f"pin {name} has orientation {place.group(3)}, which this script does not turn")
        origin_x, origin_y = int(place.group(1)), int(place.group(2))
        rects = [(layer, (origin_x + int(x1)) / scale, (origin_y + int(y1)) / scale,
                  (origin_x + int(x2)) / scale, (origin_y + int(y2)) / scale)
                 for layer, x1, y1, x2, y2 in shapes]
        pins[name.replace("\\", "")] = (use.group(1), rects)
    if len(pins) != int(section.group(1)):
        fail(f"{len(pins)} pins read, the section header gives {section.group(1)}")
    return die, pins


def read_lef(text):
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", text, re.M)
    if not size:
        fail("no macro size")
    die = [0.0, 0.0, float(size.group(1)), float(size.group(2))]

    pins = {}
    for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\s*$", text, re.M | re.S):
        use = re.search(r"^\s*USE (\w+) ;", body, re.M)
        rects = []
        layer = None
        for line in body.splitlines():
            found = re.match(r"\s*LAYER (\w+) ;", line)
            if found:
                layer = found.group(1)
            found = re.match(r"\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;", line)
            if found:
                rects.append((layer, *(float(value) for value in found.groups())))
        if not use or not rects:
            fail(f"pin {name} has no use or shape")
        pins[name] = (use.group(1), rects)
    if len(pins) != len(re.findall(r"^  PIN ", text, re.M)):
        fail("a pin could not be read")
    return die, pins


if not os.path.isfile(args.layout):
    fail("no such file")
text = open(args.layout).read()
if re.search(r"^DESIGN \S+ ;", text, re.M):
    die, pins = read_def(text)
elif re.search(r"^MACRO \S+", text, re.M):
    die, pins = read_lef(text)
else:
    fail("neither a DEF nor a LEF")

# ----------------------------------------------------------------------------
# Edge and position of each signal pin
# ----------------------------------------------------------------------------


def edge_of(name, rects):
    if len(rects) != 1:
        fail(f"signal pin {name} has {len(rects)} shapes")
    layer, x1, y1, x2, y2 = rects[0]
    touching = [edge for edge, hit in (("west", x1 <= die[0]), ("east", x2 >= die[2]),
                                       ("south", y1 <= die[1]), ("north", y2 >= die[3])) if hit]
    if len(touching) != 1:
        fail(f"signal pin {name} touches {len(touching)} edges of the die")
    edge = touching[0]
    along = (x1 + x2) / 2 if edge in ("north", "south") else (y1 + y2) / 2
    width = x2 - x1 if edge in ("north", "south") else y2 - y1
    depth = y2 - y1 if edge in ("north", "south") else x2 - x1
    return edge, layer, along, (x1 + x2) / 2, (y1 + y2) / 2, width, depth


signals = {name: edge_of(name, rects) for name, (use, rects) in pins.items() if use == "SIGNAL"}
supplies = {name: rects for name, (use, rects) in pins.items() if use in ("POWER", "GROUND")}

members = collections.defaultdict(list)
for name in signals:
    owners = [label for label, _, pattern in GROUPS if re.fullmatch(pattern, name)]
    if name in SINGLE:
        owners.append("single")
    if len(owners) != 1:
        fail(f"signal pin {name} belongs to {len(owners)} groups")
    members[owners[0]].append(name)
for name in SINGLE:
    if name not in signals:
        fail(f"no pin {name}")
if sorted(supplies) != SUPPLY:
    fail(f"supply pins {sorted(supplies)}, expected {SUPPLY}")


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


source = f".. generated by scripts/pin_table.py from {args.layout} of run {args.run}"

# ----------------------------------------------------------------------------
# Interfaces
# ----------------------------------------------------------------------------

rows = []
for label, ports, _ in GROUPS:
    names = members[label]
    if not names:
        fail(f"no pins of the {label}")
    edges = sorted({signals[name][0] for name in names})
    layers = sorted({signals[name][1] for name in names})
    shapes = sorted({(round(signals[name][5], 3), round(signals[name][6], 3)) for name in names})
    if len(edges) != 1 or len(shapes) != 1:
        fail(f"the {label} lies on edges {edges} with pin shapes {shapes}")
    positions = sorted(signals[name][2] for name in names)
    pitch = min(b - a for a, b in zip(positions, positions[1:]))
    rows.append([label, f"``{ports}``", len(names), edges[0], ", ".join(layers),
                 f"{positions[0]:.3f}", f"{positions[-1]:.3f}", f"{pitch:.3f}",
                 f"{shapes[0][0]:.3f} x {shapes[0][1]:.3f}"])

print(source)
print()
print(table(["Interface", "Ports", "Pins", "Edge", "Layer", "From (µm)", "To (µm)", "Pitch (µm)", "Pin (µm)"],
            rows))
print()

# ----------------------------------------------------------------------------
# Clock, reset and test pins
# ----------------------------------------------------------------------------

rows = []
for name in SINGLE:
    edge, layer, _, x, y, _, _ = signals[name]
    rows.append([f"``{name}``", edge, layer, f"{x:.3f}", f"{y:.3f}"])

print(source)
print()
print(table(["Port", "Edge", "Layer", "x (µm)", "y (µm)"], rows))
print()

# ----------------------------------------------------------------------------
# Supply straps
# ----------------------------------------------------------------------------

rows = []
for name in SUPPLY:
    rects = supplies[name]
    layers = sorted({rect[0] for rect in rects})
    widths = sorted({round(rect[3] - rect[1], 3) for rect in rects})
    spans = sorted({(round(rect[2], 3), round(rect[4], 3)) for rect in rects})
    if len(layers) != 1 or len(widths) != 1 or len(spans) != 1:
        fail(f"{name} straps are not alike: layers {layers}, widths {widths}, spans {spans}")
    centres = sorted((rect[1] + rect[3]) / 2 for rect in rects)
    pitches = sorted({round(b - a, 3) for a, b in zip(centres, centres[1:])})
    if len(pitches) != 1:
        fail(f"{name} straps lie at pitches {pitches}")
    rows.append([name, layers[0], len(rects), f"{widths[0]:.3f}", f"{pitches[0]:.3f}",
                 f"{centres[0]:.3f}", f"{centres[-1]:.3f}", f"{spans[0][0]:.3f} to {spans[0][1]:.3f}"])

print(source)
print()
print(table(["Net", "Layer", "Straps", "Width (µm)", "Pitch (µm)", "First x (µm)", "Last x (µm)", "y (µm)"],
            rows))
