#!/usr/bin/env python3
# ============================================================================
# damage_def.py: plants one layout fault in a DEF copy
# ============================================================================

import argparse
import re
import sys


def lines_of(path):
    with open(path) as handle:
        return handle.read().split("\n")


def write(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def section(lines, name):
    start = next(i for i, line in enumerate(lines) if re.match(rf"{name} \d+ ;", line))
    end = next(i for i in range(start, len(lines)) if lines[i].startswith(f"END {name}"))
    return start + 1, end


# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------


def rewire_scan(lines, args):
    """Moves one flop's scan input onto the net of the flop before it, so
    that the chain skips a stage."""
    chains, current = {}, None
    for line in open(args.chains):
        match = re.match(r"chain (\d+) \d+", line)
        if match:
            current = chains.setdefault(int(match.group(1)), [])
        elif line.strip() and not line.startswith("#"):
            current.append(line.strip())
    before, flop = chains[args.chain][args.position - 1], chains[args.chain][args.position]

    start, end = section(lines, "NETS")
    heads = [i for i in range(start, end) if lines[i].startswith("    - ")]
    owner = {}
    for index, head in enumerate(heads):
        stop = heads[index + 1] if index + 1 < len(heads) else end
        for i in range(head, stop):
            for name in (before, flop):
                if f"( {name} SI )" in lines[i]:
                    owner[name] = (head, i)
    if len(owner) != 2:
        sys.exit(f"damage_def: scan inputs of {before} and {flop} not found")
    _, line = owner[flop]
    lines[line] = lines[line].replace(f" ( {flop} SI )", "", 1)
    head, _ = owner[before]
    name = lines[head].split()[1]
    lines[head] = lines[head].replace(f"- {name} ", f"- {name} ( {flop} SI ) ", 1)
    print(f"chain {args.chain}: {flop} takes the scan input of {before}")


def slvt(lines, args):
    """Swaps every third logic cell to its SLVT twin."""
    start, end = section(lines, "COMPONENTS")
    count = swapped = 0
    for i in range(start, end):
        match = re.match(r"(\s+- \S+ )(\S+)_ASAP7_75t_L( .*)", lines[i])
        if not match or match.group(2).startswith(("FILLER", "DECAP", "TAPCELL")):
            continue
        count += 1
        if count % 3 == 0:
            lines[i] = f"{match.group(1)}{match.group(2)}_ASAP7_75t_SL{match.group(3)}"
            swapped += 1
    print(f"{swapped} of {count} LVT cells swapped to SLVT")


def widen_rows(lines, args):
    """Lengthens every row, which widens the core that the utilization
    counts."""
    rows = 0
    for i, line in enumerate(lines):
        match = re.match(r"(ROW \S+ \S+ -?\d+ -?\d+ \S+ DO )(\d+)( .*)", line)
        if match:
            lines[i] = f"{match.group(1)}{round(int(match.group(2)) * args.factor)}{match.group(3)}"
            rows += 1
    print(f"{rows} rows lengthened by {args.factor}")


def flip_bank(lines, args):
    """Mirrors one feature bank about its vertical axis."""
    pattern = re.compile(rf"(\s+- {re.escape(args.instance)} \S+ .*\) )(\S+)( ;)")
    for i, line in enumerate(lines):
        match = pattern.match(line)
        if match:
            flipped = {"N": "FN", "FN": "N", "S": "FS", "FS": "S"}[match.group(2)]
            lines[i] = f"{match.group(1)}{flipped}{match.group(3)}"
            print(f"{args.instance}: {match.group(2)} to {flipped}")
            return
    sys.exit(f"damage_def: {args.instance} not found")


def move_macro(lines, args):
    """Shifts one placed macro east by dx, off its planned place."""
    units = next(int(match.group(1)) for line in lines if (match := re.match(r"UNITS DISTANCE MICRONS (\d+)", line)))
    pattern = re.compile(rf"(\s+- {re.escape(args.instance)} \S+ \+ (?:FIXED|PLACED) \( )(-?\d+)( -?\d+ \) \S+ ;)")
    for i, line in enumerate(lines):
        match = pattern.match(line)
        if match:
            x = int(match.group(2)) + round(args.dx * units)
            lines[i] = f"{match.group(1)}{x}{match.group(3)}"
            print(f"{args.instance}: x {int(match.group(2)) / units} to {x / units} um")
            return
    sys.exit(f"damage_def: {args.instance} not found")


def use_spare(lines, args):
    """Joins a spare's output to the net of a logic cell, as a half-made
    ECO would."""
    start, end = section(lines, "NETS")
    for i in range(start, end):
        if lines[i].startswith("    - ") and not lines[i].startswith("    - spare_") and " ( " in lines[i]:
            name = lines[i].split()[1]
            lines[i] = lines[i].replace(f"- {name} ", f"- {name} ( {args.spare} Y ) ", 1)
            print(f"{args.spare} Y joined to {name}")
            return
    sys.exit("damage_def: no net found")


def resize_spare(lines, args):
    """Gives a spare a stronger master, as a repair would."""
    start, end = section(lines, "COMPONENTS")
    for i in range(start, end):
        match = re.match(rf"(\s+- {args.spare} )(\S+)x1_(ASAP7\S+)( .*)", lines[i])
        if match:
            lines[i] = f"{match.group(1)}{match.group(2)}x2_{match.group(3)}{match.group(4)}"
            print(f"{args.spare}: {match.group(2)}x1 to x2")
            return
    sys.exit(f"damage_def: {args.spare} not found")


parser = argparse.ArgumentParser()
faults = parser.add_subparsers(dest="fault", required=True)

command = faults.add_parser("rewire-scan")
command.add_argument("def_file")
command.add_argument("--chains", required=True)
command.add_argument("--chain", type=int, default=3)
command.add_argument("--position", type=int, default=700)
command.set_defaults(action=rewire_scan)

command = faults.add_parser("slvt")
command.add_argument("def_file")
command.set_defaults(action=slvt)

command = faults.add_parser("widen-rows")
command.add_argument("def_file")
command.add_argument("--factor", type=float, default=1.1)
command.set_defaults(action=widen_rows)

command = faults.add_parser("flip-bank")
command.add_argument("def_file")
command.add_argument("--instance", default=r"u_smp.u_col\[1\].u_bank_n.u_ram")
command.set_defaults(action=flip_bank)

command = faults.add_parser("move-macro")
command.add_argument("def_file")
command.add_argument("--instance", default="u_prep.u_ctx.u_ctx1.u_ram")
command.add_argument("--dx", type=float, default=1.0)
command.set_defaults(action=move_macro)

command = faults.add_parser("use-spare")
command.add_argument("def_file")
command.add_argument("--spare", default="spare_c10_nand1")
command.set_defaults(action=use_spare)

command = faults.add_parser("resize-spare")
command.add_argument("def_file")
command.add_argument("--spare", default="spare_c20_nor1")
command.set_defaults(action=resize_spare)

args = parser.parse_args()
text = lines_of(args.def_file)
args.action(text, args)
write(args.def_file, text)
