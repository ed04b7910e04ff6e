#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py: placed layout against floorplan and scan targets
# ============================================================================

import argparse
import json
import re
import sys
import tomllib
from collections import defaultdict

ASPECT      = 2.0
FLUSH       = 0.1
CHAIN_SPREAD = 0.10
SIGNAL_LAYERS = ("M2", "M7")
SUPPLY_LAYER  = "M9"
PIN_FACING    = {"N": "west", "FS": "west", "FN": "east", "S": "east"}
PLAN_ORIENT   = {"R0": "N", "R180": "S", "MY": "FN", "MX": "FS"}

failures = []


def check(condition, message):
    if not condition:
        failures.append(message)
    print(("ok    " if condition else "FAIL  ") + message)


# ----------------------------------------------------------------------------
# DEF reading
# ----------------------------------------------------------------------------


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    def section(name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        return [entry.strip() for entry in match.group(1).split(";")] if match else []

    components = {}
    for entry in section("COMPONENTS"):
        match = re.match(r"- (\S+) (\S+).*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            components[name.replace("\\", "")] = (master, int(x) / units, int(y) / units, orient)

    pins = {}
    for entry in section("PINS"):
        name = re.match(r"- (\S+)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        layer = re.search(r"\+ LAYER (\S+)", entry)
        use = re.search(r"\+ USE (\S+)", entry)
        if name:
            pins[name.group(1).replace("\\", "")] = (
                int(place.group(1)) / units if place else None,
                int(place.group(2)) / units if place else None,
                layer.group(1) if layer else None,
                use.group(1) if use else "SIGNAL")

    nets = {}
    for entry in section("NETS"):
        name = re.match(r"- (\S+)", entry)
        if name:
            nets[name.group(1).replace("\\", "")] = [
                (inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", entry)]

    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+)", text, re.M)
    row_y = sorted({int(y) / units for _, y in rows})
    blockages = [tuple(int(v) / units for v in box) for box in
                 re.findall(r"- PLACEMENT.*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.S)]
    special = section("SPECIALNETS")
    return die, components, pins, nets, row_y, blockages, special


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for name, width, height in re.findall(
                r"^MACRO\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M | re.S):
            sizes.setdefault(name, (float(width), float(height)))
    return sizes


def read_targets(path):
    try:
        with open(path, "rb") as handle:
            table = tomllib.load(handle)["floorplan"]
        targets = {
            "utilization": tuple(float(value) for value in table["utilization"]),
            "north_orient": list(table["north_orient"]),
            "south_orient": list(table["south_orient"]),
            "at_plan": bool(table["at_plan"]),
            "pin_spans": str(table.get("pin_spans", "block")),
        }
    except (OSError, tomllib.TOMLDecodeError, KeyError, TypeError, ValueError) as error:
        sys.exit(f"FAIL  targets {path}: {error!r}")
    orients = targets["north_orient"] + targets["south_orient"]
    rows = len(targets["north_orient"])
    if len(targets["utilization"]) != 2 or rows not in (4, 8) or len(targets["south_orient"]) != rows \
            or not set(orients) <= set(PIN_FACING) or targets["pin_spans"] not in ("block", "plan"):
        sys.exit(f"FAIL  targets {path}: utilization needs two bounds, each bank row four orientations "
                 f"(eight for banks of two macros), and pin_spans is block or plan")
    return targets


def footprint(component, sizes):
    master, x, y, orient = component
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--targets", required=True, help="the configuration's targets (flow/targets/*.toml)")
    parser.add_argument("--plan", help="the configuration's floorplan.json, read when the targets hold macros to it")
    args = parser.parse_args()

    targets = read_targets(args.targets)
    utilization_band = targets["utilization"]
    die, components, pins, nets, row_y, blockages, special = read_def(args.def_file)
    sizes = lef_sizes(args.lef)
    core_ly, core_uy = row_y[0], row_y[-1] + 0.27

    # Outline
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    check(abs(die_width / die_height - ASPECT) < 0.01,
          f"outline {die_width:.2f} x {die_height:.2f} um is 2:1 with the long side east-west")

    macros = {name: c for name, c in components.items() if c[0].startswith("fake")}
    cells = {name: c for name, c in components.items() if not c[0].startswith("fake")}
    boxes = {name: footprint(c, sizes) for name, c in macros.items()}

    # Utilization of cells, taps and macros over the core
    core_lx = min(float(x) for x in re.findall(r"^ROW \S+ \S+ (-?\d+)", open(args.def_file).read(), re.M)) / 1000
    core_width = die_width - 2 * core_lx
    core_area = core_width * (core_uy - core_ly)
    used = sum(sizes[c[0]][0] * sizes[c[0]][1] for c in components.values()
               if c[0] in sizes and not c[0].startswith(("FILLER", "DECAP")))
    utilization = used / core_area
    check(utilization_band[0] <= utilization <= utilization_band[1],
          f"utilization {utilization:.3f} within {utilization_band[0]} to {utilization_band[1]}")

    # Bank block. A bank of two macros has a low and a high half, named
    # by part, and each half is held to its own orientation.
    banks = {}
    for name, c in macros.items():
        match = re.search(r"u_col\[(\d)\]\.(?:\w+\.)?u_bank_([ns])\.(?:u_ram_(lo|hi))?", name)
        if match:
            banks[(int(match.group(1)), match.group(2), match.group(3) or "")] = name
    parts = ["lo", "hi"] if len(targets["north_orient"]) == 8 else [""]
    places = [(column, part) for column in range(4) for part in parts]
    check(len(banks) == 8 * len(parts), f"{len(banks)} feature {'banks' if parts == [''] else 'bank macros'} found")
    for index, (column, part) in enumerate(places):
        label = f"{column}{' ' + part if part else ''}"
        north, south = boxes[banks[(column, "n", part)]], boxes[banks[(column, "s", part)]]
        north_orient = macros[banks[(column, "n", part)]][3]
        south_orient = macros[banks[(column, "s", part)]][3]
        north_wanted = targets["north_orient"][index]
        south_wanted = targets["south_orient"][index]
        check(abs(north[3] - core_uy) < FLUSH, f"bank n{label} flush with the north core edge")
        check(abs(south[1] - core_ly) < FLUSH, f"bank s{label} flush with the south core edge")
        check(abs(north[0] - south[0]) < 0.01, f"column {label} stacks bank n{label} over s{label}")
        check(north_orient == north_wanted,
              f"bank n{label} is {north_orient}: pins {PIN_FACING[north_wanted]}, rd_out to the centre")
        check(south_orient == south_wanted,
              f"bank s{label} is {south_orient}: pins {PIN_FACING[south_wanted]}, rd_out to the centre")
    lefts = [boxes[banks[(column, "n", part)]][0] for column, part in places]
    rights = [boxes[banks[(column, "n", part)]][2] for column, part in places]
    check(lefts == sorted(lefts), "columns 0 to 3 run west to east")
    if parts == [""]:
        channel_a, channel_b = lefts[1] - rights[0], lefts[3] - rights[2]
        check(channel_a > 10 and channel_b > 10, f"channels A and B are {channel_a:.2f} and {channel_b:.2f} um wide")
    else:
        channels = [lefts[index + 1] - rights[index] for index in range(0, 8, 2)]
        check(min(channels) > 8, "bank channels 0 to 3 are " + ", ".join(f"{w:.2f}" for w in channels) + " um wide")
    centre = (die[0] + die[2]) / 2
    block_lx, block_ux = lefts[0], rights[-1]
    check(abs((block_lx + block_ux) / 2 - centre) < 1.0, "bank block in the middle")

    contexts = [name for name in macros if re.search(r"u_ctx\d\.", name)]
    check(len(contexts) == 2, f"{len(contexts)} context macros found")
    for name in contexts:
        box = boxes[name]
        check(box[2] < block_lx and abs(box[3] - core_uy) < FLUSH, f"{name} in the northwest, flush north")

    # Die, core and macros at the plan's places
    if targets["at_plan"]:
        if not args.plan:
            sys.exit("FAIL  the targets hold the macros to the plan, and no --plan is given")
        try:
            plan = json.load(open(args.plan))
            plan_die, plan_core = plan["die"], plan["core"]
            plan_macros = {entry["name"]: (entry["x"], entry["y"], PLAN_ORIENT[entry["orient"]])
                           for entry in plan["macros"]}
        except (OSError, ValueError, KeyError, TypeError) as error:
            sys.exit(f"FAIL  plan {args.plan}: {error!r}")
        core = (core_lx, core_ly, die[2] - core_lx, core_uy)
        check(all(abs(a - b) < 0.001 for a, b in zip(die + list(core), plan_die + plan_core)),
              f"die {die_width:.2f} x {die_height:.2f} um and core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um "
              f"as the plan's ({args.plan})")
        off = [name for name, (x, y, orient) in plan_macros.items()
               if name not in macros or abs(macros[name][1] - x) > 0.001 or abs(macros[name][2] - y) > 0.001
               or macros[name][3] != orient]
        at_place = len(plan_macros) - len(off)
        off += sorted(set(macros) - set(plan_macros))
        first = ""
        if off:
            name = off[0]
            placed = f"{macros[name][1]:.3f} {macros[name][2]:.3f} {macros[name][3]}" if name in macros else "missing"
            planned = f"{plan_macros[name][0]:.3f} {plan_macros[name][1]:.3f} {plan_macros[name][2]}" \
                if name in plan_macros else "none"
            first = f" (first: {name} at {placed}, plan {planned})"
        check(not off, f"{at_place} of {len(plan_macros)} macros at the plan's places and orientations" + first)

    # Keep-outs: no cell in a macro or a blockage
    inside = 0
    for name, c in cells.items():
        if c[0] not in sizes:
            continue
        x, y = c[1] + sizes[c[0]][0] / 2, c[2] + sizes[c[0]][1] / 2
        for box in list(boxes.values()) + blockages:
            if box[0] < x < box[2] and box[1] < y < box[3]:
                inside += 1
    check(inside == 0, f"{inside} cells inside macros or placement blockages")
    check(len(blockages) >= 2, f"{len(blockages)} placement blockages")

    # Pin sides
    def edge(x, y):
        if abs(y - die[3]) < 1:
            return "top"
        if abs(y - die[1]) < 1:
            return "bottom"
        if abs(x - die[0]) < 1:
            return "left"
        return "right"

    east_lx = block_ux
    if targets["pin_spans"] == "plan":
        # Pins that keep release 1.2's places keep its spans, which the
        # plan holds, whatever the bank block's width.
        if not args.plan:
            sys.exit("FAIL  the targets take the pin spans from the plan, and no --plan is given")
        spans = {group["interface"]: group["span"] for group in json.load(open(args.plan))["pins"]}
        block_lx, east_lx = spans["fill west"][0], spans["output"][0]
        block_ux = spans["fill east"][1]
    rules = [
        (r"q_", "top", die[0], block_lx),
        (r"fill_", "top", block_lx, block_ux),
        (r"(clk|rst_n)$", "top", centre - 3, centre + 3),
        (r"ring_", "top", east_lx, die[2]),
        (r"out_", "bottom", east_lx, die[2]),
        (r"(scan_|test_mode)", "bottom", die[0], block_lx),
        (r"act_w_", "left", die[1], die[3]),
        (r"act_e_", "right", die[1], die[3]),
    ]
    for pattern, side, low, high in rules:
        group = [(name, p) for name, p in pins.items() if re.match(pattern, name) and p[3] == "SIGNAL"]
        wrong = [name for name, (x, y, layer, _) in group
                 if x is None or edge(x, y) != side or not low <= (x if side in ("top", "bottom") else y) <= high]
        check(group and not wrong, f"{len(group)} {pattern} pins on the {side} edge within {low:.1f} to {high:.1f}"
              + (f" (first misplaced: {wrong[0]})" if wrong else ""))

    # Routing layers
    config = open(args.config).read()
    low = re.search(r"MIN_ROUTING_LAYER\s*=\s*(\S+)", config).group(1)
    high = re.search(r"MAX_ROUTING_LAYER\s*=\s*(\S+)", config).group(1)
    check((low, high) == SIGNAL_LAYERS, f"signal routing {low} to {high}")
    signal_layers = {p[2] for p in pins.values() if p[3] == "SIGNAL"}
    check(all(int(layer[1:]) <= 7 for layer in signal_layers if layer), f"signal pins on {sorted(signal_layers)}")
    supply_layers = {p[2] for p in pins.values() if p[3] in ("POWER", "GROUND")}
    check(supply_layers == {SUPPLY_LAYER}, f"supply pins on {sorted(supply_layers)}")
    grid_layers = set(re.findall(r"(?:ROUTED|NEW|FIXED) (M\d)", " ".join(special)))
    check({"M1", "M5", "M6", "M7", "M8", "M9"} <= grid_layers, f"power grid on {sorted(grid_layers)}")

    # Scan chains
    chains = []
    for line in open(args.chains):
        if line.startswith("chain "):
            chains.append([])
        elif line.strip() and not line.startswith("#"):
            chains[-1].append(line.strip().replace("\\", ""))
    check(len(chains) == 8, f"{len(chains)} scan chains")
    compute = [len(chain) for chain in chains[:7]]
    check(max(compute) <= (1 + CHAIN_SPREAD) * min(compute),
          f"chains 0 to 6 hold {min(compute)} to {max(compute)} flops, within 10%")

    pin_nets = defaultdict(set)
    for net, members in nets.items():
        for member in members:
            pin_nets[member].add(net)

    # Pins a net reaches with its own polarity, through the buffers and
    # inverter pairs that repair adds
    def reached(net):
        found, todo, seen = set(), [(net, 0)], set()
        while todo:
            net, inverted = todo.pop()
            if (net, inverted) in seen:
                continue
            seen.add((net, inverted))
            for inst, pin in nets.get(net, []):
                if not inverted:
                    found.add((inst, pin))
                master = components.get(inst, ("",))[0]
                if pin == "A" and master.startswith(("BUF", "HB", "INV", "CKINVDC")):
                    flip = inverted ^ master.startswith(("INV", "CKINVDC"))
                    todo.extend((out, flip) for out in pin_nets[(inst, "Y")])
        return found

    stitched = True
    for index, chain in enumerate(chains):
        previous = ("PIN", f"scan_in[{index}]")
        for inst in chain + [("PIN", f"scan_out[{index}]")]:
            target = inst if isinstance(inst, tuple) else (inst, "SI")
            if not any(target in reached(net) for net in pin_nets[previous]):
                stitched = False
            previous = (inst, "QN") if isinstance(inst, str) else None
        if chain and re.search(r"\.meta\$", chain[-1]):
            stitched = False
    check(stitched, "every chain runs scan_in[i], SI to QN, scan_out[i], and ends on no synchronizer")

    # Clock domains of the chains, traced through clock gates and buffers
    driver = {}
    for net, members in nets.items():
        for inst, pin in members:
            if pin in ("Y", "GCLK") or inst == "PIN":
                driver[net] = (inst, pin)

    def clock_root(inst):
        for _ in range(64):
            net = next(iter(pin_nets[(inst, "CLK")] or pin_nets[(inst, "A")]), None)
            if net is None:
                return None
            source = driver.get(net)
            if source is None:
                return None
            if source[0] == "PIN":
                return net if net in ("clk", "ring_clk") else source[1]
            inst = source[0]
        return None

    domains = [{clock_root(inst) for inst in chain[:50]} for chain in chains]
    check(all(d == {"clk"} for d in domains[:7]) and domains[7] == {"ring_clk"},
          "chains 0 to 6 on clk, chain 7 on ring_clk")

    # Spare flops stay out of the chains.
    scan_flops = {name for name, c in cells.items() if c[0].startswith("SDFH") and not name.startswith("spare_")}
    spare_flops = {name for name, c in cells.items() if c[0].startswith("SDFH") and name.startswith("spare_")}
    chained = {inst for chain in chains for inst in chain}
    check(scan_flops == chained, f"{len(chained)} of {len(scan_flops)} scan flops in chains")
    check(not spare_flops & chained, f"{len(spare_flops)} spare flops, none in a chain")
    plain = [name for name, c in cells.items() if c[0].startswith("DFF")]
    check(all(re.search(r"\.(meta|q|held|logic_reset)\$", name) for name in plain),
          f"{len(plain)} plain flops, all synchronizer stages")

    print(f"\n{len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
