#!/usr/bin/env python3
# ============================================================================
# floorplan.py: outline, macro, pin and keep-out plan from the netlist
# ============================================================================

import argparse
import json
import math
import re
from pathlib import Path

# ----------------------------------------------------------------------------
# Rules
# ----------------------------------------------------------------------------

ROW_HEIGHT  = 0.270
SITE_WIDTH  = 0.054
CORE_MARGIN = 1.080
UTILIZATION = 0.52
TAP_PITCH   = 25.0
HALO        = 2.0

# place_macro puts macro pins on the M4 tracks, so a macro flush with the
# north edge is set on that grid just inside it.
M4_PITCH = 0.048

# Each bank channel holds the address, write and corner registers of its two
# facing columns, about five hold buffers for each macro input, and its own
# taps.
BANK_CHANNEL    = 16.632
CONTEXT_CHANNEL = 10.800

# Back-to-back columns keep only the two halos between them.
COLUMN_GAP = 2 * HALO

PIN_CORNER_GAP = 2.0

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = Path(path).read_text()
        for name, width, height in re.findall(
                r"^MACRO\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M | re.S):
            sizes.setdefault(name, (float(width), float(height)))
    return sizes


def netlist_instances(path, masters):
    found = []
    pattern = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\($")
    for line in Path(path).read_text().splitlines():
        match = pattern.match(line)
        if match and match.group(1) in masters:
            found.append((match.group(1), match.group(2).lstrip("\\")))
    return found


def snap(value, grid, up=False):
    steps = value / grid
    return round((math.ceil(steps - 1e-9) if up else round(steps)) * grid, 4)


# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------


def cell_area(instances, sizes):
    area = 0.0
    for master, _ in instances:
        # Flops are counted as the scan twins that replace them after the
        # floorplan.
        twin = re.sub(r"^DFFHQNx(\d)", r"SDFHx\1", master)
        width, height = sizes.get(twin, sizes[master])
        area += width * height
    return area


def outline(logic_area, macro_area, tap_area_per_row, height=None):
    # The die is 2:1 with the long side east-west, and the core keeps the
    # margin all round. A given height (a derivative's outline) is used as
    # it stands.
    margin = CORE_MARGIN
    if height is None:
        height = 20.0
        for _ in range(20):
            rows = (height - 2 * margin) / ROW_HEIGHT
            core = (logic_area + macro_area + rows * tap_area_per_row(2 * height)) / UTILIZATION
            height = (6 * margin + math.sqrt(36 * margin**2 - 8 * (4 * margin**2 - core))) / 4
        height = snap(height, 2 * ROW_HEIGHT, up=True)
    elif abs(height / (2 * ROW_HEIGHT) - round(height / (2 * ROW_HEIGHT))) > 1e-6:
        raise SystemExit(f"die height {height} um is not a whole number of row pairs")
    die = (0.0, 0.0, 2 * height, height)
    core = (margin, margin, 2 * height - margin, height - margin)
    return die, core


# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------


def place_macros(instances, sizes, core, bank_channel=None):
    core_lx, core_ly, core_ux, core_uy = core
    banks = {}
    halves = {}
    contexts = {}
    for master, name in instances:
        bank = re.search(r"u_col\[(\d+)\]\.(?:\w+\.)?u_bank_([ns])\.(?:u_ram_(lo|hi))?", name)
        context = re.search(r"u_ctx(\d)\.", name)
        if bank and bank.group(3):
            halves[(int(bank.group(1)), bank.group(2), bank.group(3))] = (master, name)
        elif bank:
            banks[(int(bank.group(1)), bank.group(2))] = (master, name)
        elif context:
            contexts[int(context.group(1))] = (master, name)

    if halves:
        if bank_channel is None or banks:
            raise SystemExit("banks of two macros need --bank-channel, and no bank of one macro")
        placed, bank_block, gaps, bank_height = place_split_banks(halves, sizes, core, bank_channel)
    else:
        placed, bank_block, gaps, bank_height = place_banks(banks, sizes, core)
    placed += place_contexts(contexts, sizes, core)
    return placed, bank_block, gaps, bank_height


def place_banks(banks, sizes, core):
    core_lx, core_ly, core_ux, core_uy = core
    placed = []

    # Bank block in the middle. Macro pins sit on the west edge, so the left
    # column of each pair is mirrored to face its channel. North banks keep
    # rd_out (low in the macro) towards the centre band, and south banks are
    # flipped to do the same.
    bank_width, bank_height = sizes[banks[(0, "n")][0]]
    block_width = 4 * bank_width + 2 * BANK_CHANNEL + COLUMN_GAP
    centre = (core_lx + core_ux) / 2
    left = snap(centre - block_width / 2, SITE_WIDTH)
    columns = [left,
               left + bank_width + BANK_CHANNEL,
               left + 2 * bank_width + BANK_CHANNEL + COLUMN_GAP,
               left + 3 * bank_width + 2 * BANK_CHANNEL + COLUMN_GAP]
    for column, x in enumerate(columns):
        facing_east = column % 2 == 0
        for half in ("n", "s"):
            master, name = banks[(column, half)]
            if half == "n":
                y = snap(core_uy - bank_height - M4_PITCH / 2, M4_PITCH)
                orient = "MY" if facing_east else "R0"
            else:
                y = core_ly
                orient = "R180" if facing_east else "MX"
            placed.append({"name": name, "master": master, "role": f"bank {half}{column}",
                           "x": snap(x, SITE_WIDTH), "y": round(y, 4), "orient": orient,
                           "width": bank_width, "height": bank_height})

    bank_block = (left, core_ly, left + block_width, core_uy)
    gaps = [(columns[1] + bank_width, columns[2])]
    return placed, bank_block, gaps, bank_height


def place_split_banks(halves, sizes, core, channel):
    # A bank of two macros takes its column's place with both pin edges
    # facing a channel of its own between them: the low half to the west,
    # mirrored to face east, the high half to the east. The channel holds
    # the column's registers for both bank rows, and neighbouring columns
    # stand back to back two halos apart. Read data faces the centre band
    # in both rows, as with one macro a bank.
    core_lx, core_ly, core_ux, core_uy = core
    columns = sorted({column for column, _, _ in halves})
    macro_width, macro_height = sizes[halves[(columns[0], "n", "lo")][0]]

    # Places from the block's west edge on the site grid, the channel and
    # the gaps rounded up
    offsets = []
    right = 0.0
    for column in columns:
        low = snap(right + COLUMN_GAP, SITE_WIDTH, up=True) if offsets else 0.0
        high = snap(low + macro_width + channel, SITE_WIDTH, up=True)
        offsets.append((low, high))
        right = high + macro_width
    left = snap((core_lx + core_ux) / 2 - right / 2, SITE_WIDTH)

    north_y = snap(core_uy - macro_height - M4_PITCH / 2, M4_PITCH)
    placed = []
    gaps = []
    for column, (low, high) in zip(columns, offsets):
        for part, x, facing_east in (("lo", left + low, True), ("hi", left + high, False)):
            for half in ("n", "s"):
                master, name = halves[(column, half, part)]
                if half == "n":
                    y, orient = north_y, ("MY" if facing_east else "R0")
                else:
                    y, orient = core_ly, ("R180" if facing_east else "MX")
                placed.append({"name": name, "master": master, "role": f"bank {half}{column} {part}",
                               "x": round(x, 4), "y": round(y, 4), "orient": orient,
                               "width": macro_width, "height": macro_height})
    for (_, high), (low, _) in zip(offsets, offsets[1:]):
        gaps.append((round(left + high + macro_width, 4), round(left + low, 4)))
    bank_block = (left, core_ly, round(left + right, 4), core_uy)
    return placed, bank_block, gaps, macro_height


def place_contexts(contexts, sizes, core):
    # Context macros in the northwest, facing each other across their own
    # channel. A strip along the west edge holds the first pass-through stage.
    core_lx, core_ly, core_ux, core_uy = core
    placed = []
    context_width, context_height = sizes[contexts[0][0]]
    first_stage = 264 * sizes["SDFHx1_ASAP7_75t_L"][0] * sizes["SDFHx1_ASAP7_75t_L"][1]
    strip = snap(first_stage / (UTILIZATION * context_height) + HALO, SITE_WIDTH, up=True)
    for index, x, orient in ((0, core_lx + strip, "MY"),
                             (1, core_lx + strip + context_width + CONTEXT_CHANNEL, "R0")):
        master, name = contexts[index]
        placed.append({"name": name, "master": master, "role": f"context {index}",
                       "x": snap(x, SITE_WIDTH), "y": snap(core_uy - context_height - M4_PITCH / 2, M4_PITCH),
                       "orient": orient, "width": context_width, "height": context_height})
    return placed


# ----------------------------------------------------------------------------
# Pins and keep-outs
# ----------------------------------------------------------------------------


def pin_regions(die, bank_block, context_bottom):
    die_lx, die_ly, die_ux, die_uy = die
    block_lx, _, block_ux, _ = bank_block
    centre = (die_lx + die_ux) / 2
    east = die_ux - block_ux
    gap = PIN_CORNER_GAP
    ring_lx = die_ux - gap - east / 3

    def span(a, b):
        return [round(a, 3), round(b, 3)]

    # Fill word j feeds column j, so the low half of the bus goes to the
    # west half of the bank block with the stream's control. The context
    # macros take M1 to M4 in the north of the west edge, so the
    # pass-through bus enters below them.
    return [
        {"interface": "query",       "edge": "top",    "span": span(die_lx + gap, block_lx),
         "ports": ["q_valid", "q_ready", "q_last", "q_data[*]"]},
        {"interface": "fill west",   "edge": "top",    "span": span(block_lx, centre - gap),
         "ports": ["fill_valid", "fill_ready", "fill_desc", "fill_last", "fill_addr[*]",
                   "fill_data[0:127]"]},
        {"interface": "clock",       "edge": "top",    "span": span(centre - gap, centre + gap),
         "ports": ["clk", "rst_n"]},
        {"interface": "fill east",   "edge": "top",    "span": span(centre + gap, block_ux),
         "ports": ["fill_data[128:255]"]},
        {"interface": "ring",        "edge": "top",    "span": span(ring_lx, die_ux - gap),
         "ports": ["ring_clk", "ring_rst_n", "ring_in_valid", "ring_in_data[*]",
                   "ring_out_valid", "ring_out_data[*]"]},
        {"interface": "output",      "edge": "bottom", "span": span(block_ux, die_ux - gap),
         "ports": ["out_valid", "out_ready", "out_last", "out_hits[*]", "out_data[*]"]},
        {"interface": "scan",        "edge": "bottom", "span": span(die_lx + gap, block_lx),
         "ports": ["scan_en", "test_mode", "scan_in[*]", "scan_out[*]"]},
        {"interface": "pass-through west", "edge": "left",  "span": span(die_ly + gap, context_bottom - HALO),
         "ports": ["act_w_data[*]"]},
        {"interface": "pass-through east", "edge": "right", "span": span(die_ly + gap, die_uy - gap),
         "ports": ["act_e_data[*]"]},
    ]


def keep_outs(core, gaps, bank_height):
    _, core_ly, _, core_uy = core
    # A gap between back-to-back columns is too narrow for logic, in both
    # bank rows.
    boxes = []
    for gap_lx, gap_ux in gaps:
        boxes += [
            {"kind": "hard", "box": [gap_lx, core_uy - bank_height, gap_ux, core_uy]},
            {"kind": "hard", "box": [gap_lx, core_ly, gap_ux, core_ly + bank_height]},
        ]
    return boxes


# ----------------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------------


def tcl_value(value):
    if isinstance(value, dict):
        return "{" + " ".join(f"{key.replace(' ', '_')} {tcl_value(item)}" for key, item in value.items()) + "}"
    if isinstance(value, (list, tuple)):
        return "{" + " ".join(tcl_value(item) for item in value) + "}"
    text = str(value)
    return "{" + text + "}" if re.search(r"[\s\[\]{}$]", text) else text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--die-height", type=float,
                        help="die height in um, a whole number of row pairs (default: sized for 52%% utilization)")
    parser.add_argument("--bank-channel", type=float,
                        help="channel between the two macros of a bank, um (banks of two macros)")
    parser.add_argument("--pin-plan", help="floorplan.json whose pin spans this plan keeps")
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    instances = netlist_instances(args.netlist, sizes)
    macros = [(master, name) for master, name in instances if master.startswith("fake")]
    logic = [(master, name) for master, name in instances if not master.startswith("fake")]

    logic_area = cell_area(logic, sizes)
    macro_area = sum(sizes[master][0] * sizes[master][1] for master, _ in macros)
    tap_width, tap_height = sizes["TAPCELL_ASAP7_75t_L"]

    def tap_area_per_row(width):
        # Two end caps a row piece, five pieces at most, and taps at the pitch
        return (width / TAP_PITCH + 10) * tap_width * tap_height

    die, core = outline(logic_area, macro_area, tap_area_per_row, args.die_height)
    placed, bank_block, gaps, bank_height = place_macros(macros, sizes, core, args.bank_channel)
    rows = (core[3] - core[1]) / ROW_HEIGHT
    tap_area = rows * tap_area_per_row(core[2] - core[0])
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    plan = {
        "die": die,
        "core": core,
        "halo": HALO,
        "tap_pitch": TAP_PITCH,
        "areas": {"logic": round(logic_area, 1), "macros": round(macro_area, 1),
                  "taps": round(tap_area, 1), "core": round(core_area, 1),
                  "utilization": round((logic_area + macro_area + tap_area) / core_area, 4)},
        "bank_block": bank_block,
        "macros": placed,
        "pins": pin_regions(die, bank_block, min(m["y"] for m in placed if m["role"].startswith("context"))),
        "keep_outs": keep_outs(core, gaps, bank_height),
    }
    if args.pin_plan:
        plan["pins"] = json.loads(Path(args.pin_plan).read_text())["pins"]

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "floorplan.json").write_text(json.dumps(plan, indent=2) + "\n")
    with open(out / "floorplan.tcl", "w") as tcl:
        for key in ("die", "core", "halo", "tap_pitch", "bank_block"):
            tcl.write(f"dict set plan {key} {tcl_value(plan[key])}\n")
        for item in ("macros", "pins", "keep_outs"):
            tcl.write(f"dict set plan {item} {{}}\n")
            for entry in plan[item]:
                tcl.write(f"dict lappend plan {item} {tcl_value(entry)}\n")
    with open(out / "floorplan.mk", "w") as mk:
        mk.write("export DIE_AREA  = " + " ".join(f"{v:.3f}" for v in die) + "\n")
        mk.write("export CORE_AREA = " + " ".join(f"{v:.3f}" for v in core) + "\n")

    print(f"logic {logic_area:.0f} um2, macros {macro_area:.0f} um2, taps {tap_area:.0f} um2")
    print(f"die {die[2]:.3f} x {die[3]:.3f} um, core {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um, "
          f"utilization {plan['areas']['utilization']:.3f}")


if __name__ == "__main__":
    main()
