#!/usr/bin/env python3
# ============================================================================
# mark_spares.py: boxes round the used spares in a layout picture
# ============================================================================

import argparse
import re
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--png", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--def", dest="def_path", required=True)
parser.add_argument("--plan", required=True)
parser.add_argument("--area", required=True, help="x0 y0 x1 y1 in um, as the picture was saved")
parser.add_argument("--resolution", type=float, required=True, help="um a pixel")
args = parser.parse_args()

x0, y0, x1, y1 = (float(value) for value in args.area.split())
used = sorted({line.split()[0] for line in open(args.plan)
               if len(line.split()) == 3 and line.startswith("spare_")})
if not used:
    sys.exit(f"{args.plan} names no spare")

# Placed origins of the used spares
origins = {}
units = 1000
for line in open(args.def_path):
    match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
    if match:
        units = int(match.group(1))
    match = re.match(r"\s*-\s+(spare_\S+)\s+\S+.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
    if match and match.group(1) in used:
        origins[match.group(1)] = (int(match.group(2)) / units, int(match.group(3)) / units)
missing = [name for name in used if name not in origins]
if missing:
    sys.exit(f"not placed in {args.def_path}: {' '.join(missing)}")


def pixel(x, y):
    return (x - x0) / args.resolution, (y1 - y) / args.resolution


# A box of 1.3 x 0.8 um round each origin, and the cluster's name once
draw = []
labelled = set()
for name, (x, y) in origins.items():
    left, top = pixel(x - 0.2, y + 0.6)
    right, bottom = pixel(x + 1.1, y - 0.2)
    draw += ["-stroke", "red", "-strokewidth", "2", "-fill", "none",
             "-draw", f"rectangle {left:.0f},{top:.0f} {right:.0f},{bottom:.0f}"]
    cluster = name.split("_")[1]
    if cluster not in labelled:
        labelled.add(cluster)
        draw += ["-stroke", "none", "-fill", "red", "-font", "DejaVu-Sans", "-pointsize", "18",
                 "-draw", f"text {left:.0f},{top - 20:.0f} '{cluster}'"]
subprocess.run(["convert", args.png, *draw, args.out], check=True)
print(f"{len(origins)} spares in {len(labelled)} clusters marked in {args.out}")
