#!/usr/bin/env python3
# ============================================================================
# pin_map.py: pin places of release 1.2 and the compact derivative
# ============================================================================

import argparse
import json
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--release-lef", default="build/base/flow/views/taranto_dsa.lef",
                    help="abstract of release 1.2 (R12's views)")
parser.add_argument("--release-plan", default="build/base/flow/plan/floorplan.json",
                    help="floorplan plan of release 1.2")
parser.add_argument("--lef", default="build/compact/views/taranto_dsa.lef", help="abstract of the derivative")
parser.add_argument("--plan", default="build/compact/plan/floorplan.json", help="floorplan plan of the derivative")
parser.add_argument("--out", default="doc/pin_map.rst", help="pin map written for the integration notes")
args = parser.parse_args()

EDGES = {"top": "north", "bottom": "south", "left": "west", "right": "east"}
EDGE_ORDER = ["north", "south", "west", "east"]


def fail(message):
    sys.exit(f"pin_map: {message}")


def read_file(path):
    if not os.path.isfile(path):
        fail(f"{path}: no such file")
    return open(path).read()


# ----------------------------------------------------------------------------
# Signal pins of an abstract: edge, layer and centre along the edge
# ----------------------------------------------------------------------------


def read_lef(path):
    text = read_file(path)
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", text, re.M)
    if not size:
        fail(f"{path}: no macro size")
    width, height = float(size.group(1)), float(size.group(2))

    pins = {}
    bodies = re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\s*$", text, re.M | re.S)
    if len(bodies) != len(re.findall(r"^  PIN ", text, re.M)):
        fail(f"{path}: a pin could not be read")
    for name, body in bodies:
        use = re.search(r"^\s*USE (\w+) ;", body, re.M)
        if not use:
            fail(f"{path}: pin {name} has no use")
        if use.group(1) != "SIGNAL":
            continue
        layers = re.findall(r"^\s*LAYER (\w+) ;", body, re.M)
        rects = re.findall(r"^\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;", body, re.M)
        if len(layers) != 1 or len(rects) != 1:
            fail(f"{path}: signal pin {name} has {len(rects)} shapes on {len(layers)} layers")
        x1, y1, x2, y2 = (float(value) for value in rects[0])
        touching = [edge for edge, hit in (("west", x1 <= 0), ("east", x2 >= width),
                                           ("south", y1 <= 0), ("north", y2 >= height)) if hit]
        if len(touching) != 1:
            fail(f"{path}: pin {name} touches {len(touching)} edges")
        edge = touching[0]
        along = (x1 + x2) / 2 if edge in ("north", "south") else (y1 + y2) / 2
        pins[name] = (edge, layers[0], along, (round((x1 + x2) / 2, 3), round((y1 + y2) / 2, 3)))
    if not pins:
        fail(f"{path}: no signal pins")
    return (width, height), pins


# ----------------------------------------------------------------------------
# Interfaces of a plan, each with its edge, span and port patterns
# ----------------------------------------------------------------------------


def read_plan(path):
    try:
        plan = json.loads(read_file(path))
        interfaces = [(entry["interface"], EDGES[entry["edge"]], tuple(entry["span"]), tuple(entry["ports"]))
                      for entry in plan["pins"]]
    except (ValueError, KeyError, TypeError) as error:
        fail(f"{path}: pins of the plan cannot be read ({error})")
    if not interfaces:
        fail(f"{path}: the plan has no pins")
    return interfaces


def matches(name, pattern):
    found = re.fullmatch(r"(\w+)\[(\*|(\d+):(\d+))\]", pattern)
    if not found:
        return name == pattern
    bus = re.fullmatch(r"(\w+)\[(\d+)\]", name)
    if not bus or bus.group(1) != found.group(1):
        return False
    if found.group(2) == "*":
        return True
    return int(found.group(3)) <= int(bus.group(2)) <= int(found.group(4))


def owner(name, interfaces):
    owners = [label for label, _, _, ports in interfaces if any(matches(name, port) for port in ports)]
    if len(owners) != 1:
        fail(f"pin {name} belongs to {len(owners)} interfaces of the plan")
    return owners[0]


release_size, release_pins = read_lef(args.release_lef)
size, pins = read_lef(args.lef)
release_plan = read_plan(args.release_plan)
plan = read_plan(args.plan)

if sorted(release_pins) != sorted(pins):
    fail(f"the abstracts have different signal pins ({len(release_pins)} and {len(pins)})")
if [(label, edge, ports) for label, edge, _, ports in release_plan] != \
        [(label, edge, ports) for label, edge, _, ports in plan]:
    fail("the two plans give different interfaces, edges or ports")

interface_of = {name: owner(name, plan) for name in pins}
for name in pins:
    if pins[name][0] != release_pins[name][0]:
        fail(f"pin {name} lies on the {release_pins[name][0]} edge in release 1.2 and on the {pins[name][0]} edge")

for layout_name, layout, interfaces in (("release 1.2", release_pins, release_plan), ("the derivative", pins, plan)):
    spans = {label: span for label, _, span, _ in interfaces}
    for name, (_, _, along, _) in layout.items():
        low, high = spans[interface_of[name]]
        if not low <= along <= high:
            fail(f"pin {name} of {layout_name} at {along:.3f} um lies outside its span {low} to {high} um")

# ----------------------------------------------------------------------------
# Order along each edge
# ----------------------------------------------------------------------------

order_kept = {}
for edge in EDGE_ORDER:
    names = [name for name in pins if pins[name][0] == edge]
    before = sorted(names, key=lambda name: release_pins[name][2])
    after = sorted(names, key=lambda name: pins[name][2])
    order_kept[edge] = (len(names), before == after)

same_place = [name for name in pins if pins[name][3] == release_pins[name][3]]


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def extent(layout, names):
    positions = sorted(layout[name][2] for name in names)
    return f"{positions[0]:.1f} to {positions[-1]:.1f}"


def least_pitch(layout, names):
    positions = sorted(layout[name][2] for name in names)
    if len(positions) < 2:
        return "-"
    return f"{min(b - a for a, b in zip(positions, positions[1:])):.3f}"


# ----------------------------------------------------------------------------
# Interfaces, printed for the integration notes
# ----------------------------------------------------------------------------

source = f"scripts/pin_map.py from {args.release_lef} and {args.lef}"
rows = []
for (label, edge, release_span, _), (_, _, span, _) in zip(release_plan, plan):
    names = [name for name in pins if interface_of[name] == label]
    if not names:
        fail(f"no pins of the interface {label}")
    rows.append([label, edge, len(names),
                 f"{release_span[0]:.1f} to {release_span[1]:.1f}", extent(release_pins, names),
                 f"{span[0]:.1f} to {span[1]:.1f}", extent(pins, names), least_pitch(pins, names)])

print(f".. generated by {source}")
print()
print(table(["Interface", "Edge", "Pins", "Release 1.2 span (µm)", "Release 1.2 pins (µm)", "Derivative span (µm)",
             "Derivative pins (µm)", "Pitch (µm)"], rows))
print()
rows = [[edge, count, "kept" if kept else "changed"] for edge, (count, kept) in order_kept.items()]
print(table(["Edge", "Pins", "Release 1.2's order"], rows))
print()
print(f"die {release_size[0]:.2f} x {release_size[1]:.2f} um and {size[0]:.2f} x {size[1]:.2f} um; "
      f"{len(same_place)} of {len(pins)} signal pins at release 1.2's coordinates")

# ----------------------------------------------------------------------------
# Map of every pin
# ----------------------------------------------------------------------------

rows = []
for edge in EDGE_ORDER:
    for name in sorted((name for name in pins if pins[name][0] == edge), key=lambda name: release_pins[name][2]):
        rows.append([name, interface_of[name], edge, pins[name][1],
                     f"{release_pins[name][2]:.3f}", f"{pins[name][2]:.3f}"])

with open(args.out, "w") as out:
    out.write(f".. Generated by {source}; do not edit.\n\n")
    out.write(table(["Pin", "Interface", "Edge", "Layer", "Release 1.2 (µm)", "Derivative (µm)"], rows))
    out.write("\n")
print(f"{len(rows)} pins written to {args.out}")
