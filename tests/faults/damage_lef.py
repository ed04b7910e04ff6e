#!/usr/bin/env python3
# ============================================================================
# damage_lef.py: plants one outline or pin fault in a LEF
# ============================================================================

import argparse
import re
import sys
from decimal import Decimal


def pin_block(lines, name):
    pattern = re.escape(name)
    start = next((i for i, line in enumerate(lines) if re.match(rf"\s*PIN\s+{pattern}\s*(#.*)?$", line)), None)
    if start is None:
        sys.exit(f"damage_lef: PIN {name} not found")
    end = next((i for i in range(start, len(lines)) if re.match(rf"\s*END\s+{pattern}\s*$", lines[i])), None)
    if end is None:
        sys.exit(f"damage_lef: END {name} not found")
    return start, end


def number(text):
    return format(text.normalize(), "f")


# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------


def move_pin(lines, args):
    """Shifts every shape of one pin east by dx."""
    start, end = pin_block(lines, args.pin)
    moved = 0
    for i in range(start, end):
        match = re.match(r"(\s*)(RECT|POLYGON|VIA)(\s+MASK\s+\d+)?\s+([^;]*);(.*)", lines[i])
        if not match:
            if re.match(r"\s*POLYGON", lines[i]):
                sys.exit(f"damage_lef: POLYGON of {args.pin} spans lines")
            continue
        indent, keyword, mask, values, rest = match.groups()
        words = values.split()
        count = 1 if keyword == "VIA" else len(words)
        for index in range(0, count, 2):
            words[index] = number(Decimal(words[index]) + Decimal(args.dx))
        lines[i] = f"{indent}{keyword}{mask + ' ' if mask else '  '}{' '.join(words)} ;{rest}"
        moved += 1
    if not moved:
        sys.exit(f"damage_lef: PIN {args.pin} has no shapes")
    print(f"{args.pin}: {moved} of its shapes moved by {args.dx} um in x")


def rename_pin(lines, args):
    """Gives one pin another name."""
    start, end = pin_block(lines, args.pin)
    lines[start] = lines[start].replace(args.pin, args.name, 1)
    lines[end] = lines[end].replace(args.pin, args.name, 1)
    print(f"{args.pin} renamed {args.name}")


def swap_order(lines, args):
    """Swaps one PIN block with the block after it."""
    start, end = pin_block(lines, args.pin)
    match = re.match(r"\s*PIN\s+(\S+)\s*$", lines[end + 1])
    if not match:
        sys.exit(f"damage_lef: no PIN follows {args.pin}")
    after_start, after_end = pin_block(lines, match.group(1))
    lines[start:after_end + 1] = lines[after_start:after_end + 1] + lines[start:end + 1]
    print(f"{args.pin} and {match.group(1)} swapped")


def resize(lines, args):
    """Widens the outline by dx and raises it by dy."""
    for i, line in enumerate(lines):
        match = re.match(r"(\s*SIZE\s+)(\S+)(\s+BY\s+)(\S+)(\s*;.*)", line)
        if match:
            width = number(Decimal(match.group(2)) + Decimal(args.dx))
            height = number(Decimal(match.group(4)) + Decimal(args.dy))
            lines[i] = f"{match.group(1)}{width}{match.group(3)}{height}{match.group(5)}"
            print(f"SIZE {match.group(2)} BY {match.group(4)} to {width} BY {height}")
            return
    sys.exit("damage_lef: no SIZE found")


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

parser = argparse.ArgumentParser()
faults = parser.add_subparsers(dest="fault", required=True)

command = faults.add_parser("move-pin")
command.add_argument("--pin", default="fill_data[100]")
command.add_argument("--dx", default="0.144")
command.set_defaults(action=move_pin)

command = faults.add_parser("rename-pin")
command.add_argument("--pin", default="fill_data[100]")
command.add_argument("--name", default="fill_data_100")
command.set_defaults(action=rename_pin)

command = faults.add_parser("swap-order")
command.add_argument("--pin", default="fill_data[100]")
command.set_defaults(action=swap_order)

command = faults.add_parser("resize")
command.add_argument("--dx", default="0.054")
command.add_argument("--dy", default="0")
command.set_defaults(action=resize)

for command in faults.choices.values():
    command.add_argument("lef_file")
    command.add_argument("--out", help="damaged copy; the LEF itself when omitted")

args = parser.parse_args()
with open(args.lef_file) as handle:
    text = handle.read().split("\n")
args.action(text, args)
with open(args.out or args.lef_file, "w") as handle:
    handle.write("\n".join(text))
