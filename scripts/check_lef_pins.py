#!/usr/bin/env python3
# ============================================================================
# check_lef_pins.py: outline and pins of a LEF against a reference
# ============================================================================

import argparse
import json
import re
import sys
import tomllib
from decimal import ROUND_HALF_EVEN, Decimal, InvalidOperation

STEP = Decimal("0.001")
SHOWN = 5
SUPPLY = ("POWER", "GROUND")
KEYWORDS = {"PIN", "PORT", "END", "OBS", "LAYER", "RECT", "POLYGON", "VIA", "DIRECTION", "USE", "SIZE", "ORIGIN", "FOREIGN", "CLASS"}


class Unreadable(Exception):
    pass


# ----------------------------------------------------------------------------
# Tokens
# ----------------------------------------------------------------------------


class Tokens:
    def __init__(self, path):
        self.path = path
        try:
            with open(path, encoding="utf-8") as handle:
                text = handle.read()
        except (OSError, UnicodeDecodeError) as error:
            raise Unreadable(f"{path} cannot be read: {error}")
        self.items = []
        for number, line in enumerate(text.split("\n"), 1):
            for word in line.split("#", 1)[0].replace(";", " ; ").split():
                self.items.append((word, number))
        self.position = 0

    def fail(self, reason, line=None):
        if line is None:
            line = self.items[min(self.position, len(self.items) - 1)][1] if self.items else 0
        raise Unreadable(f"{self.path}:{line}: {reason}")

    def peek(self):
        if self.position >= len(self.items):
            self.fail("file ends inside MACRO")
        return self.items[self.position][0]

    def take(self):
        word = self.peek()
        self.position += 1
        return word

    def statement(self):
        """Words of one statement up to its semicolon, and its line"""
        line = self.items[self.position][1] if self.position < len(self.items) else 0
        words = []
        while (word := self.take()) != ";":
            if words and word in KEYWORDS:
                self.fail(f"'{words[0]}' has no semicolon", line)
            words.append(word)
        return words, line

    def end(self, name):
        line = self.items[self.position][1]
        self.take()
        closing = self.take()
        if closing != name:
            self.fail(f"END {closing} closes {name}", line)


def micron(tokens, text, line):
    try:
        return int(Decimal(text).quantize(STEP, rounding=ROUND_HALF_EVEN) / STEP)
    except (InvalidOperation, ValueError):
        tokens.fail(f"'{text}' is not a number", line)


def show(value):
    return f"{Decimal(value) * STEP:.3f}"


# ----------------------------------------------------------------------------
# LEF reader
# ----------------------------------------------------------------------------


def read_shape(tokens, keyword, words, line, layer):
    mask = []
    if words[:1] == ["MASK"]:
        mask, words = words[:2], words[2:]
    if keyword == "VIA":
        if len(words) != 3:
            tokens.fail("VIA needs a point and a via name", line)
        return ("VIA", *mask, micron(tokens, words[0], line), micron(tokens, words[1], line), words[2])
    if layer is None:
        tokens.fail(f"{keyword} before any LAYER", line)
    if keyword == "RECT" and len(words) != 4:
        tokens.fail("RECT needs four numbers", line)
    if keyword == "POLYGON" and (len(words) < 6 or len(words) % 2):
        tokens.fail("POLYGON needs three or more points", line)
    return (layer, keyword, *mask, *(micron(tokens, word, line) for word in words))


def read_port(tokens):
    shapes, layer = [], None
    while True:
        keyword = tokens.peek()
        if keyword == "END":
            tokens.take()
            break
        words, line = tokens.statement()
        if keyword == "LAYER" and len(words) >= 2:
            layer = " ".join(words[1:])
        elif keyword in ("RECT", "POLYGON", "VIA"):
            shapes.append(read_shape(tokens, keyword, words[1:], line, layer))
        else:
            tokens.fail(f"PORT statement '{' '.join(words)}' not understood", line)
    if not shapes:
        tokens.fail("PORT without shapes")
    return shapes


def read_pin(tokens):
    start = tokens.items[tokens.position - 1][1]
    name = tokens.take()
    pin = {"DIRECTION": "(none)", "USE": "(none)", "ports": []}
    while True:
        keyword = tokens.peek()
        if keyword == "END":
            tokens.end(name)
            break
        if keyword == "PORT":
            tokens.take()
            pin["ports"].append(read_port(tokens))
            continue
        words, line = tokens.statement()
        if keyword in ("DIRECTION", "USE") and len(words) >= 2:
            pin[keyword] = " ".join(words[1:])
        else:
            tokens.fail(f"PIN {name} statement '{' '.join(words)}' not understood", line)
    if not pin["ports"]:
        tokens.fail(f"PIN {name} has no PORT", start)
    return name, pin


def skip_obstructions(tokens):
    while tokens.peek() != "END":
        tokens.statement()
    tokens.take()


def read_lef(path, macro):
    tokens = Tokens(path)
    while tokens.position < len(tokens.items):
        word, _ = tokens.items[tokens.position]
        tokens.position += 1
        if word == "MACRO" and tokens.position < len(tokens.items) and tokens.items[tokens.position][0] == macro:
            tokens.position += 1
            break
    else:
        raise Unreadable(f"{path}: no MACRO {macro}")

    outline = {"CLASS": "(none)", "FOREIGN": "(none)", "ORIGIN": "0.000 0.000", "SIZE": "(none)"}
    pins = []
    while True:
        keyword = tokens.peek()
        if keyword == "END":
            tokens.end(macro)
            break
        if keyword == "PIN":
            tokens.take()
            pins.append(read_pin(tokens))
            continue
        if keyword == "OBS":
            tokens.take()
            skip_obstructions(tokens)
            continue
        words, line = tokens.statement()
        if keyword == "SIZE" and len(words) == 4 and words[2] == "BY":
            outline["SIZE"] = f"{show(micron(tokens, words[1], line))} BY {show(micron(tokens, words[3], line))}"
        elif keyword == "ORIGIN" and len(words) == 3:
            outline["ORIGIN"] = f"{show(micron(tokens, words[1], line))} {show(micron(tokens, words[2], line))}"
        elif keyword == "FOREIGN" and len(words) in (2, 4, 5):
            point = [show(micron(tokens, word, line)) for word in words[2:4]]
            outline["FOREIGN"] = " ".join([words[1], *point, *words[4:]])
        elif keyword in ("CLASS", "SYMMETRY") and len(words) >= 2:
            outline[keyword] = " ".join(words[1:])
        else:
            tokens.fail(f"MACRO statement '{' '.join(words)}' not understood", line)

    if not pins:
        raise Unreadable(f"{path}: MACRO {macro} has no pins")
    names = [name for name, _ in pins]
    repeated = sorted({name for name in names if names.count(name) > 1})
    if repeated:
        raise Unreadable(f"{path}: PIN {repeated[0]} appears more than once")
    return outline, pins


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------


def shape_text(shape):
    if shape[0] == "VIA":
        return " ".join([*map(str, shape[:-3]), show(shape[-3]), show(shape[-2]), shape[-1]])
    words = list(shape[:2])
    numbers = shape[2:]
    if numbers and numbers[0] == "MASK":
        words, numbers = words + list(numbers[:2]), numbers[2:]
    return " ".join([*words, *map(show, numbers)])


def port_difference(reference, layout):
    """First shape that differs between two pins' ports, as text"""
    if len(reference) != len(layout):
        return f"{len(reference)} ports", f"{len(layout)} ports"
    for port, (want, have) in enumerate(zip(reference, layout), 1):
        for index in range(max(len(want), len(have))):
            wanted = shape_text(want[index]) if index < len(want) else "(no shape)"
            found = shape_text(have[index]) if index < len(have) else "(no shape)"
            if wanted != found:
                where = f"port {port} shape {index + 1}: "
                return where + wanted, where + found
    return None


def report(passed, item, summary, differences):
    print(f"{'PASS' if passed else 'FAIL'}  {item:<18} {summary}")
    for line in differences[:SHOWN]:
        print(f"      {line}")
    if len(differences) > SHOWN:
        print(f"      and {len(differences) - SHOWN} more")
    return passed


def compare_outline(want_outline, have_outline, required=None, notes=()):
    """The reference's outline, with the values in required taking the place
    of its own"""
    required = required or {}
    want_outline = dict(want_outline, **required)
    keys = [key for key in ("CLASS", "SIZE", "ORIGIN", "FOREIGN", "SYMMETRY") if key in want_outline or key in have_outline]
    changed = [f"{key}: {'targets' if key in required else 'reference'} {want_outline.get(key, '(none)')}, "
               f"lef {have_outline.get(key, '(none)')}"
               for key in keys if want_outline.get(key) != have_outline.get(key)]
    changed += list(notes)
    summary = ", ".join(f"{key} {want_outline.get(key, '(none)')}" for key in keys)
    return report(not changed, "outline", summary if not changed else f"{len(changed)} of {len(keys)} differ", changed)


def compare_names(want_pins, have_pins):
    want = dict(want_pins)
    have = dict(have_pins)
    missing = [name for name, _ in want_pins if name not in have]
    extra = [name for name, _ in have_pins if name not in want]
    supply = sum(pin["USE"] in SUPPLY for pin in want.values())
    summary = f"reference {len(want)} ({supply} supply), lef {len(have)}"
    if missing or extra:
        summary += f": {len(missing)} missing, {len(extra)} extra"
    differences = [f"missing {name}" for name in missing] + [f"extra   {name}" for name in extra]
    return report(not differences, "pin names", summary, differences)


def compare_direction(want, have, common):
    differences = [f"{name}: {key} reference {want[name][key]}, lef {have[name][key]}"
                   for name in common for key in ("DIRECTION", "USE") if want[name][key] != have[name][key]]
    summary = f"{len(common)} pins"
    if differences:
        summary += f", {len(differences)} value differs" if len(differences) == 1 else f", {len(differences)} values differ"
    return report(not differences, "direction and use", summary, differences)


def compare(reference, layout):
    (want_outline, want_pins), (have_outline, have_pins) = reference, layout
    results = []

    # Outline
    results.append(compare_outline(want_outline, have_outline))

    # Pin names
    results.append(compare_names(want_pins, have_pins))
    want = dict(want_pins)
    have = dict(have_pins)

    # Pin order, over the names both have
    common = [name for name, _ in want_pins if name in have]
    have_order = [name for name, _ in have_pins if name in want]
    moved = [(place, name, other) for place, (name, other) in enumerate(zip(common, have_order), 1) if name != other]
    differences = [f"position {place}: reference {name}, lef {other}" for place, name, other in moved]
    summary = f"{len(common)} pins, {len(moved)} at another position" if moved else f"{len(common)} pins in the same order"
    results.append(report(not moved, "pin order", summary, differences))

    # Pin layers and shapes
    differences = []
    shapes = 0
    for name in common:
        shapes += sum(len(port) for port in want[name]["ports"])
        difference = port_difference(want[name]["ports"], have[name]["ports"])
        if difference:
            differences.append(f"{name}: reference {difference[0]}, lef {difference[1]}")
    summary = f"{len(common)} pins, {shapes} shapes"
    if differences:
        summary += f", {len(differences)} pin differs" if len(differences) == 1 else f", {len(differences)} pins differ"
    results.append(report(not differences, "layers and shapes", summary, differences))

    # Direction and use
    results.append(compare_direction(want, have, common))

    return all(results)


# ----------------------------------------------------------------------------
# Comparison with a plan
# ----------------------------------------------------------------------------

EDGES = ("top", "bottom", "left", "right")
ALONG = {"top": ("west", "east"), "bottom": ("west", "east"), "left": ("south", "north"), "right": ("south", "north")}


def size_of(outline):
    width, _, height = outline["SIZE"].split()
    return micron_text(width), micron_text(height)


def micron_text(text):
    return int(Decimal(str(text)).quantize(STEP, rounding=ROUND_HALF_EVEN) / STEP)


def read_plan(path):
    try:
        with open(path) as handle:
            plan = json.load(handle)
        die = [micron_text(value) for value in plan["die"]]
        groups = []
        for group in plan["pins"]:
            if group["edge"] not in EDGES:
                raise ValueError(f"interface {group['interface']} on edge {group['edge']}")
            span = tuple(micron_text(value) for value in group["span"])
            groups.append((group["interface"], group["edge"], span, [port_match(text) for text in group["ports"]]))
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise Unreadable(f"{path}: {error}")
    if die[0] or die[1]:
        raise Unreadable(f"{path}: the die does not start at 0 0")
    return (die[2], die[3]), groups


def port_match(text):
    ranged = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", text)
    if ranged:
        bus, low, high = ranged.group(1), int(ranged.group(2)), int(ranged.group(3))

        def match(name):
            bit = re.fullmatch(rf"{re.escape(bus)}\[(\d+)\]", name)
            return bool(bit) and low <= int(bit.group(1)) <= high
        return match
    if text.endswith("[*]"):
        return lambda name: re.fullmatch(rf"{re.escape(text[:-3])}\[\d+\]", name) is not None
    return lambda name: name == text


def box(ports):
    """Bounding box of a pin's rectangles and polygons"""
    xs, ys = [], []
    for port in ports:
        for shape in port:
            if shape[0] == "VIA":
                continue
            numbers = shape[4:] if shape[2:3] == ("MASK",) else shape[2:]
            xs += numbers[0::2]
            ys += numbers[1::2]
    return (min(xs), min(ys), max(xs), max(ys)) if xs else None


def relative(ports, origin):
    """Shape texts with the box's lower left corner as the origin"""
    texts = []
    for port in ports:
        for shape in port:
            if shape[0] == "VIA":
                head, point = shape[:-3], (shape[-3] - origin[0], shape[-2] - origin[1])
                texts.append(shape_text((*head, *point, shape[-1])))
                continue
            head = shape[:4] if shape[2:3] == ("MASK",) else shape[:2]
            numbers = shape[len(head):]
            shifted = [value - origin[index % 2] for index, value in enumerate(numbers)]
            texts.append(shape_text((*head, *shifted)))
    return texts


def edge_of(bounds, size):
    touching = [edge for edge, touches in (("top", bounds[3] == size[1]), ("bottom", bounds[1] == 0),
                                           ("left", bounds[0] == 0), ("right", bounds[2] == size[0])) if touches]
    return touching[0] if len(touching) == 1 else None


def along(bounds, edge):
    return (bounds[0], bounds[2]) if edge in ("top", "bottom") else (bounds[1], bounds[3])


def centre(bounds, edge):
    low, high = along(bounds, edge)
    return Decimal(low + high) * STEP / 2


def compare_plan(reference, layout, plan, size):
    (want_outline, want_pins), (have_outline, have_pins) = reference, layout
    (die, groups) = plan
    results = []

    # Outline
    required = {"SIZE": f"{show(size[0])} BY {show(size[1])}"}
    notes = [f"plan die: {show(die[0])} BY {show(die[1])}, targets {required['SIZE']}"] if die != size else []
    results.append(compare_outline(want_outline, have_outline, required, notes))

    # Pin names, direction and use
    results.append(compare_names(want_pins, have_pins))
    want = dict(want_pins)
    have = dict(have_pins)
    common = [name for name, _ in want_pins if name in have]
    results.append(compare_direction(want, have, common))

    # Layers and shapes, each signal pin moved whole
    signals = [name for name in common if want[name]["USE"] not in SUPPLY]
    supplies = [name for name in common if want[name]["USE"] in SUPPLY]
    differences = []
    bounds = {}
    for name in signals:
        want_box, have_box = box(want[name]["ports"]), box(have[name]["ports"])
        if want_box is None or have_box is None:
            differences.append(f"{name}: no rectangle or polygon")
            continue
        bounds[name] = have_box
        wanted, found = relative(want[name]["ports"], want_box), relative(have[name]["ports"], have_box)
        if wanted != found:
            differences.append(f"{name}: reference {'; '.join(wanted)}, lef {'; '.join(found)} (from the lower left)")
    layers = set()
    for name in supplies:
        layers |= {shape[0] for port in want[name]["ports"] for shape in port}
        for port in have[name]["ports"]:
            for shape in port:
                if shape[0] not in layers:
                    differences.append(f"{name}: {shape_text(shape)} off the reference's layers")
        supply_box = box(have[name]["ports"])
        if supply_box and not (0 <= supply_box[0] and 0 <= supply_box[1] and supply_box[2] <= size[0]
                               and supply_box[3] <= size[1]):
            differences.append(f"{name}: shapes reach outside the outline")
    summary = (f"{len(signals)} signal pins with the reference's layers and shapes, "
               f"{len(supplies)} supply pins on {', '.join(sorted(layers))} inside the outline")
    results.append(report(not differences, "layers and shapes", summary, differences))

    # Edges of the interfaces
    differences = []
    placed = {}
    for name in bounds:
        found = [group for group in groups if any(match(name) for match in group[3])]
        if len(found) != 1:
            differences.append(f"{name}: in {len(found)} interfaces of the plan")
            continue
        interface, edge, span, _ = found[0]
        have_edge = edge_of(bounds[name], size)
        if have_edge != edge:
            differences.append(f"{name}: {interface} on the {edge} edge in the plan, lef {have_edge or 'on no one edge'}")
            continue
        placed[name] = (interface, edge, span)
    summary = f"{len(bounds)} pins of {len(groups)} interfaces on their plan edges"
    results.append(report(not differences, "pin edges", summary, differences))

    # Spans of the interfaces
    differences = []
    for name, (interface, edge, span) in placed.items():
        low, high = along(bounds[name], edge)
        if low < span[0] or high > span[1]:
            differences.append(f"{name}: {show(low)} to {show(high)}, outside {interface} at {show(span[0])} to {show(span[1])}")
    summary = f"{len(placed)} pins within their interfaces' spans"
    results.append(report(not differences, "pin spans", summary, differences))

    # Order along each edge against the reference
    want_size = size_of(want_outline)
    differences = []
    counts = []
    for edge in EDGES:
        rank = {}
        for name in placed:
            want_box = box(want[name]["ports"])
            want_edge = edge_of(want_box, want_size)
            if placed[name][1] == edge and want_edge == edge:
                rank[name] = centre(want_box, edge)
            elif placed[name][1] == edge:
                differences.append(f"{name}: {edge} edge, reference {want_edge or 'on no one edge'}")
        order = sorted(rank, key=lambda name: (centre(bounds[name], edge), rank[name]))
        for before, after in zip(order, order[1:]):
            at_before, at_after = centre(bounds[before], edge), centre(bounds[after], edge)
            if at_before == at_after:
                differences.append(f"{edge} edge: {before} and {after} both at {at_before:.3f} um")
            elif rank[before] > rank[after]:
                low, high = ALONG[edge]
                differences.append(f"{edge} edge: {after} at {at_after:.3f} um lies {high} of {before} at "
                                   f"{at_before:.3f} um, the reference has it {low}")
        counts.append(f"{edge} {len(order)}")
    summary = f"{', '.join(counts)} pins in the reference's order"
    if differences:
        summary += f", {len(differences)} out of it"
    results.append(report(not differences, "pin order", summary, differences))

    return all(results)


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

parser = argparse.ArgumentParser()
parser.add_argument("--reference", required=True, help="LEF whose pins are required")
parser.add_argument("--lef", required=True, help="LEF under check")
parser.add_argument("--targets", required=True, help="the configuration's targets (flow/targets/*.toml)")
parser.add_argument("--plan", help="the configuration's floorplan.json, read when the targets hold the pins to it")
parser.add_argument("--macro", default="taranto_dsa")
args = parser.parse_args()

print(f"LEF pins of {args.lef}")
print(f"against {args.reference}, MACRO {args.macro}")
try:
    with open(args.targets, "rb") as handle:
        targets = tomllib.load(handle)["lef"]
    if targets["match"] not in ("release", "plan"):
        raise ValueError(f"match is 'release' or 'plan', not '{targets['match']}'")
    if targets["match"] == "plan":
        print(f"in the plan {args.plan}, outline from {args.targets}")
    print(f"Numbers compared at {STEP} um. OBS is not compared.")
    reference = read_lef(args.reference, args.macro)
    layout = read_lef(args.lef, args.macro)
    if targets["match"] == "plan":
        if not args.plan:
            raise Unreadable("the targets hold the pins to a plan, and no --plan is given")
        plan = read_plan(args.plan)
        size = tuple(micron_text(value) for value in targets["size_um"])
        if len(size) != 2:
            raise Unreadable(f"{args.targets}: size_um needs a width and a height")
except (OSError, tomllib.TOMLDecodeError, KeyError, TypeError, ValueError, Unreadable) as error:
    print(f"ERROR {error}")
    print("LEF PINS FAIL")
    sys.exit(2)

passed = compare(reference, layout) if targets["match"] == "release" else compare_plan(reference, layout, plan, size)
print("LEF PINS PASS" if passed else "LEF PINS FAIL")
sys.exit(0 if passed else 1)
