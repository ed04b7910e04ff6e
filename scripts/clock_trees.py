#!/usr/bin/env python3
# ============================================================================
# clock_trees.py: clock tree levels, buffers and sinks by group
# ============================================================================

import argparse
import re
import sys
import textwrap
import tomllib
from collections import Counter, defaultdict

parser = argparse.ArgumentParser()
parser.add_argument("--func", required=True, nargs="+", help="tables of flow/clock_trees.tcl in the func mode")
parser.add_argument("--shift", nargs="+", help="tables of the same layouts in the shift mode")
parser.add_argument("--name", required=True, nargs="+", help="name of each layout")
parser.add_argument("--group-depth", type=int, default=1,
                    help="instance name levels that make a sink group (generate indexes folded below the first)")
parser.add_argument("--targets", help="layout targets whose [tree] table bounds the func trees of the one layout")
args = parser.parse_args()


def fail(reason):
    sys.exit(f"clock_trees: {reason}")


if len(args.name) != len(args.func) or (args.shift and len(args.shift) != len(args.func)):
    fail("give one name and one shift table for each func table")
if args.group_depth < 1:
    fail("--group-depth is at least 1")
if args.targets and len(args.name) != 1:
    fail(f"--targets checks one layout, and {len(args.name)} are named")


# ----------------------------------------------------------------------------
# Targets file
# ----------------------------------------------------------------------------

# Each key bounds one figure of the summary table from above
LIMITS = {
    "max_levels":           ("levels of buffers", 0,
                             lambda tree: max((row["level"] for row in tree.buffers), default=0)),
    "max_buffers":          ("tree buffers", 0, lambda tree: len(tree.buffers)),
    "max_above_gates":      ("buffers above clock gates", 0,
                             lambda tree: sum(row["gates"] == 0 for row in tree.buffers)),
    "max_single_load":      ("buffers with one load", 0, lambda tree: len(tree.single)),
    "max_macro_gate_depth": ("depth of macro gates, mean", 2, lambda tree: mean(tree.macro_gate_depths)),
}


def read_targets(path):
    try:
        with open(path, "rb") as handle:
            table = tomllib.load(handle)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    except tomllib.TOMLDecodeError as error:
        fail(f"{path}: {error}")
    if "tree" not in table:
        fail(f"{path} has no [tree] table")
    if not isinstance(table["tree"], dict) or not table["tree"]:
        fail(f"{path}: [tree] names no clock")
    targets = []
    for clock, limits in table["tree"].items():
        if not isinstance(limits, dict) or not limits:
            fail(f"{path}: tree.{clock} is not a table of limits")
        for key, limit in limits.items():
            if key not in LIMITS:
                fail(f"{path}: tree.{clock}.{key} is not one of {', '.join(LIMITS)}")
            if isinstance(limit, bool) or not isinstance(limit, (int, float)):
                fail(f"{path}: tree.{clock}.{key} is not a number")
            targets.append((clock, key, limit))
    return targets


targets = read_targets(args.targets) if args.targets else []


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

COLUMNS = ["record", "clock", "name", "master", "kind", "level", "gates", "gate", "parent",
           "x", "y", "fanout", "wire", "source"]
KINDS = {"port": {"port"}, "cell": {"buffer", "inverter", "gate"}, "sink": {"flop", "macro", "gate", "other"}}


def read_table(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    rows = []
    header = None
    end = None
    for number, line in enumerate(lines, 1):
        if line.startswith("#"):
            continue
        fields = line.split("\t")
        if header is None:
            if fields != COLUMNS:
                fail(f"{path}:{number}: unexpected header: {line[:80]}")
            header = fields
            continue
        if fields[0] == "end":
            match = re.fullmatch(r"end\t(\d+) cells\t(\d+) sinks", line)
            if not match or end is not None:
                fail(f"{path}:{number}: unread line: {line[:80]}")
            end = (int(match.group(1)), int(match.group(2)))
            continue
        if end is not None:
            fail(f"{path}:{number}: a line after the end line")
        if len(fields) != len(COLUMNS) or fields[0] not in KINDS or fields[4] not in KINDS[fields[0]]:
            fail(f"{path}:{number}: unread line: {line[:80]}")
        row = dict(zip(COLUMNS, fields))
        row["name"] = row["name"].replace("\\", "")
        row["gate"] = row["gate"].replace("\\", "")
        row["parent"] = row["parent"].replace("\\", "")
        try:
            row["level"] = int(row["level"])
            row["gates"] = int(row["gates"])
            if row["record"] != "sink":
                row["fanout"] = int(row["fanout"])
                row["wire"] = float(row["wire"])
        except ValueError:
            fail(f"{path}:{number}: unread number: {line[:80]}")
        rows.append(row)
    if header is None or end is None:
        fail(f"{path} is not a whole table (no header or no end line)")
    buffers = sum(1 for row in rows if row["record"] == "cell" and row["kind"] != "gate")
    sinks = sum(1 for row in rows if row["record"] == "sink")
    if (buffers, sinks) != end:
        fail(f"{path}: end line gives {end[0]} cells and {end[1]} sinks, {buffers} and {sinks} were read")
    if not any(row["record"] == "port" for row in rows):
        fail(f"{path} names no clock")
    return rows


def group_of(row, macro_gates):
    instance = row["name"].split("/")[0]
    if instance in macro_gates or row["kind"] == "macro":
        return "macros"

    # A gate's instance sits in its wrapper, which belongs to the module above
    modules = instance.split(".")[:-2 if row["kind"] == "gate" else -1]
    if not modules:
        return "top"
    kept = []
    for part in modules:
        kept.append(re.sub(r"\[\d+\]", "[*]", part) if kept else part)
        if sum(not name.startswith("g_") for name in kept) == args.group_depth:
            break
    return ".".join(kept)


class Tree:
    def __init__(self, clock, rows):
        self.clock = clock
        self.port = next(row for row in rows if row["record"] == "port")
        self.cells = {row["name"]: row for row in rows if row["record"] == "cell"}
        self.buffers = [row for row in rows if row["record"] == "cell" and row["kind"] != "gate"]
        self.sinks = [row for row in rows if row["record"] == "sink"]
        self.gates = [row for row in self.sinks if row["kind"] == "gate"]
        self.flops = [row for row in self.sinks if row["kind"] == "flop"]
        self.macros = [row for row in self.sinks if row["kind"] == "macro"]
        self.other = [row for row in self.sinks if row["kind"] == "other"]
        self.ends = self.flops + self.macros + self.other

        known = set(self.cells) | {self.port["name"]}
        for row in self.buffers + self.sinks:
            if row["parent"] not in known:
                fail(f"{clock}: {row['name']} hangs on {row['parent']}, which is not in the tree")

        # Macro gates are the gates that a macro clock pin hangs on
        self.macro_gates = {row["gate"] for row in self.macros}

        # Sink groups below each tree cell, gates passed through
        children = defaultdict(list)
        for row in self.buffers:
            children[row["parent"]].append(row["name"])
        for row in self.cells.values():
            if row["kind"] == "gate":
                children[row["parent"]].append(row["name"])
        groups = defaultdict(set)
        for row in self.ends + self.gates:
            groups[row["parent"]].add(group_of(row, self.macro_gates))
        order = []
        stack = [self.port["name"]]
        while stack:
            node = stack.pop()
            order.append(node)
            stack += children[node]
        if len(order) != len(self.cells) + 1:
            fail(f"{clock}: {len(self.cells) + 1 - len(order)} tree cells are not reached from the port")
        for node in reversed(order):
            for child in children[node]:
                groups[node] |= groups[child]
        self.below = groups
        fed = {row["parent"] for row in self.ends}
        self.leaves = [row for row in self.buffers if row["name"] in fed]
        loads = defaultdict(list)
        for row in self.buffers + self.sinks:
            loads[row["parent"]].append(row)
        self.single = [(row, loads[row["name"]][0]) for row in self.buffers if len(loads[row["name"]]) == 1]
        gate_levels = {row["name"].split("/")[0]: row["level"] for row in self.gates}
        self.macro_gate_depths = [level for gate, level in gate_levels.items() if gate in self.macro_gates]
        self.behind_gate = [row["level"] - gate_levels[row["gate"]] for row in self.flops if row["gates"] > 0]

    def buffer_group(self, row):
        groups = self.below[row["name"]]
        return next(iter(groups)) if len(groups) == 1 else "shared"


def read_layout(path):
    rows = read_table(path)
    clocks = []
    for row in rows:
        if row["clock"] not in clocks:
            clocks.append(row["clock"])
    return {clock: Tree(clock, [row for row in rows if row["clock"] == clock]) for clock in clocks}, rows


def data_rows(rows):
    return [tuple(row[column] for column in COLUMNS) for row in rows]


# ----------------------------------------------------------------------------
# Layouts and modes
# ----------------------------------------------------------------------------

layouts = []
notes = []
for index, name in enumerate(args.name):
    trees, rows = read_layout(args.func[index])
    layouts.append((name, trees))
    if not args.shift:
        continue
    shift_trees, shift_rows = read_layout(args.shift[index])
    if data_rows(shift_rows) == data_rows(rows):
        notes.append(f"The shift mode of {name} gives the same clocks on the same ports "
                     f"({', '.join(trees)}), and its tree table equals that of func row for row "
                     f"({len(rows)} rows), so the tables below hold for both modes.")
    else:
        notes.append(f"The shift mode of {name} differs from func, and is given as {name} shift.")
        layouts.append((f"{name} shift", shift_trees))

clocks = []
for _, trees in layouts:
    for clock in trees:
        if clock not in clocks:
            clocks.append(clock)

# ----------------------------------------------------------------------------
# Text
# ----------------------------------------------------------------------------


def mean(values):
    return sum(values) / len(values) if values else None


# Headers are lines of column titles
def rst_table(headers, rows):
    columns = len(headers[0])
    cells = [[str(field) for field in row] for row in rows]
    widths = [max(len(line[column]) for line in headers + cells) for column in range(columns)]
    rule = "  ".join("=" * width for width in widths)
    text = [rule]
    for line in headers:
        text.append("  ".join(field.ljust(width) for field, width in zip(line, widths)).rstrip())
    text.append(rule)
    for line in cells:
        parts = [line[0].ljust(widths[0])] + [field.rjust(width) for field, width in zip(line[1:], widths[1:])]
        text.append("  ".join(parts).rstrip())
    text.append(rule)
    return "\n".join(text)


def number(value, places=0):
    if value is None:
        return ""
    return f"{value:,.{places}f}"


def say(text=""):
    print(text)


def paragraph(text):
    say()
    say(textwrap.fill(text, width=78, break_on_hyphens=False, break_long_words=False))


say(".. Tables generated by scripts/clock_trees.py from flow/clock_trees.tcl, not edited by hand.")
paragraph("Depth is the number of tree buffers from the clock port to a sink, clock gates not counted. "
          "A buffer's level is its depth with itself included. "
          "A leaf buffer drives a flop or a macro clock pin. "
          "A buffer belongs to a sink group when every sink below it, through clock gates, is in that group, "
          "and is shared otherwise. Macro clock pins and their gates form the group macros.")
for note in notes:
    paragraph(note)

# Summary by clock
paragraph("The next table gives each clock's tree.")
say()
headers = [["Figure"] + [name for name, trees in layouts for clock in clocks if clock in trees],
           [""] + [clock for name, trees in layouts for clock in clocks if clock in trees]]
trees_in_order = [trees[clock] for name, trees in layouts for clock in clocks if clock in trees]
masters = sorted({row["master"] for tree in trees_in_order for row in tree.buffers})


def summary_row(label, value, places=0):
    return [label] + [number(value(tree), places) for tree in trees_in_order]


rows = [
    ["clock port"] + [tree.port["name"] for tree in trees_in_order],
    summary_row("tree buffers", lambda tree: len(tree.buffers)),
]
rows += [summary_row(f"   {master}", lambda tree, master=master: sum(row["master"] == master for row in tree.buffers))
         for master in masters]
rows += [
    summary_row("   above clock gates", lambda tree: sum(row["gates"] == 0 for row in tree.buffers)),
    summary_row("   behind clock gates", lambda tree: sum(row["gates"] > 0 for row in tree.buffers)),
    summary_row("clock gates", lambda tree: len(tree.gates)),
    summary_row("   of them for macros", lambda tree: len(tree.macro_gates)),
    summary_row("flops", lambda tree: len(tree.flops)),
    summary_row("   ungated", lambda tree: sum(row["gates"] == 0 for row in tree.flops)),
    summary_row("   behind clock gates", lambda tree: sum(row["gates"] > 0 for row in tree.flops)),
    summary_row("macro clock pins", lambda tree: len(tree.macros)),
    summary_row("other sinks", lambda tree: len(tree.other)),
    summary_row("depth of flops, max", lambda tree: max((row["level"] for row in tree.flops), default=0)),
    summary_row("depth of flops, mean", lambda tree: mean([row["level"] for row in tree.flops]), 2),
    summary_row("depth of macro pins, mean", lambda tree: mean([row["level"] for row in tree.macros]), 2),
    summary_row("depth of clock gates, mean", lambda tree: mean([row["level"] for row in tree.gates]), 2),
    summary_row("depth of macro gates, mean", lambda tree: mean(tree.macro_gate_depths), 2),
    summary_row("levels of buffers", lambda tree: max((row["level"] for row in tree.buffers), default=0)),
    summary_row("buffer fanout, mean", lambda tree: mean([row["fanout"] for row in tree.buffers]), 1),
    summary_row("buffers with one load", lambda tree: len(tree.single)),
    summary_row("   driving a buffer", lambda tree: sum(load["record"] == "cell" for _, load in tree.single)),
    summary_row("   driving a clock gate", lambda tree: sum(load["kind"] == "gate" for _, load in tree.single)),
    summary_row("   driving a flop or pin", lambda tree: sum(load["kind"] in ("flop", "macro", "other")
                                                               for _, load in tree.single)),
    summary_row("   on less than 2 um of wire", lambda tree: sum(row["wire"] < 2 for row, _ in tree.single)),
    summary_row("leaf buffers", lambda tree: len(tree.leaves)),
    summary_row("sinks per leaf buffer, mean",
                lambda tree: mean([row["fanout"] for row in tree.leaves]), 1),
    summary_row("levels behind a gate, mean", lambda tree: mean(tree.behind_gate), 2),
    summary_row("levels behind a gate, max", lambda tree: max(tree.behind_gate, default=0)),
    summary_row("tree wire (um)", lambda tree: tree.port["wire"] + sum(row["wire"] for row in tree.cells.values())),
]
say(rst_table(headers, rows))
other = [(name, row) for name, trees in layouts for tree in trees.values() for row in tree.other]
if other:
    say()
    say("Sinks that are neither a flop's clock pin, a macro pin nor a clock gate:")
    for name, row in other:
        say(f"   {name} {row['clock']} {row['name']} ({row['master']})")

# Levels, one table per clock and layout
for clock in clocks:
    for name, trees in layouts:
        if clock not in trees:
            continue
        tree = trees[clock]
        deepest = max([row["level"] for row in tree.cells.values()] + [row["level"] for row in tree.sinks])
        paragraph(f"The next table gives the tree of ``{clock}`` in {name} by level: its buffers, "
                  "their mean fanout and the wire that they drive, and the sinks at each depth.")
        say()
        headers = [["Level", "Buffers", "Above", "Behind"] + [master.split("_")[0] for master in masters]
                   + ["One", "Fanout", "Wire", "Flops", "Flops", "Macro", "Gates"],
                   ["", "", "gates", "gates"] + [""] * len(masters)
                   + ["load", "mean", "(um)", "ungated", "gated", "pins", ""]]
        rows = []
        for level in range(deepest + 1):
            buffers = [row for row in tree.buffers if row["level"] == level]
            flops = [row for row in tree.flops if row["level"] == level]
            if not buffers and not any(row["level"] == level for row in tree.sinks):
                continue
            rows.append([str(level), number(len(buffers)),
                         number(sum(row["gates"] == 0 for row in buffers)),
                         number(sum(row["gates"] > 0 for row in buffers))]
                        + [number(sum(row["master"] == master for row in buffers)) for master in masters]
                        + [number(sum(row["fanout"] == 1 for row in buffers)),
                           number(mean([row["fanout"] for row in buffers]), 1) if buffers else "",
                           number(sum(row["wire"] for row in buffers), 0) if buffers else "",
                           number(sum(row["gates"] == 0 for row in flops)),
                           number(sum(row["gates"] > 0 for row in flops)),
                           number(sum(row["level"] == level for row in tree.macros)),
                           number(sum(row["level"] == level for row in tree.gates))])
        say(rst_table(headers, rows))

        groups = sorted({tree.buffer_group(row) for row in tree.buffers} |
                        {group_of(row, tree.macro_gates) for row in tree.ends + tree.gates},
                        key=lambda group: (group in ("shared", "macros"), group == "shared", group))
        levels = max((row["level"] for row in tree.buffers), default=0)
        members = defaultdict(list)
        for row in tree.ends:
            members[group_of(row, tree.macro_gates)].append(row)
        gate_members = Counter(group_of(row, tree.macro_gates) for row in tree.gates)
        paragraph(f"The next table gives the buffers of ``{clock}`` in {name} by sink group and level, "
                  "and the sinks and depth of each group.")
        say()
        headers = [["Group"] + ["Level"] + [""] * (levels - 1) + ["Buffers", "Flops", "Clock", "Depth", "Depth"],
                   [""] + [str(level) for level in range(1, levels + 1)] + ["", "and pins", "gates", "mean", "max"]]
        rows = []
        for group in groups:
            counts = Counter(row["level"] for row in tree.buffers if tree.buffer_group(row) == group)
            depths = [row["level"] for row in members[group]]
            rows.append([group] + [number(counts[level]) for level in range(1, levels + 1)]
                        + [number(sum(counts.values())),
                           number(len(depths)) if group != "shared" else "",
                           number(gate_members[group]) if group != "shared" else "",
                           number(mean(depths), 2) if depths else "",
                           number(max(depths)) if depths else ""])
        say(rst_table(headers, rows))

# Macro gates
pins = sorted({(tree.clock, row["name"]) for _, trees in layouts for tree in trees.values() for row in tree.macros})
if pins:
    paragraph("The next table gives each macro clock pin with its clock gate: the depth of the gate "
              "and of the pin, and the buffers between them.")
    say()
    headers = [["Macro clock pin", "Clock"] + [name for name, _ in layouts for _ in range(3)],
               ["", ""] + ["gate", "pin", "between"] * len(layouts)]
    rows = []
    for clock, pin in pins:
        fields = [pin, clock]
        for _, trees in layouts:
            tree = trees.get(clock)
            row = next((row for row in tree.macros if row["name"] == pin), None) if tree else None
            gate = tree.cells.get(row["gate"]) if row else None
            if row is None:
                fields += ["", "", ""]
            elif gate is None:
                fields += ["-", number(row["level"]), ""]
            else:
                fields += [number(gate["level"]), number(row["level"]), number(row["level"] - gate["level"])]
        rows.append(fields)
    say(rst_table(headers, rows))

# ----------------------------------------------------------------------------
# Target check
# ----------------------------------------------------------------------------

if targets:
    name, trees = layouts[0]
    results = []
    say()
    for clock, key, limit in targets:
        label, places, figure = LIMITS[key]
        tree = trees.get(clock)
        value = figure(tree) if tree else None
        if tree is None:
            message = f"{name} {clock}: no tree in the func table, {label} at most {limit:,}"
        elif value is None:
            message = f"{name} {clock}: no figure for {label}, at most {limit:,}"
        else:
            message = f"{name} {clock}: {label} {number(value, places)}, at most {limit:,}"
        results.append(value is not None and value <= limit)
        say(f"{'pass' if results[-1] else 'FAIL'}  {message}")
    passed = sum(results)
    say(f"{passed} passed, {len(results) - passed} failed")
    if not all(results):
        sys.exit(1)
