#!/usr/bin/env python3
# ============================================================================
# compact_plan.py: plan figures of the compact layout from R14
# ============================================================================

import argparse
import bisect
import json
import math
import os
import re
import subprocess
import sys
from collections import Counter, defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PLATFORM = Path(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
LEFS = ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x64.lef", "fakeregfile_128x64.lef"]

SIGNAL_LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
HORIZONTAL = {"M2", "M4", "M6"}
# Layers that the macros obstruct (fakeram and fakeregfile OBS)
MACRO_BLOCKED = {"M1", "M2", "M3", "M4"}
# Global-route reserve of the route stage (route_prepare.tcl)
RESERVE = {"M2": 0.25, "M3": 0.25, "M4": 0.15, "M5": 0.15, "M6": 0.10, "M7": 0.15}

SUPPLY = 0.7
BANK_POWER = 3e-3
CONTEXT_POWER = 2e-3
PAD_PITCH = 50.0
PAD_SIZE = 16.0

KINDS = ["logic", "flops", "clock gates", "clock buffers", "other buffers",
         "delay and hold cells", "spares", "tie cells", "taps"]
REPAIR_PREFIXES = ("rebuffer", "input", "output", "load_slew", "hold", "split", "wire", "max_length")


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------


def read_lef():
    sizes = {}
    layers = {}
    for name in LEFS:
        text = (PLATFORM / "lef" / name).read_text()
        for master, width, height in re.findall(
                r"^MACRO\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M | re.S):
            sizes.setdefault(master, (float(width), float(height)))
        for layer, body in re.findall(r"^LAYER\s+(M\d)\s*\n(.*?)^END\s+\1", text, re.M | re.S):
            spacing = re.search(r"^\s*SPACING\s+([\d.]+)\s*;", body, re.M)
            width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)
            # A layer with only a spacing table takes its width as spacing
            width = float(width.group(1))
            layers[layer] = {"spacing": float(spacing.group(1)) if spacing else width, "width": width}
    return sizes, layers


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------


def section(text, name):
    start = text.find(f"\n{name} ")
    if start < 0:
        return ""
    return text[start:text.index(f"\nEND {name}", start)]


class Layout:
    def __init__(self, path, with_nets=False, with_routes=False):
        self.path = Path(path)
        if not self.path.exists():
            raise SystemExit(f"missing layout {path}")
        text = self.path.read_text()
        self.units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        self.die = [float(v) / self.units for v in
                    re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
        self.tracks = defaultdict(list)
        for axis, start, count, step, layer in re.findall(
                r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+) ;", text, re.M):
            self.tracks[(layer, axis)].append((int(start), int(count), int(step)))
        self.components = {}
        for line in section(text, "COMPONENTS").splitlines():
            match = re.match(r"^\s+- (\S+) (\S+)", line)
            if not match:
                continue
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", line)
            x, y, orient, status = 0.0, 0.0, None, None
            if place:
                status, orient = place.group(1), place.group(4)
                x, y = int(place.group(2)) / self.units, int(place.group(3)) / self.units
            self.components[match.group(1).replace("\\", "")] = (match.group(2), x, y, orient, status)
        self.straps = self.read_straps(section(text, "SPECIALNETS"))
        self.nets = {}
        if with_nets or with_routes:
            self.read_nets(section(text, "NETS"), with_routes)

    def read_straps(self, text):
        straps = []
        pattern = re.compile(r"(?:ROUTED|NEW) (M\d) (\d+) \+ SHAPE (STRIPE|FOLLOWPIN) "
                             r"\( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)")
        for layer, width, _, x1, y1, x2, y2 in pattern.findall(text):
            width = int(width) / self.units
            if width == 0:
                continue
            x1, y1 = int(x1), int(y1)
            x2 = x1 if x2 == "*" else int(x2)
            y2 = y1 if y2 == "*" else int(y2)
            x1, x2 = sorted((x1 / self.units, x2 / self.units))
            y1, y2 = sorted((y1 / self.units, y2 / self.units))
            if y1 == y2:
                straps.append((layer, x1, y1 - width / 2, x2, y1 + width / 2))
            else:
                straps.append((layer, x1 - width / 2, y1, x1 + width / 2, y2))
        return straps

    def read_nets(self, text, with_routes):
        for chunk in text.split("\n    - ")[1:]:
            head, _, rest = chunk.partition("+")
            name = head.split()[0].replace("\\", "")
            pins = [(inst.replace("\\", ""), pin.replace("\\", ""))
                    for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head)]
            segments = []
            if with_routes and "ROUTED" in rest:
                segments = self.route_segments(rest)
            self.nets[name] = (pins, segments)

    def route_segments(self, text):
        segments = []
        for path in re.split(r"\+ ROUTED|\bNEW\b", text)[1:]:
            tokens = path.split()
            if not tokens or not tokens[0].startswith("M"):
                continue
            layer = tokens[0]
            points = []
            index = 1
            while index < len(tokens):
                if tokens[index] == "RECT":
                    break
                if tokens[index] == "(":
                    close = tokens.index(")", index)
                    values = tokens[index + 1:close]
                    x = points[-1][0] if values[0] == "*" else int(values[0])
                    y = points[-1][1] if values[1] == "*" else int(values[1])
                    points.append((x, y))
                    index = close + 1
                else:
                    index += 1
            for (x1, y1), (x2, y2) in zip(points, points[1:]):
                if (x1, y1) != (x2, y2):
                    segments.append((layer, min(x1, x2) / self.units, min(y1, y2) / self.units,
                                     max(x1, x2) / self.units, max(y1, y2) / self.units))
        return segments

    def track_positions(self, layer, axis):
        found = set()
        for start, count, step in self.tracks[(layer, axis)]:
            found.update(start + index * step for index in range(count))
        return sorted(value / self.units for value in found)


# ----------------------------------------------------------------------------
# Plan geometry
# ----------------------------------------------------------------------------


def plan_regions(plan):
    core = plan["core"]
    block_lx, _, block_ux, _ = plan["bank_block"]
    banks = [macro for macro in plan["macros"] if macro["role"].startswith("bank")]
    south_top = max(m["y"] + m["height"] for m in banks if m["role"].startswith("bank s"))
    north_bottom = min(m["y"] for m in banks if m["role"].startswith("bank n"))
    columns = sorted({(m["x"], m["x"] + m["width"]) for m in banks})
    rows = [(core[1], south_top), (north_bottom, core[3])]
    regions = {
        "band": [(block_lx, south_top, block_ux, north_bottom)],
        "channel A": [(columns[0][1], low, columns[1][0], high) for low, high in rows],
        "back-to-back gap": [(columns[1][1], low, columns[2][0], high) for low, high in rows],
        "channel B": [(columns[2][1], low, columns[3][0], high) for low, high in rows],
        "bank columns": [(lx, low, ux, high) for lx, ux in columns for low, high in rows],
        "west": [(core[0], core[1], block_lx, core[3])],
        "east": [(block_ux, core[1], core[2], core[3])],
    }
    return regions, rows, columns


def macro_boxes(plan, halo=0.0):
    return [(m["x"] - halo, m["y"] - halo, m["x"] + m["width"] + halo, m["y"] + m["height"] + halo)
            for m in plan["macros"]]


def clip(box, bound):
    lx, ly, ux, uy = max(box[0], bound[0]), max(box[1], bound[1]), min(box[2], bound[2]), min(box[3], bound[3])
    return (lx, ly, ux, uy) if lx < ux and ly < uy else None


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def union_area(boxes, bound, step=0.054):
    # Area of a union of boxes inside a bound, on a grid of one site
    columns = int(round((bound[2] - bound[0]) / step))
    covered = [[] for _ in range(columns)]
    for box in boxes:
        inside = clip(box, bound)
        if not inside:
            continue
        first = int((inside[0] - bound[0]) / step)
        last = int(math.ceil((inside[2] - bound[0]) / step - 1e-9))
        for column in range(first, min(last, columns)):
            covered[column].append((inside[1], inside[3]))
    total = 0.0
    for spans in covered:
        spans.sort()
        top = -1e9
        for low, high in spans:
            low = max(low, top)
            if high > low:
                total += (high - low) * step
                top = high
    return total


def free_area(plan, bound, halo):
    blocked = [box for box in macro_boxes(plan, halo)] + [tuple(k["box"]) for k in plan["keep_outs"]]
    return area(bound) - union_area(blocked, bound)


def region_of(regions, x, y):
    for name in ("band", "channel A", "back-to-back gap", "channel B", "bank columns", "west", "east"):
        for box in regions[name]:
            if box[0] <= x < box[2] and box[1] <= y < box[3]:
                return name
    return "outside"


# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------


def kind_of(name, master, sizes):
    if master.startswith("fake"):
        return "macro"
    if master.startswith(("FILLER", "DECAP")):
        return "filler"
    if master.startswith("TAPCELL"):
        return "taps"
    if name.startswith("spare_"):
        return "spare tie" if master.startswith("TIELO") else "spares"
    if master.startswith(("TIEHI", "TIELO")):
        return "tie cells"
    if master.startswith("HB"):
        return "delay and hold cells"
    if master.startswith("ICG"):
        return "clock gates"
    if master.startswith(("SDF", "DFF", "ASYNC", "DHL", "DLL")):
        return "flops"
    if name.startswith("clkbuf") or name.startswith("clkload"):
        return "clock buffers"
    if master.startswith(("BUF", "INV", "CKINV")) and name.startswith(REPAIR_PREFIXES):
        return "other buffers"
    return "logic"


def unit_of(name):
    parts = name.split(".")[:-1]
    if not parts or not parts[0].startswith("u_"):
        return None
    kept = [parts[0]]
    for part in parts[1:]:
        kept.append(part)
        if part.startswith("u_"):
            break
    else:
        kept = [parts[0]]
    return re.sub(r"\[\d+\]", "[*]", ".".join(kept))


def cell_table(layout, sizes):
    cells = {}
    for name, (master, x, y, orient, status) in layout.components.items():
        kind = kind_of(name, master, sizes)
        width, height = sizes[master]
        cells[name] = {"master": master, "kind": kind, "area": width * height,
                       "x": x + width / 2, "y": y + height / 2}
    return cells


def label_units(layout, cells, rounds=8, fanout=16):
    # Flattened logic carries no hierarchy in its name, so each cell takes
    # the unit most of its neighbours belong to, starting from the named
    # registers, clock gates and macros.
    neighbours = defaultdict(set)
    for pins, _ in layout.nets.values():
        members = {inst for inst, _ in pins if inst != "PIN" and inst in cells}
        if 1 < len(members) <= fanout:
            for inst in members:
                neighbours[inst].update(members - {inst})
    unit = {}
    for name, cell in cells.items():
        if cell["kind"] in ("filler", "taps"):
            continue
        if cell["kind"] in ("spares", "spare tie"):
            unit[name] = "spares"
        elif cell["kind"] == "clock buffers":
            unit[name] = "clock tree"
        else:
            named = unit_of(name)
            if named:
                unit[name] = named
    for _ in range(rounds):
        changes = {}
        for name, cell in cells.items():
            if name in unit or cell["kind"] in ("filler", "taps"):
                continue
            votes = Counter(unit[other] for other in neighbours[name]
                            if other in unit and unit[other] not in ("spares", "clock tree"))
            if votes:
                # Ties go to the first unit by name, so that runs agree
                changes[name] = max(sorted(votes), key=lambda candidate: votes[candidate])
        if not changes:
            break
        unit.update(changes)
    for name, cell in cells.items():
        if cell["kind"] not in ("filler", "taps") and name not in unit:
            unit[name] = "unassigned"
    return unit


# ----------------------------------------------------------------------------
# Tracks
# ----------------------------------------------------------------------------


def free_tracks(layout, layers, layer, low, high, cut):
    # Tracks of a layer whose centre line lies in [low, high), less those
    # that a strap of the same layer covers at the cut, with the layer's
    # spacing on both sides.
    horizontal = layer in HORIZONTAL
    positions = [p for p in layout.track_positions(layer, "Y" if horizontal else "X") if low <= p < high]
    half = layers[layer]["width"] / 2 + layers[layer]["spacing"]
    blocked = []
    for strap_layer, lx, ly, ux, uy in layout.straps:
        if strap_layer != layer:
            continue
        if horizontal and lx <= cut <= ux and uy - ly < ux - lx:
            blocked.append((ly - half, uy + half))
        if not horizontal and ly <= cut <= uy and ux - lx < uy - ly:
            blocked.append((lx - half, ux + half))
    free = [p for p in positions if not any(a < p < b for a, b in blocked)]
    return len(positions), len(free)


def crossings(segments, layer, cut, low, high, horizontal):
    count = 0
    for seg_layer, lx, ly, ux, uy in segments:
        if seg_layer != layer:
            continue
        if horizontal and ly == uy and lx < cut < ux and low <= ly < high:
            count += 1
        if not horizontal and lx == ux and ly < cut < uy and low <= lx < high:
            count += 1
    return count


def capacity(layout, layers, plan, layer, box):
    # Free track length of a layer inside a box: tracks under parallel
    # straps are dropped, and M1 to M4 lose their length over the macros.
    horizontal = layer in HORIZONTAL
    if horizontal:
        positions = [p for p in layout.track_positions(layer, "Y") if box[1] <= p < box[3]]
    else:
        positions = [p for p in layout.track_positions(layer, "X") if box[0] <= p < box[2]]
    half = layers[layer]["width"] / 2 + layers[layer]["spacing"]
    straps = []
    for strap_layer, lx, ly, ux, uy in layout.straps:
        if strap_layer != layer:
            continue
        if horizontal and uy - ly < ux - lx:
            straps.append((ly - half, uy + half, lx, ux))
        if not horizontal and ux - lx < uy - ly:
            straps.append((lx - half, ux + half, ly, uy))
    straps.sort()
    starts = [s[0] for s in straps]
    widest = max((s[1] - s[0] for s in straps), default=0.0)
    macros = macro_boxes(plan) if layer in MACRO_BLOCKED else []
    total = 0.0
    for position in positions:
        if horizontal:
            span = (box[0], box[2])
        else:
            span = (box[1], box[3])
        cuts = []
        first = bisect.bisect_left(starts, position - widest)
        last = bisect.bisect_right(starts, position)
        for low, high, a, b in straps[first:last]:
            if low < position < high:
                cuts.append((a, b))
        for m in macros:
            if horizontal and m[1] <= position <= m[3]:
                cuts.append((m[0], m[2]))
            if not horizontal and m[0] <= position <= m[2]:
                cuts.append((m[1], m[3]))
        total += interval_length(span, cuts)
    return total


def interval_length(span, cuts):
    length = span[1] - span[0]
    covered = 0.0
    top = span[0]
    for a, b in sorted(cuts):
        a, b = max(a, top), min(b, span[1])
        if b > a:
            covered += b - a
            top = b
    return length - covered


def wire_in(segments, box):
    lengths = Counter()
    for layer, lx, ly, ux, uy in segments:
        inside = (max(lx, box[0]), max(ly, box[1]), min(ux, box[2]), min(uy, box[3]))
        if ly == uy and box[1] <= ly < box[3] and inside[2] > inside[0]:
            lengths[layer] += inside[2] - inside[0]
        elif lx == ux and box[0] <= lx < box[2] and inside[3] > inside[1]:
            lengths[layer] += inside[3] - inside[1]
    return lengths


def read_guide_nets(path, units=1000.0):
    nets = {}
    name = None
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if len(fields) == 1 and fields[0] not in ("(", ")"):
            name = fields[0].replace("\\", "")
            nets[name] = []
        elif len(fields) == 6 and fields[2] == fields[5] and name:
            x1, y1, x2, y2 = (int(fields[i]) / units for i in (0, 1, 3, 4))
            if (x1, y1) != (x2, y2):
                nets[name].append((fields[2], min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
    if not nets:
        raise SystemExit(f"no routes in {path}")
    return nets


def bus_nets(nets, cells):
    # Nets of the pass-through bus between its stages, through its repeaters
    pin_net = {}
    for net, (pins, _) in nets.items():
        for inst, pin in pins:
            pin_net[(inst, pin)] = net
    front = [pin_net[(inst, "QN")] for inst in cells
             if inst.startswith("u_pass.west_stage") and (inst, "QN") in pin_net]
    found = set()
    while front:
        net = front.pop()
        if net in found:
            continue
        found.add(net)
        for inst, pin in nets[net][0]:
            if (inst in cells and pin != "Y" and not inst.startswith("u_pass.")
                    and re.match(r"(BUF|INV|HB)", cells[inst]["master"]) and (inst, "Y") in pin_net):
                front.append(pin_net[(inst, "Y")])
    return found


def cut_counts(net_segments, layer, cut, low, high, horizontal, marked=()):
    total = 0
    among = 0
    for net, segs in net_segments.items():
        count = crossings(segs, layer, cut, low, high, horizontal)
        total += count
        if net in marked:
            among += count
    return total, among


# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

PLACE_PIN = re.compile(r"^place_pin -pin_name (\S+) -layer (\S+) -location \{(\S+) (\S+)\}")


def read_pins(path, die):
    pins = {}
    for line in Path(path).read_text().splitlines():
        match = PLACE_PIN.match(line)
        if match:
            x, y = float(match.group(3)), float(match.group(4))
            if y < 0.5:
                edge = "south"
            elif y > die[3] - 0.5:
                edge = "north"
            elif x < 0.5:
                edge = "west"
            else:
                edge = "east"
            pins[match.group(1)] = (edge, x, y)
    if not pins:
        raise SystemExit(f"no pins in {path}")
    return pins


def interface_of(plan, name):
    for group in plan["pins"]:
        for pattern in group["ports"]:
            ranged = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", pattern)
            if ranged:
                bit = re.fullmatch(rf"{ranged.group(1)}\[(\d+)\]", name)
                if bit and int(ranged.group(2)) <= int(bit.group(1)) <= int(ranged.group(3)):
                    return group["interface"]
            elif pattern.endswith("[*]"):
                if re.fullmatch(rf"{re.escape(pattern[:-3])}\[\d+\]", name):
                    return group["interface"]
            elif pattern == name:
                return group["interface"]
    raise SystemExit(f"port {name} is in no pin region")


def spacing_figures(positions):
    positions = sorted(positions)
    gaps = [b - a for a, b in zip(positions, positions[1:])]
    if not gaps:
        return None, None
    return (positions[-1] - positions[0]) / len(gaps), min(gaps)


# ----------------------------------------------------------------------------
# Supply pads
# ----------------------------------------------------------------------------


def pad_grid(die, straps, origin_x, origin_y):
    # The pad pattern of scripts/power_sources.py: each rail on a square
    # grid, VSS half a pitch from VDD in x and y, a pad counted where its
    # centre lies on the die
    found = []
    for net, shift in (("VDD", 0.0), ("VSS", PAD_PITCH / 2)):
        x = (origin_x + shift) % PAD_PITCH
        while x <= die[2]:
            y = (origin_y + shift) % PAD_PITCH
            while y <= die[3]:
                if x >= die[0] and y >= die[1]:
                    found.append((net, x, y))
                y += PAD_PITCH
            x += PAD_PITCH
    return found


def pad_margin(pads, straps):
    worst = PAD_SIZE / 2
    for net, x, _ in pads:
        inside = [s for s in straps[net] if abs(s - x) <= PAD_SIZE / 2]
        if not inside:
            return -1.0
        worst = min(worst, max(PAD_SIZE / 2 - abs(s - x) for s in inside))
    return worst


def m9_straps(layout, units_def):
    text = Path(units_def).read_text()
    special = section(text, "SPECIALNETS")
    straps = {"VDD": [], "VSS": []}
    for chunk in special.split("\n    - ")[1:]:
        net = chunk.split()[0]
        if net in straps:
            for x in re.findall(r"M9 \d+ \+ SHAPE STRIPE \( (-?\d+) -?\d+ \)", chunk):
                straps[net].append(int(x) / layout.units)
    return straps


def pad_study(layout):
    straps = m9_straps(layout, layout.path)
    die = layout.die
    height = die[3] - die[1]
    rule_y = (die[1] + height / 2 - PAD_PITCH / 4) % PAD_PITCH
    candidates = [index * 0.1 for index in range(int(PAD_PITCH * 10))]
    rule_x = max(candidates, key=lambda value: (pad_margin(pad_grid(die, straps, value, rule_y), straps),
                                                -abs(value - PAD_PITCH / 2)))
    rule = pad_grid(die, straps, rule_x, rule_y)
    counted = []
    for origin_x in candidates[::5]:
        for origin_y in candidates[::5]:
            pads = pad_grid(die, straps, origin_x, origin_y)
            if pad_margin(pads, straps) < 0:
                continue
            count = max(sum(1 for p in pads if p[0] == net) for net in ("VDD", "VSS"))
            counted.append(((count, len(pads)), origin_x, origin_y, pads))
    least = min(key for key, *_ in counted)
    # Among the offsets with the fewest pads, the one that leaves a core
    # point farthest from a VDD pad
    core = (die[0] + 1.08, die[1] + 1.08, die[2] - 1.08, die[3] - 1.08)
    probes = [(core[0] + i * (core[2] - core[0]) / 40, core[1] + j * (core[3] - core[1]) / 20)
              for i in range(41) for j in range(21)]
    fewest = max((entry for entry in counted if entry[0] == least),
                 key=lambda entry: max(pad_distance(x, y, [(px, py) for net, px, py in entry[3] if net == "VDD"])
                                       for x, y in probes))
    return {"rule": (rule_x, rule_y, rule), "fewest": (fewest[1], fewest[2], fewest[3]), "straps": straps}


def source_text(pads, net):
    voltage = SUPPLY if net == "VDD" else 0.0
    return "".join(f"{x:.3f},{y:.3f},{PAD_SIZE:.1f},{voltage}\n" for rail, x, y in pads if rail == net)


def write_sources(pads, folder):
    folder.mkdir(parents=True, exist_ok=True)
    for net in ("VDD", "VSS"):
        (folder / f"{net}.sources.csv").write_text(source_text(pads, net))


# ----------------------------------------------------------------------------
# Static drop
# ----------------------------------------------------------------------------


def read_power(path):
    power = {}
    lines = Path(path).read_text().splitlines()
    if not lines or not lines[0].startswith("instance\tcell"):
        raise SystemExit(f"{path} is not a power table")
    for line in lines[1:]:
        fields = line.split("\t")
        power[fields[0]] = (fields[1], float(fields[5]))
    return power


def instance_power(power, names, cells):
    # Macros carry their fixed power on top of their own, and the cells'
    # power is scaled so that it sums to R14's where cells are missing.
    result = {}
    cell_total = sum(w for master, w in power.values() if not master.startswith("fake"))
    matched = 0.0
    for name in names:
        if name in power:
            master, watts = power[name]
            if master.startswith("fakeram"):
                watts += BANK_POWER
            elif master.startswith("fakeregfile"):
                watts += CONTEXT_POWER
            else:
                matched += watts
            result[name] = watts
    scale = cell_total / matched if matched else 0.0
    for name in result:
        if not cells[name]["master"].startswith("fake"):
            result[name] *= scale
    return result, scale


def run_drop(layout_def, power, pads, folder):
    write_sources(pads, folder)
    power_file = folder / "power.tsv"
    power_file.write_text("".join(f"{name}\t{watts:.6e}\n" for name, watts in power.items()))
    env = dict(os.environ, PLATFORM_DIR=str(PLATFORM), ROOT_DIR=str(ROOT), DEF=str(layout_def),
               POWER=str(power_file), OUT=str(folder), SUPPLY=str(SUPPLY))
    log = folder / "drop.log"
    with open(log, "w") as handle:
        result = subprocess.run(["openroad", "-exit", "-threads", "4", str(ROOT / "scripts/compact_plan_ir.tcl")],
                                env=env, stdout=handle, stderr=subprocess.STDOUT)
    text = log.read_text()
    drops = re.findall(r"Net\s+: (\S+).*?Worstcase IR drop: (\S+) V", text, re.S)
    given = re.search(r"Instance power: ([\d.]+) mW", text)
    if result.returncode or len(drops) != 2 or not given:
        raise SystemExit(f"static drop run failed, see {log}")
    if abs(float(given.group(1)) - 1e3 * sum(power.values())) > 0.01 * 1e3 * sum(power.values()):
        raise SystemExit(f"the grid analysis took {given.group(1)} mW of {1e3 * sum(power.values()):.3f} mW, see {log}")
    figures = {}
    for net, drop in drops:
        worst = worst_point(folder / f"{net}.voltage.csv", net)
        figures[net] = {"drop_mv": float(drop) * 1e3, "pct": float(drop) / SUPPLY * 100, "at": worst}
    return figures


def worst_point(path, net):
    worst = None
    with open(path) as handle:
        next(handle)
        for line in handle:
            fields = line.rstrip().split(",")
            voltage = float(fields[5])
            drop = SUPPLY - voltage if net == "VDD" else voltage
            if worst is None or drop > worst[0]:
                worst = (drop, fields[0], float(fields[3]), float(fields[4]))
    return worst


def drop_map(path, net):
    points = []
    with open(path) as handle:
        if not next(handle).startswith("Instance,Terminal,Layer"):
            raise SystemExit(f"{path} is not a voltage map")
        for line in handle:
            fields = line.rstrip().split(",")
            voltage = float(fields[5])
            points.append((float(fields[3]), float(fields[4]), SUPPLY - voltage if net == "VDD" else voltage))
    if not points:
        raise SystemExit(f"{path} holds no points")
    return points


def pad_distance(x, y, pads):
    return min(math.hypot(x - px, y - py) for px, py in pads)


def envelope(samples, step=2.5):
    # Largest drop at each distance from a pad, made to rise with distance
    bins = defaultdict(float)
    for distance, drop in samples:
        key = int(distance // step)
        bins[key] = max(bins[key], drop)
    curve = []
    top = 0.0
    for key in range(max(bins) + 1):
        top = max(top, bins.get(key, 0.0))
        curve.append(top)
    return curve, step


def from_envelope(curve, step, distance):
    key = int(distance // step)
    if key < len(curve):
        return curve[key], False
    # Beyond R14's farthest point the last 10 um of the curve is extended
    span = max(1, int(10 / step))
    slope = (curve[-1] - curve[-1 - span]) / (span * step)
    return curve[-1] + slope * (distance - (len(curve) - 1) * step), True


def tile_medians(points, size=10.0):
    tiles = defaultdict(list)
    for x, y, drop in points:
        tiles[(int(x // size), int(y // size))].append(drop)
    return {key: sorted(values)[len(values) // 2] for key, values in tiles.items()}


def pearson(first, second):
    mean_a, mean_b = sum(first) / len(first), sum(second) / len(second)
    cov = sum((a - mean_a) * (b - mean_b) for a, b in zip(first, second))
    var_a = sum((a - mean_a) ** 2 for a in first)
    var_b = sum((b - mean_b) ** 2 for b in second)
    return cov / math.sqrt(var_a * var_b)


def percentile(values, share):
    values = sorted(values)
    return values[min(len(values) - 1, int(share * len(values)))]


# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------


def table(headers, rows, note=None):
    cells = [[str(value) for value in row] for row in [headers] + rows]
    widths = [max(len(row[i]) for row in cells) for i in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(value.ljust(widths[i]) for i, value in enumerate(cells[0])).rstrip(), rule]
    for row in cells[1:]:
        lines.append("  ".join(value.rjust(widths[i]) if i else value.ljust(widths[i])
                               for i, value in enumerate(row)).rstrip())
    lines.append(rule)
    out = "\n".join(lines)
    if note:
        out = f".. {note}\n\n" + out
    return out + "\n"


def grouped(value, digits=0):
    return f"{value:,.{digits}f}"


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True, help="folder for the global routes, spare runs and grid analyses")
    parser.add_argument("--r14-floorplan", default="build/flow/floorplan.def")
    parser.add_argument("--r14-place", default="build/flow/place.def")
    parser.add_argument("--r14-final", default="build/flow/final.def")
    parser.add_argument("--r14-plan", default="build/base/flow/plan/floorplan.json")
    parser.add_argument("--r14-logs", default="build/flow/orfs/logs/asap7/taranto_dsa/g1000")
    parser.add_argument("--compact-logs", default="build/compact/orfs/logs/asap7/taranto_dsa/compact")
    parser.add_argument("--release-pins", default="build/base/flow/orfs/results/asap7/taranto_dsa/base/3_2_place_iop.tcl")
    parser.add_argument("--compact-floorplan", default="build/compact/floorplan.def")
    parser.add_argument("--compact-place", default="build/compact/place.def")
    parser.add_argument("--compact-plan", default="build/compact/plan/floorplan.json")
    parser.add_argument("--compact-pins", default="build/compact/plan/pins.tcl")
    parser.add_argument("--compact-plan-tcl", default="build/compact/plan/floorplan.tcl")
    parser.add_argument("--power", default="build/signoff/full/power/instances.tsv")
    parser.add_argument("--signoff-ir", default="build/signoff/full/ir")
    parser.add_argument("--reuse", action="store_true", help="keep global routes and drop runs already in the build folder")
    args = parser.parse_args()

    build = Path(args.build)
    build.mkdir(parents=True, exist_ok=True)
    sizes, layers = read_lef()
    out = []
    figures = {}

    r14_plan = json.loads(Path(args.r14_plan).read_text())
    compact_plan = json.loads(Path(args.compact_plan).read_text())
    plans = {"R14": r14_plan, "compact": compact_plan}
    regions = {name: plan_regions(plan) for name, plan in plans.items()}

    print("reading layouts", file=sys.stderr)
    r14_floor = Layout(args.r14_floorplan)
    r14_final = Layout(args.r14_final, with_routes=True)
    compact_floor = Layout(args.compact_floorplan)
    compact_place = Layout(args.compact_place, with_nets=True) if Path(args.compact_place).exists() else None

    # ------------------------------------------------------------------
    # Area budget
    # ------------------------------------------------------------------

    r14_placed = Layout(args.r14_place)
    layouts = {"R14 floorplan": r14_floor, "R14 placed": r14_placed, "R14 routed": r14_final,
               "compact floorplan": compact_floor}
    if compact_place:
        layouts["compact placed"] = compact_place
    tables = {}
    for label, layout in layouts.items():
        cells = cell_table(layout, sizes)
        counts, areas = Counter(), Counter()
        for cell in cells.values():
            kind = "spares" if cell["kind"] == "spare tie" else cell["kind"]
            counts[kind] += 1
            areas[kind] += cell["area"]
        tables[label] = (cells, counts, areas)

    r14_cells, r14_counts, r14_areas = tables["R14 routed"]
    rows = []
    for kind in KINDS + ["macro"]:
        row = [kind]
        for label in layouts:
            row += [grouped(tables[label][1][kind]), grouped(tables[label][2][kind], 1)]
        rows.append(row)
    standard = [k for k in KINDS]
    for title, kinds in (("standard cells", standard), ("placed cells (no taps)", [k for k in KINDS if k != "taps"])):
        row = [title]
        for label in layouts:
            row += [grouped(sum(tables[label][1][k] for k in kinds)), grouped(sum(tables[label][2][k] for k in kinds), 1)]
        rows.append(row)
    headers = ["kind"]
    for label in layouts:
        headers += [f"{label} cells", f"{label} um2"]
    out.append("Cells by kind\n\n" + table(headers, rows))

    if compact_place:
        # Compact routed = compact placed + what R14 added after placement,
        # except the taps and spares, which the compact plan fixes itself
        rows = []
        for kind in KINDS:
            placed_count, placed_area = tables["compact placed"][1][kind], tables["compact placed"][2][kind]
            added_count = tables["R14 routed"][1][kind] - tables["R14 placed"][1][kind]
            added_area = tables["R14 routed"][2][kind] - tables["R14 placed"][2][kind]
            if kind in ("taps", "spares"):
                added_count, added_area = 0, 0.0
            rows.append([kind, grouped(tables["R14 routed"][1][kind]), grouped(tables["R14 routed"][2][kind], 1),
                         grouped(placed_count + added_count), grouped(placed_area + added_area, 1)])
            figures.setdefault("expected", {})[kind] = placed_area + added_area
        total = sum(figures["expected"].values())
        rows.append(["all standard cells", grouped(sum(tables["R14 routed"][1][k] for k in KINDS)),
                     grouped(sum(tables["R14 routed"][2][k] for k in KINDS), 1), "", grouped(total, 1)])
        core_area = area(tuple(compact_plan["core"]))
        rows.append(["utilization, with macros", f"{100 * (sum(tables['R14 routed'][2][k] for k in KINDS) + 6179.7) / area(tuple(r14_plan['core'])):.1f}%", "",
                     f"{100 * (total + tables['compact placed'][2]['macro']) / core_area:.1f}%", ""])
        out.append("Expected compact routed cells by kind\n\n" + table(
            ["kind", "R14 routed", "um2", "compact expected", "um2"], rows))


    figures["kinds"] = {label: {"counts": dict(t[1]), "areas": dict(t[2])} for label, t in tables.items()}

    # Global placement's own view: top-level cells over the area left
    # after macros, fixed cells and the pass-through bands
    rows = []
    for label, log in (("R14", args.r14_logs), ("compact", args.compact_logs)):
        if not (Path(log) / "3_3_place_gp.log").exists():
            raise SystemExit(f"missing {log}/3_3_place_gp.log")
        text = (Path(log) / "3_3_place_gp.log").read_text()
        top = re.search(r"Region name: top-level\.\s*\n.*?Movable instances area:\s+([\d.]+).*?Utilization:\s+([\d.]+) %"
                        r".*?target density:\s+([\d.]+)", text, re.S)
        feasible = re.findall(r"Minimum Feasible Density\s+([\d.]+)", text)
        overflow = re.findall(r"Final overflow: ([\d.]+)", text)
        estimate = re.findall(r"Routing estimate: top 1% at ([\d.]+) of the target, top 5% ([\d.]+) horizontal, ([\d.]+) vertical", text)
        if not (top and feasible and overflow and estimate):
            raise SystemExit(f"{log}/3_3_place_gp.log lacks the placement figures")
        rows.append([label, top.group(1), top.group(2), top.group(3), feasible[-1], overflow[-1],
                     f"{estimate[-1][0]} / {estimate[-1][1]} / {estimate[-1][2]}"])
        figures.setdefault("global_placement", {})[label] = rows[-1][1:]
    out.append("Global placement (3_3_place_gp.log)\n\n" + table(
        ["layout", "movable um2", "utilization %", "target", "least feasible", "final overflow",
         "routing estimate top 1% / 5% H / 5% V"], rows))

    # Density outside the macros and their halos
    rows = []
    density = {}
    for label, layout in layouts.items():
        plan = r14_plan if label.startswith("R14") else compact_plan
        core = tuple(plan["core"])
        cells, counts, areas = tables[label]
        cell_area = sum(areas[k] for k in KINDS)
        free = free_area(plan, core, plan["halo"])
        free_no_halo = free_area(plan, core, 0.0)
        util = (cell_area + sum(areas[k] for k in ["macro"])) / area(core)
        density[label] = cell_area / free
        rows.append([label, grouped(area(core), 1), grouped(free, 1), grouped(cell_area, 1),
                     f"{100 * util:.1f}", f"{100 * cell_area / free_no_halo:.1f}", f"{100 * cell_area / free:.1f}"])
    out.append("Utilization and density\n\n" + table(
        ["layout", "core um2", "free um2", "cells um2", "util %", "density no halo %", "density %"], rows))
    figures["density"] = density

    # ------------------------------------------------------------------
    # Centre band: tracks
    # ------------------------------------------------------------------

    rows = []
    track_figures = {}
    for name, layout in (("R14", r14_floor), ("compact", compact_floor)):
        plan = plans[name]
        region_map, bank_rows, columns = regions[name]
        band = region_map["band"][0]
        middle_x = (band[0] + band[2]) / 2
        middle_y = (band[1] + band[3]) / 2
        for layer in SIGNAL_LAYERS:
            if layer in HORIZONTAL:
                total, free = free_tracks(layout, layers, layer, band[1], band[3], middle_x)
            else:
                total, free = free_tracks(layout, layers, layer, band[0], band[2], middle_y)
            track_figures[(name, "band", layer)] = free
            rows.append([name, "band", layer, "across" if layer in HORIZONTAL else "along",
                         grouped(total), grouped(free), grouped(free * (1 - RESERVE[layer]))])
        for row_name, (low, high) in zip(("south row", "north row"), bank_rows):
            cut_x = (columns[0][0] + columns[0][1]) / 2
            for layer in ("M5", "M6", "M7"):
                if layer in HORIZONTAL:
                    total, free = free_tracks(layout, layers, layer, low, high, cut_x)
                else:
                    total, free = 0, 0
                    for lx, ux in columns:
                        t, f = free_tracks(layout, layers, layer, lx, ux, (low + high) / 2)
                        total += t
                        free += f
                track_figures[(name, row_name, layer)] = free
                rows.append([name, row_name, layer, "across" if layer in HORIZONTAL else "over banks",
                             grouped(total), grouped(free), grouped(free * (1 - RESERVE[layer]))])
    out.append("Routing tracks\n\n" + table(["layout", "region", "layer", "direction", "tracks", "free of straps",
                                             "after reserve"], rows))

    # Global routes of R14's final placement and of the compact placement,
    # with the route stage's reserve and the bus on M6 and M7
    guides = {}
    for label, layout_def in (("R14", args.r14_final), ("R14 placement", args.r14_place), ("compact", args.compact_place)):
        if not Path(layout_def).exists():
            continue
        stem = label.replace(" ", "_")
        segment_file = build / f"route_{stem}.segments"
        congestion = build / f"route_{stem}.congestion.rpt"
        if not (args.reuse and segment_file.exists()):
            env = dict(os.environ, PLATFORM_DIR=str(PLATFORM), DEF=str(layout_def),
                       SEGMENTS=str(segment_file), CONGESTION=str(congestion))
            with open(build / f"route_{stem}.log", "w") as handle:
                result = subprocess.run(["openroad", "-exit", "-threads", "4",
                                         str(ROOT / "scripts/compact_plan_route.tcl")],
                                        env=env, stdout=handle, stderr=subprocess.STDOUT)
            if result.returncode:
                raise SystemExit(f"global route of {label} failed, see {build / f'route_{stem}.log'}")
        log = (build / f"route_{stem}.log").read_text()
        final = log[log.rfind("Final congestion report"):]
        usage = dict(re.findall(r"^(M\d)\s+\d+\s+\d+\s+([\d.]+)%", final, re.M))
        overflow = re.search(r"^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+) /\s+(\d+) /\s+(\d+)", final, re.M)
        if not usage or not overflow:
            raise SystemExit(f"no congestion report in {build / f'route_{stem}.log'}")
        guides[label] = read_guide_nets(segment_file)
        out.append(f"Global route of {label}: usage " + ", ".join(f"{k} {v}%" for k, v in sorted(usage.items()) if k != "M1")
                   + f"; overflow {overflow.group(3)} (horizontal {overflow.group(1)}, vertical {overflow.group(2)})\n")

    # Wires across vertical cuts of the band
    region_map, bank_rows, columns = regions["R14"]
    band = region_map["band"][0]
    r14_bus = bus_nets(r14_final.nets, r14_cells)
    routed = {net: segs for net, (_, segs) in r14_final.nets.items()}
    segments = [seg for segs in routed.values() for seg in segs]

    def cut_lines(label):
        region_set, _, cols = regions[label]
        box = region_set["band"][0]
        return box, {"block west edge": box[0] + 0.3,
                     "channel A": (cols[0][1] + cols[1][0]) / 2,
                     "gap": (cols[1][1] + cols[2][0]) / 2,
                     "channel B": (cols[2][1] + cols[3][0]) / 2,
                     "block east edge": box[2] - 0.3}

    compact_bus = bus_nets(compact_place.nets, tables["compact placed"][0]) if compact_place else set()
    rows = []
    for label, net_segments, layout_label, marked in (("R14 routed", routed, "R14", r14_bus),
                                                      ("R14 global route", guides.get("R14"), "R14", r14_bus),
                                                      ("R14 placement global route", guides.get("R14 placement"), "R14", r14_bus),
                                                      ("compact global route", guides.get("compact"), "compact", compact_bus)):
        if net_segments is None:
            continue
        box, cuts = cut_lines(layout_label)
        for cut_name, cut in cuts.items():
            row = [label, cut_name]
            for layer in ("M2", "M4", "M6"):
                total, bus = cut_counts(net_segments, layer, cut, box[1], box[3], True, marked)
                row.append(f"{total} ({bus})")
            rows.append(row)
    out.append(f"Bus nets between the stages: R14 {len(r14_bus)}, compact placement {len(compact_bus)}\n")
    for label in ("R14", "compact"):
        rows.append([f"{label} free tracks", "band"] + [
            f"{track_figures[(label, 'band', layer)]} / {round(track_figures[(label, 'band', layer)] * (1 - RESERVE[layer]))}"
            for layer in ("M2", "M4", "M6")])
    out.append("Wires across vertical cuts of the band (bus wires in parentheses; tracks free, then after reserve)\n\n"
               + table(["route", "cut", "M2", "M4", "M6"], rows))

    rows = []
    middle_y = (band[1] + band[3]) / 2
    for layer in ("M3", "M5", "M7"):
        count = crossings(segments, layer, middle_y, band[0], band[2], False)
        rows.append([f"{layer} across the band's middle line", grouped(count), grouped(track_figures[("R14", "band", layer)])])
    for row_name, (low, high) in zip(("south row", "north row"), bank_rows):
        cut = (columns[0][0] + columns[0][1]) / 2
        total, bus = cut_counts(routed, "M6", cut, low, high, True, r14_bus)
        rows.append([f"M6 over the {row_name} (bus {bus})", grouped(total), grouped(track_figures[("R14", row_name, "M6")])])
    out.append("R14 routed wires across the band's middle line and over the rows\n\n" + table(
        ["layer", "wires", "free tracks"], rows))

    # ------------------------------------------------------------------
    # Placement by region
    # ------------------------------------------------------------------

    print("labelling units", file=sys.stderr)
    r14_final_nets = r14_final.nets
    units = label_units(r14_final, r14_cells)
    placement = defaultdict(lambda: [Counter(), Counter()])
    region_units = defaultdict(lambda: defaultdict(lambda: [0, 0.0]))
    for name, cell in r14_cells.items():
        if cell["kind"] in ("filler", "macro"):
            continue
        region = region_of(region_map, cell["x"], cell["y"])
        kind = "spares" if cell["kind"] == "spare tie" else cell["kind"]
        placement[region][0][kind] += 1
        placement[region][1][kind] += cell["area"]
        if kind != "taps":
            unit = units.get(name, "unassigned")
            region_units[region][unit][0] += 1
            region_units[region][unit][1] += cell["area"]
    region_free = {}
    for region, boxes in region_map.items():
        region_free[region] = sum(free_area(r14_plan, box, 0.0) for box in boxes)
    rows = []
    for region in ("band", "channel A", "channel B", "back-to-back gap", "west", "east"):
        counts, areas = placement[region]
        for kind in KINDS:
            if counts[kind]:
                rows.append([region, kind, grouped(counts[kind]), grouped(areas[kind], 1)])
        total_area = sum(areas.values())
        rows.append([region, "all", grouped(sum(counts.values())), grouped(total_area, 1)])
        rows.append([region, "free area, density", grouped(region_free[region], 1),
                     f"{100 * total_area / region_free[region]:.1f}%" if region_free[region] else "-"])
    out.append("R14 placement by region\n\n" + table(["region", "kind", "cells", "um2"], rows))

    rows = []
    for region in ("band", "channel A", "channel B", "west", "east"):
        for unit, (count, cell_area) in sorted(region_units[region].items(), key=lambda item: -item[1][1]):
            if cell_area >= 5.0:
                rows.append([region, unit, grouped(count), grouped(cell_area, 1)])
    out.append("R14 cells by unit and region (taps left out)\n\n" + table(["region", "unit", "cells", "um2"], rows))
    figures["region_units"] = {r: {u: v for u, v in d.items()} for r, d in region_units.items()}
    figures["region_free"] = region_free

    # Compact free area by region
    compact_regions = regions["compact"][0]
    rows = []
    for region in ("band", "channel A", "channel B", "back-to-back gap", "west", "east"):
        r14_free = region_free[region]
        compact_free = sum(free_area(compact_plan, box, 0.0) for box in compact_regions[region])
        rows.append([region, grouped(r14_free, 1), grouped(compact_free, 1)])
        figures.setdefault("compact_free", {})[region] = compact_free
    out.append("Free area by region\n\n" + table(["region", "R14 um2", "compact um2"], rows))

    # Where R14's band cells go in the compact plan, and the density that
    # follows with R14's other cells left in their regions and the compact
    # plan's own taps
    moves = {"u_smp.u_fill": {"channel A": 0.5, "channel B": 0.5},
             "u_smp.g_port[*].u_acc": {"east": 1.0},
             "u_smp.g_port[*].u_weights": {"east": 1.0},
             "u_ring": {"west": 1.0},
             "u_prep.u_config": {"west": 1.0},
             "u_pass": {"west": 0.5, "east": 0.5}}
    compact_taps = Counter()
    for cell in tables["compact floorplan"][0].values():
        if cell["kind"] == "taps":
            compact_taps[region_of(compact_regions, cell["x"], cell["y"])] += cell["area"]
    planned = Counter()
    for region in ("band", "channel A", "channel B", "west", "east"):
        for unit, (_, cell_area) in region_units[region].items():
            if region == "band" and unit in moves:
                for target, share in moves[unit].items():
                    planned[target] += share * cell_area
            else:
                planned[region] += cell_area
    rows = []
    for region in ("band", "channel A", "channel B", "west", "east"):
        r14_total = sum(a for _, a in region_units[region].values()) + placement[region][1]["taps"]
        total = planned[region] + compact_taps[region]
        free = figures["compact_free"][region]
        rows.append([region, grouped(r14_total, 1), f"{100 * r14_total / region_free[region]:.1f}",
                     grouped(total, 1), f"{100 * total / free:.1f}"])
        figures.setdefault("planned", {})[region] = total / free
    out.append("Planned density, R14's routed cells in the compact regions\n\n" + table(
        ["region", "R14 um2", "R14 %", "compact um2", "compact %"], rows))

    if compact_place:
        compact_cells = tables["compact placed"][0]
        r14_place_cells = tables["R14 placed"][0]
        rows = []
        for label, cells, region_set, plan in (("R14 placed", r14_place_cells, region_map, r14_plan),
                                              ("compact placed", compact_cells, compact_regions, compact_plan)):
            placed = Counter()
            for cell in cells.values():
                if cell["kind"] in ("filler", "macro"):
                    continue
                placed[region_of(region_set, cell["x"], cell["y"])] += cell["area"]
            for region in ("band", "channel A", "channel B", "west", "east"):
                free = sum(free_area(plan, box, 0.0) for box in region_set[region])
                rows.append([label, region, grouped(placed[region], 1), grouped(free, 1),
                             f"{100 * placed[region] / free:.1f}"])
        out.append("Placement density by region\n\n" + table(["layout", "region", "cells um2", "free um2", "density %"], rows))

        compact_units = label_units(compact_place, compact_cells)
        by_region = defaultdict(lambda: defaultdict(lambda: [0, 0.0]))
        for name, cell in compact_cells.items():
            if cell["kind"] in ("filler", "macro", "taps"):
                continue
            region = region_of(compact_regions, cell["x"], cell["y"])
            by_region[region][compact_units.get(name, "unassigned")][0] += 1
            by_region[region][compact_units.get(name, "unassigned")][1] += cell["area"]
        rows = []
        for region in ("band", "channel A", "channel B"):
            for unit, (count, cell_area) in sorted(by_region[region].items(), key=lambda item: -item[1][1]):
                r14_area = region_units[region].get(unit, [0, 0.0])[1]
                if cell_area >= 5.0 or r14_area >= 5.0:
                    rows.append([region, unit, grouped(count), grouped(cell_area, 1), grouped(r14_area, 1)])
        out.append("Compact placement by unit in the band and channels (taps left out)\n\n" + table(
            ["region", "unit", "cells", "um2", "R14 routed um2"], rows))

    # ------------------------------------------------------------------
    # Crossbar wire
    # ------------------------------------------------------------------

    bank_names = {m["name"] for m in r14_plan["macros"] if m["role"].startswith("bank")}
    rows = []
    for title, select in (
            ("bank read data (rd_out to the selects)",
             lambda pins: any(inst in bank_names and pin.startswith("rd_out") for inst, pin in pins)),
            ("corner data (corner registers to the lanes)",
             lambda pins: any(re.match(r"u_smp\.u_col\[\d\]\.g_port\[\d\]\.corner\[", inst) and pin == "QN"
                              for inst, pin in pins))):
        count = 0
        length = 0.0
        in_band = 0.0
        touching = 0
        crossing = 0
        load_regions = Counter()
        for net, (pins, segs) in r14_final_nets.items():
            if not select(pins):
                continue
            count += 1
            length += sum((ux - lx) + (uy - ly) for _, lx, ly, ux, uy in segs)
            inside = sum(wire_in(segs, band).values())
            in_band += inside
            touching += inside > 0
            ys = [seg[2] for seg in segs] + [seg[4] for seg in segs]
            crossing += bool(ys) and min(ys) <= band[1] and max(ys) >= band[3]
            for inst, pin in pins:
                if inst in r14_cells and r14_cells[inst]["kind"] not in ("macro",) and pin not in ("QN", "Y"):
                    load_regions[region_of(region_map, r14_cells[inst]["x"], r14_cells[inst]["y"])] += 1
        rows.append([title, grouped(count), grouped(length), grouped(in_band), grouped(touching), grouped(crossing),
                     ", ".join(f"{r} {n}" for r, n in load_regions.most_common())])
    out.append("R14 crossbar wires\n\n" + table(
        ["nets", "count", "length um", "in band um", "nets in band", "nets across band", "loads by region"], rows))

    # ------------------------------------------------------------------
    # Routed and global-routed use by region
    # ------------------------------------------------------------------

    def usage_rows(label, layout, plan, region_set, segs):
        found = []
        for region in ("band", "channel A", "channel B", "west", "east", "bank columns"):
            row = [label, region]
            lengths = Counter()
            for box in region_set[region]:
                lengths.update(wire_in(segs, box))
            for layer in SIGNAL_LAYERS:
                if region == "bank columns" and layer in MACRO_BLOCKED:
                    row.append("-")
                    continue
                demand = lengths[layer]
                supply = sum(capacity(layout, layers, plan, layer, box) for box in region_set[region])
                row.append(f"{100 * demand / supply:.1f}" if supply else "-")
            found.append(row)
        return found

    print("routed use by region", file=sys.stderr)
    rows = usage_rows("R14 routed", r14_floor, r14_plan, region_map, segments)

    if "R14" in guides:
        rows += usage_rows("R14 global route", r14_floor, r14_plan, region_map,
                           [seg for segs in guides["R14"].values() for seg in segs])
    if "compact" in guides:
        rows += usage_rows("compact global route", compact_floor, compact_plan, compact_regions,
                           [seg for segs in guides["compact"].values() for seg in segs])
    out.append("Track use by region, % of the tracks free of straps and macros\n\n" + table(
        ["layout", "region"] + SIGNAL_LAYERS, rows))

    # ------------------------------------------------------------------
    # Pins
    # ------------------------------------------------------------------

    release = read_pins(args.release_pins, r14_floor.die)
    compact_pins = read_pins(args.compact_pins, compact_floor.die)
    rows = []
    for edge in ("north", "south", "west", "east"):
        row = [edge]
        for pins, die in ((release, r14_floor.die), (compact_pins, compact_floor.die)):
            positions = [p[1] if edge in ("north", "south") else p[2] for p in pins.values() if p[0] == edge]
            length = die[2] if edge in ("north", "south") else die[3]
            mean, least = spacing_figures(positions)
            row += [grouped(len(positions)), f"{len(positions) / length:.2f}", f"{mean:.3f}", f"{least:.3f}"]
        rows.append(row)
    out.append("Pins by edge\n\n" + table(
        ["edge", "1.2 pins", "1.2 per um", "1.2 mean", "1.2 least", "compact pins", "compact per um",
         "compact mean", "compact least"], rows))

    rows = []
    for group in r14_plan["pins"]:
        interface = group["interface"]
        new = next(g for g in compact_plan["pins"] if g["interface"] == interface)
        row = [interface, group["edge"]]
        for pins, plan_group in ((release, group), (compact_pins, new)):
            owner = r14_plan if pins is release else compact_plan
            members = [p for name, p in pins.items() if interface_of(owner, name) == interface]
            positions = [p[1] if p[0] in ("north", "south") else p[2] for p in members]
            mean, least = spacing_figures(positions)
            row += [grouped(len(members)), f"{plan_group['span'][0]:.1f}-{plan_group['span'][1]:.1f}",
                    f"{min(positions):.1f}-{max(positions):.1f}",
                    f"{mean:.3f}" if mean else "-", f"{least:.3f}" if least else "-"]
        rows.append(row)
    out.append("Pins by interface\n\n" + table(
        ["interface", "edge", "pins", "1.2 span", "1.2 pins at", "1.2 mean", "1.2 least",
         "pins", "compact span", "compact pins at", "compact mean", "compact least"], rows))
    for label, pins in (("R14", release), ("compact", compact_pins)):
        box = regions[label][0]["band"][0]
        west = {int(re.search(r"\[(\d+)\]", n).group(1)) for n, p in pins.items()
                if p[0] == "west" and box[1] <= p[2] < box[3]}
        east = {int(re.search(r"\[(\d+)\]", n).group(1)) for n, p in pins.items()
                if p[0] == "east" and box[1] <= p[2] < box[3]}
        out.append(f"Pass-through pins at band height ({label}): west {len(west)}, east {len(east)}, "
                   f"bits with both {len(west & east)}\n")
    moved = sum(1 for name in release if name in compact_pins and release[name][1:] != compact_pins[name][1:])
    same_order = all(
        sorted((n for n in release if release[n][0] == edge), key=lambda n: release[n][1] + release[n][2]) ==
        sorted((n for n in compact_pins if compact_pins[n][0] == edge), key=lambda n: compact_pins[n][1] + compact_pins[n][2])
        for edge in ("north", "south", "west", "east"))
    out.append(f"Pins: {len(release)} in release 1.2, {len(compact_pins)} in the compact plan, "
               f"{moved} at other coordinates, same order on every edge: {same_order}\n")

    # ------------------------------------------------------------------
    # Pads and drop
    # ------------------------------------------------------------------

    rows = []
    pad_sets = {}
    for name, layout in (("R14", r14_floor), ("compact", compact_floor)):
        study = pad_study(layout)
        for choice in ("rule", "fewest"):
            origin_x, origin_y, pads = study[choice]
            pad_sets[(name, choice)] = pads
            counts = Counter(p[0] for p in pads)
            core = plans[name]["core"]
            probes = [(core[0] + i * (core[2] - core[0]) / 40, core[1] + j * (core[3] - core[1]) / 20)
                      for i in range(41) for j in range(21)]
            farthest = max(pad_distance(x, y, [(px, py) for net, px, py in pads if net == "VDD"]) for x, y in probes)
            rows.append([name, choice, f"{origin_x:.1f}", f"{origin_y:.2f}", grouped(counts["VDD"]),
                         grouped(counts["VSS"]), f"{pad_margin(pads, study['straps']):.2f}", f"{farthest:.1f}"])
    out.append("Supply pads\n\n" + table(["layout", "offset", "x origin", "y origin", "VDD pads", "VSS pads",
                                          "strap margin um", "farthest from VDD pad um"], rows))

    # Scaling estimate from the sign-off map of R14: the largest drop found
    # at each distance from a pad of the rail, times the rise of current
    # density, read at the compact cell farthest from a pad.
    r14_pads = {net: [(x, y) for rail, x, y in pad_sets[("R14", "rule")] if rail == net] for net in ("VDD", "VSS")}
    density_ratio = area(tuple(r14_plan["core"])) / area(tuple(compact_plan["core"]))
    rows = []
    estimates = {}
    for net in ("VDD", "VSS"):
        points = drop_map(Path(args.signoff_ir) / f"{net}.voltage.csv", net)
        samples = [(pad_distance(x, y, r14_pads[net]), drop) for x, y, drop in points]
        curve, step = envelope(samples)
        worst = max(points, key=lambda p: p[2])
        worst_distance = pad_distance(worst[0], worst[1], r14_pads[net])
        farthest = max(d for d, _ in samples)
        rows.append(["R14, F21", net, f"rule ({len(r14_pads[net])})", f"{farthest:.1f}", f"{1e3 * worst[2]:.2f}", f"{100 * worst[2] / SUPPLY:.2f}",
                     f"{worst[0]:.1f}, {worst[1]:.1f} ({worst_distance:.1f} from a pad)"])
        if not compact_place:
            continue
        for choice in ("rule", "fewest"):
            pads = [(x, y) for rail, x, y in pad_sets[("compact", choice)] if rail == net]
            farthest_compact = 0.0
            best = None
            for cell in tables["compact placed"][0].values():
                if cell["kind"] in ("filler",):
                    continue
                distance = pad_distance(cell["x"], cell["y"], pads)
                farthest_compact = max(farthest_compact, distance)
                value, extended = from_envelope(curve, step, distance)
                if best is None or value > best[0]:
                    best = (value, distance, cell["x"], cell["y"], extended)
            drop = density_ratio * best[0]
            estimates[(net, choice)] = drop
            rows.append(["compact, estimate", net, f"{choice} ({len(pads)})", f"{farthest_compact:.1f}", f"{1e3 * drop:.2f}", f"{100 * drop / SUPPLY:.2f}",
                         f"{best[2]:.1f}, {best[3]:.1f}" + (" (extended)" if best[4] else "")])
    out.append(f"Static drop from R14's sign-off map, current density x {density_ratio:.3f}\n\n" + table(
        ["layout", "rail", "pads", "farthest um", "drop mV", "drop %", "worst at um"], rows))
    figures["drop_estimates"] = {f"{k[0]} {k[1]}": v for k, v in estimates.items()}

    # Own grid analysis with the pads as sources, as a ratio to R14's
    power = read_power(args.power)
    runs = [("R14", "rule", args.r14_final, r14_cells)]
    if compact_place:
        runs += [("compact", "rule", args.compact_place, tables["compact placed"][0]),
                 ("compact", "fewest", args.compact_place, tables["compact placed"][0])]
    drops = {}
    drop_rows = []
    for name, choice, layout_def, cells in runs:
        folder = build / f"drop_{name}_{choice}"
        power_map, scale = instance_power(power, cells.keys(), cells)
        current = all((folder / f"{net}.sources.csv").exists()
                      and (folder / f"{net}.sources.csv").read_text() == source_text(pad_sets[(name, choice)], net)
                      for net in ("VDD", "VSS"))
        if not (args.reuse and current and (folder / "VSS.voltage.csv").exists()):
            run_drop(layout_def, power_map, pad_sets[(name, choice)], folder)
        for net in ("VDD", "VSS"):
            values = [drop for _, _, drop in drop_map(folder / f"{net}.voltage.csv", net)]
            drops[(name, choice, net)] = (max(values), percentile(values, 0.999))
        total = sum(power_map.values())
        for net in ("VDD", "VSS"):
            worst, high = drops[(name, choice, net)]
            base_worst, base_high = drops[("R14", "rule", net)]
            drop_rows.append([name, choice, net, f"{1e3 * total:.2f}", f"{scale:.3f}", f"{1e3 * worst:.1f}",
                              f"{1e3 * high:.1f}", f"{high / base_high:.3f}"])
    # Agreement of the own analysis with sign-off on R14, tile by tile
    correlation = []
    for net in ("VDD", "VSS"):
        own = tile_medians(drop_map(build / "drop_R14_rule" / f"{net}.voltage.csv", net))
        signoff = tile_medians(drop_map(Path(args.signoff_ir) / f"{net}.voltage.csv", net))
        keys = sorted(set(own) & set(signoff))
        correlation.append(f"{net} {pearson([signoff[k] for k in keys], [own[k] for k in keys]):.2f}")
    out.append("Own analysis against F21 on R14, correlation of 10 um tile medians: " + ", ".join(correlation) + "\n")
    out.append("Static drop, own analysis (worst and 99.9th percentile of the cells, ratio to R14)\n\n" + table(
        ["layout", "pads", "rail", "power mW", "cell scale", "worst mV", "p99.9 mV", "ratio"], drop_rows))
    figures["drops"] = {" ".join(k): v for k, v in drops.items()}

    # ------------------------------------------------------------------
    # Spares
    # ------------------------------------------------------------------

    # The flow's spare plan run again on each placement at each row pitch
    rows = []
    runs = [("R14", args.r14_final, "build/base/flow/plan/floorplan.tcl", 22.8, region_map, r14_cells)]
    if compact_place:
        runs += [("compact", args.compact_place, args.compact_plan_tcl, pitch, compact_regions, tables["compact placed"][0])
                 for pitch in (22.8, 20.52)]
    for label, layout_def, plan_tcl, pitch_y, region_set, cells in runs:
        log = build / f"spares_{label}_{pitch_y}.log"
        env = dict(os.environ, PLATFORM_DIR=str(PLATFORM), ROOT_DIR=str(ROOT), DEF=str(layout_def),
                   FLOORPLAN_PLAN=str(plan_tcl), SPARE_PITCH_X="26.0", SPARE_PITCH_Y=str(pitch_y), SPARE_REACH="20.0")
        if not (args.reuse and log.exists()):
            with open(log, "w") as handle:
                result = subprocess.run(["openroad", "-exit", "-threads", "4", str(ROOT / "scripts/compact_plan_spares.tcl")],
                                        env=env, stdout=handle, stderr=subprocess.STDOUT)
            if result.returncode:
                raise SystemExit(f"spare plan run failed, see {log}")
        text = log.read_text()
        summary = re.search(r"Spares: (\d+) clusters \((\d+) dense, (\d+) at edges\), (\d+) cells", text)
        reach = re.search(r"every logic cell within ([\d.]+) um of a cluster \(farthest (\S+) at ([\d.]+) ([\d.]+)\)", text)
        clusters = [(float(x), float(y)) for x, y in re.findall(r"^Cluster \S+ (\S+) (\S+)$", text, re.M)]
        if not (summary and reach and clusters):
            raise SystemExit(f"{log} lacks the spare plan's figures")
        count = int(summary.group(1))
        in_band = sum(1 for x, y in clusters if region_of(region_set, x, y) == "band")
        placed = sum(1 for c in cells.values() if c["kind"] not in ("filler", "macro", "taps", "spares", "spare tie"))
        spares = 13 * count
        rows.append([label, f"26.0 x {pitch_y}", grouped(count), summary.group(2), summary.group(3), grouped(spares),
                     str(in_band), f"{100 * spares / (placed + spares):.2f}", reach.group(1),
                     f"{reach.group(2)} at {reach.group(3)}, {reach.group(4)}"])
    out.append("Spare clusters from the flow's spare plan on each placement\n\n" + table(
        ["layout", "pitch um", "clusters", "offset grid", "edge", "spares", "in band", "share %", "reach um", "farthest cell"], rows))

    text = "generated by scripts/compact_plan.py\n\n" + "\n".join(out)
    (build / "compact_plan.txt").write_text(text)
    (build / "figures.json").write_text(json.dumps(figures, indent=1, default=str))
    print(text)


if __name__ == "__main__":
    main()
