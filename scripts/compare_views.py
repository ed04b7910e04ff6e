#!/usr/bin/env python3
# ============================================================================
# compare_views.py: LEF and Liberty arcs of two releases' views
# ============================================================================

import argparse
import filecmp
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--old", required=True, help="views folder of the earlier layout")
parser.add_argument("--new", required=True, help="views folder of the later layout")
parser.add_argument("--least", type=float, default=0.5, help="smallest change shown, ps")
args = parser.parse_args()


def groups(text, start):
    """Body of the brace group opening at or after start, and its end"""
    open_at = text.index("{", start)
    depth = 0
    for index in range(open_at, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[open_at + 1:index], index
    raise ValueError("unbalanced braces")


def arcs(path):
    """Worst value of each pin's timing arc, by related pin and type"""
    text = open(path).read()
    result = {}
    for match in re.finditer(r"\n\s*pin\s*\(\s*\"?([^\")\s]+)\"?\s*\)", text):
        body, _ = groups(text, match.end())
        for timing in re.finditer(r"\btiming\s*\(\s*\)", body):
            arc, _ = groups(body, timing.end())
            kind = re.search(r"timing_type\s*:\s*\"?(\w+)", arc)
            related = re.search(r"related_pin\s*:\s*\"?([^\";]+)", arc)
            values = [float(value) for table in re.findall(r"values\s*\(([^)]*)\)", arc)
                      for value in re.findall(r"-?\d+\.?\d*(?:e-?\d+)?", table)]
            if kind and related and values:
                key = (match.group(1), related.group(1).strip(), kind.group(1))
                result[key] = max(values)
    if not result:
        sys.exit(f"{path}: no timing arcs read")
    return result


lef_same = filecmp.cmp(f"{args.old}/taranto_dsa.lef", f"{args.new}/taranto_dsa.lef", shallow=False)
print(f"LEF {'identical' if lef_same else 'differs'}")
for corner in ("ss", "ff"):
    old = arcs(f"{args.old}/taranto_dsa_{corner}.lib")
    new = arcs(f"{args.new}/taranto_dsa_{corner}.lib")
    if set(old) != set(new):
        print(f"{corner}: arcs added {sorted(set(new) - set(old))}, removed {sorted(set(old) - set(new))}")
    moved = sorted((key for key in old if key in new and abs(new[key] - old[key]) >= args.least),
                   key=lambda key: -abs(new[key] - old[key]))
    print(f"{corner}: {len(old)} arcs, {len(moved)} moved by {args.least} ps or more")
    for pin, related, kind in moved:
        a, b = old[(pin, related, kind)], new[(pin, related, kind)]
        print(f"  {pin:<22} {related:<10} {kind:<16} {a:9.2f} {b:9.2f} {b - a:+8.2f}")
