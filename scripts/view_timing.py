#!/usr/bin/env python3
# ============================================================================
# view_timing.py: clock and port arcs of two layouts' Liberty views
# ============================================================================

import argparse
import bisect
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--old", default="build/flow/views", help="views folder of the first layout")
parser.add_argument("--new", default="build/compact/views", help="views folder of the second layout")
parser.add_argument("--old-name", default="R14", help="name of the first layout in the tables")
parser.add_argument("--new-name", default="C2", help="name of the second layout in the tables")
parser.add_argument("--load", type=float, default=5.0, help="output load in fF, the constraints' own")
args = parser.parse_args()

# Port groups in the order of the tables
INTERFACES = [
    ("query stream", r"q_\w+(\[\d+\])?"),
    ("fill stream", r"fill_\w+(\[\d+\])?"),
    ("output stream", r"out_\w+(\[\d+\])?"),
    ("pass-through", r"act_[we]_data\[\d+\]"),
    ("ring", r"ring_(in|out)_\w+(\[\d+\])?"),
    ("scan chains", r"scan_(in|out)\[\d+\]"),
    ("resets", r"(ring_)?rst_n"),
]
CLOCKS = ["clk", "ring_clk"]


def fail(message):
    sys.exit(f"view_timing: {message}")


def group(text, start):
    open_at = text.index("{", start)
    depth = 0
    for index in range(open_at, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[open_at + 1:index]
    fail("unbalanced braces")


def numbers(text):
    return [float(value) for value in re.findall(r"-?\d+\.?\d*(?:e-?\d+)?", text)]


# ----------------------------------------------------------------------------
# Arcs of a view, each table read at a sharp edge and the output load
# ----------------------------------------------------------------------------


def interpolate(points, values, at):
    if len(points) == 1:
        return values[0]
    index = min(max(bisect.bisect_left(points, at), 1), len(points) - 1)
    x0, x1 = points[index - 1], points[index]
    return values[index - 1] + (values[index] - values[index - 1]) * (at - x0) / (x1 - x0)


def read_view(path):
    if not os.path.isfile(path):
        fail(f"{path}: no such file")
    text = open(path).read()

    templates = {}
    for name, body in re.findall(r"lu_table_template\s*\(\s*(\w+)\s*\)\s*\{(.*?)\}", text, re.S):
        variables = dict(re.findall(r"variable_(\d)\s*:\s*(\w+)", body))
        indices = {key: numbers(value) for key, value in re.findall(r"index_(\d)\s*\(\s*\"([^\"]*)\"", body)}
        templates[name] = [(variables[key], indices[key]) for key in sorted(variables)]

    arcs = []
    for match in re.finditer(r"\n\s*pin\s*\(\s*\"?([^\")\s]+)\"?\s*\)", text):
        body = group(text, match.end())
        for timing in re.finditer(r"\btiming\s*\(\s*\)", body):
            arc = group(body, timing.end())
            kind = re.search(r"timing_type\s*:\s*\"?(\w+)", arc)
            related = re.search(r"related_pin\s*:\s*\"?([^\";]+)", arc)
            early = "sdf_cond" in arc
            for table, template, values in re.findall(
                    r"\b(cell_rise|cell_fall|rise_constraint|fall_constraint)\s*\(\s*(\w+)\s*\)\s*\{\s*values\s*\(([^)]*)\)",
                    arc):
                rows = [numbers(row) for row in re.findall(r"\"([^\"]*)\"", values)]
                if template == "scalar":
                    value = rows[0][0]
                elif template not in templates:
                    fail(f"{path}: pin {match.group(1)} uses the unknown template {template}")
                else:
                    axes = templates[template]
                    if axes[0][0] not in ("input_net_transition", "related_pin_transition") or axes[0][1][0] != 0:
                        fail(f"{path}: template {template} does not start at a sharp edge")
                    first = rows[0]
                    if len(axes) == 1:
                        value = first[0]
                    elif axes[1][0] == "total_output_net_capacitance":
                        value = interpolate(axes[1][1], first, args.load)
                    elif axes[1][0] == "constrained_pin_transition" and axes[1][1][0] == 0:
                        value = first[0]
                    else:
                        fail(f"{path}: template {template} has an axis {axes[1][0]} that is not read")
                arcs.append((match.group(1), related.group(1).strip() if related else None,
                             kind.group(1) if kind else None, early, table, value))
    if not arcs:
        fail(f"{path}: no timing arcs read")
    return arcs


def pick(arcs, pins, kinds, related=None, early=None, tables=None):
    values = [value for pin, clock, kind, is_early, table, value in arcs
              if re.fullmatch(pins, pin) and kind in kinds
              and (related is None or clock == related)
              and (early is None or is_early == early)
              and (tables is None or table in tables)]
    if not values:
        fail(f"no {'/'.join(kinds)} arc of {pins}")
    return values


views = {}
for name, folder in ((args.old_name, args.old), (args.new_name, args.new)):
    for corner in ("ss", "ff"):
        views[(name, corner)] = read_view(f"{folder}/taranto_dsa_{corner}.lib")


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def compare(label, corner, reduce, **select):
    old = reduce(pick(views[(args.old_name, corner)], **select))
    new = reduce(pick(views[(args.new_name, corner)], **select))
    return [label, corner.upper(), f"{old:.1f}", f"{new:.1f}", f"{new - old:+.1f}"]


source = f".. generated by scripts/view_timing.py from {args.old} and {args.new}"
header = ["Arc", "Corner", f"{args.old_name} (ps)", f"{args.new_name} (ps)", "Change (ps)"]

# ----------------------------------------------------------------------------
# Clock arcs
# ----------------------------------------------------------------------------

rows = []
for clock in CLOCKS:
    for corner in ("ss", "ff"):
        rows.append(compare(f"least clock tree path, ``{clock}``", corner, min, pins=clock,
                            kinds=["min_clock_tree_path"], tables=["cell_rise"]))
        rows.append(compare(f"greatest clock tree path, ``{clock}``", corner, max, pins=clock,
                            kinds=["max_clock_tree_path"], tables=["cell_rise"]))
    rows.append(compare(f"minimum period, ``{clock}``", "ss", max, pins=clock, kinds=["minimum_period"]))

print(source)
print()
print(table(header, rows))
print()

# ----------------------------------------------------------------------------
# Port arcs by interface
# ----------------------------------------------------------------------------

rows = []
for label, pattern in INTERFACES:
    inputs = any(kind == "setup_rising" for pin, _, kind, _, _, _ in views[(args.old_name, "ss")]
                 if re.fullmatch(pattern, pin))
    outputs = any(kind == "rising_edge" for pin, _, kind, _, _, _ in views[(args.old_name, "ss")]
                  if re.fullmatch(pattern, pin))
    if not inputs and not outputs:
        fail(f"no arcs of the {label}")
    if inputs:
        rows.append(compare(f"{label}, greatest setup", "ss", max, pins=pattern, kinds=["setup_rising"]))
    if inputs and label != "resets":
        rows.append(compare(f"{label}, greatest hold", "ff", max, pins=pattern, kinds=["hold_rising"]))
    if outputs:
        rows.append(compare(f"{label}, latest clock to output", "ss", max, pins=pattern,
                            kinds=["rising_edge"], early=False))
        rows.append(compare(f"{label}, earliest clock to output", "ff", min, pins=pattern,
                            kinds=["rising_edge"], early=True))

print(source)
print()
print(table(header, rows))
