#!/usr/bin/env python3
# ============================================================================
# check_lef_pins.py: outline and pins of a LEF against a reference
# ============================================================================

import argparse
import sys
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


def compare(reference, layout):
    (want_outline, want_pins), (have_outline, have_pins) = reference, layout
    results = []

    # Outline
    keys = [key for key in ("CLASS", "SIZE", "ORIGIN", "FOREIGN", "SYMMETRY") if key in want_outline or key in have_outline]
    changed = [f"{key}: reference {want_outline.get(key, '(none)')}, lef {have_outline.get(key, '(none)')}"
               for key in keys if want_outline.get(key) != have_outline.get(key)]
    summary = ", ".join(f"{key} {want_outline.get(key, '(none)')}" for key in keys)
    results.append(report(not changed, "outline", summary if not changed else f"{len(changed)} of {len(keys)} differ", changed))

    # Pin names
    want = dict(want_pins)
    have = dict(have_pins)
    missing = [name for name, _ in want_pins if name not in have]
    extra = [name for name, _ in have_pins if name not in want]
    supply = sum(pin["USE"] in SUPPLY for pin in want.values())
    summary = f"reference {len(want)} ({supply} supply), lef {len(have)}"
    if missing or extra:
        summary += f": {len(missing)} missing, {len(extra)} extra"
    differences = [f"missing {name}" for name in missing] + [f"extra   {name}" for name in extra]
    results.append(report(not differences, "pin names", summary, differences))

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
    differences = [f"{name}: {key} reference {want[name][key]}, lef {have[name][key]}"
                   for name in common for key in ("DIRECTION", "USE") if want[name][key] != have[name][key]]
    summary = f"{len(common)} pins"
    if differences:
        summary += f", {len(differences)} value differs" if len(differences) == 1 else f", {len(differences)} values differ"
    results.append(report(not differences, "direction and use", summary, differences))

    return all(results)


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

parser = argparse.ArgumentParser()
parser.add_argument("--reference", required=True, help="LEF whose outline and pins are required")
parser.add_argument("--lef", required=True, help="LEF under check")
parser.add_argument("--macro", default="taranto_dsa")
args = parser.parse_args()

print(f"LEF pins of {args.lef}")
print(f"against {args.reference}, MACRO {args.macro}")
print(f"Numbers compared at {STEP} um. OBS is not compared.")
try:
    reference = read_lef(args.reference, args.macro)
    layout = read_lef(args.lef, args.macro)
except Unreadable as error:
    print(f"ERROR {error}")
    print("LEF PINS FAIL")
    sys.exit(2)

passed = compare(reference, layout)
print("LEF PINS PASS" if passed else "LEF PINS FAIL")
sys.exit(0 if passed else 1)
