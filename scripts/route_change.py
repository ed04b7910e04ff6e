#!/usr/bin/env python3
# ============================================================================
# route_change.py: signal wiring changed between two DEFs
# ============================================================================

import argparse
import re
import sys
from collections import Counter

parser = argparse.ArgumentParser()
parser.add_argument("--start", required=True)
parser.add_argument("--final", required=True)
parser.add_argument("--plan", required=True)
args = parser.parse_args()


def read_nets(path):
    """Routing text of each net and the DEF's units"""
    nets, name, lines, inside, units = {}, None, [], False, 1000
    for line in open(path):
        match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
        if match:
            units = int(match.group(1))
        if line.startswith("NETS "):
            inside = True
            continue
        if line.startswith("END NETS"):
            break
        if not inside:
            continue
        if line.lstrip().startswith("- "):
            if name:
                nets[name] = "".join(lines)
            name, lines = line.split()[1], [line]
        else:
            lines.append(line)
    if name:
        nets[name] = "".join(lines)
    if not nets:
        sys.exit(f"{path}: no NETS section")
    return nets, units


def measure(text, units):
    """Wire length by layer in um, and vias by name, of one net"""
    length, vias = Counter(), Counter()
    for statement in re.split(r"\b(?:ROUTED|NEW)\b", text)[1:]:
        fields = statement.split()
        layer = fields[0]
        points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", statement)
        x = y = None
        for px, py in points:
            nx = x if px == "*" else int(px)
            ny = y if py == "*" else int(py)
            if x is not None:
                length[layer] += (abs(nx - x) + abs(ny - y)) / units
            x, y = nx, ny
        via = re.search(r"\)\s+(\w+)\s*(?:;|$)", statement.strip())
        if via and not re.search(r"RECT", statement) and via.group(1) not in ("RECT",):
            vias[via.group(1)] += 1
    return length, vias


start, units = read_nets(args.start)
final, _ = read_nets(args.final)
rows = [line.split() for line in open(args.plan) if len(line.split()) == 3 and not line.startswith("#")]
planned = {net for _, _, net in rows}

# Nets of the start that a planned pin leaves
pins = {(instance, pin) for instance, pin, _ in rows}
left = set()
for name, text in start.items():
    header = text.split("+ ROUTED")[0]
    for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", header):
        if (instance.replace("\\", ""), pin) in pins and name not in planned:
            left.add(name)

changed = sorted(name for name in final if start.get(name) != final[name])
removed = sorted(name for name in start if name not in final)
named = [name for name in changed if name in planned]
leaving = [name for name in changed if name in left]
others = [name for name in changed if name not in planned and name not in left]
untouched = sorted(name for name in planned | left if name in start and start.get(name) == final.get(name))
print(f"nets {len(start)} in the start, {len(final)} in the final, {len(removed)} removed")
print(f"changed {len(changed)}: {len(named)} that the plan names, {len(leaving)} that planned pins leave, "
      f"{len(others)} others")
print(f"left: {' '.join(leaving) or 'none'}")
print(f"planned or left but unchanged: {' '.join(untouched) or 'none'}")
print(f"others: {' '.join(others) or 'none'}")

totals = {"start": (Counter(), Counter()), "final": (Counter(), Counter())}
for name in changed:
    for key, nets in (("start", start), ("final", final)):
        if name in nets:
            length, vias = measure(nets[name], units)
            totals[key][0].update(length)
            totals[key][1].update(vias)

layers = sorted(set(totals["start"][0]) | set(totals["final"][0]), key=lambda layer: int(layer[1:]))
print(f"{'layer':<6} {'start um':>9} {'final um':>9} {'change':>8}")
for layer in layers:
    a, b = totals["start"][0][layer], totals["final"][0][layer]
    print(f"{layer:<6} {a:9.1f} {b:9.1f} {b - a:+8.1f}")
a, b = sum(totals["start"][0].values()), sum(totals["final"][0].values())
print(f"{'all':<6} {a:9.1f} {b:9.1f} {b - a:+8.1f}")
a, b = sum(totals["start"][1].values()), sum(totals["final"][1].values())
print(f"vias   {a:9d} {b:9d} {b - a:+8d}")
