#!/usr/bin/env python3
# ============================================================================
# check_spares.py: spare cells of the layout, tied or as patched
# ============================================================================

import argparse
import math
import re
import sys
from collections import defaultdict

SHARE = (1.0, 2.0)
OTHER_CELLS = ("TAPCELL", "FILLER", "DECAP", "FILLERxp5")
NEW_NET = "eco_"

failures = []


def check(condition, message):
    if not condition:
        failures.append(message)
    print(("ok    " if condition else "FAIL  ") + message)


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

    def section(name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        if not match:
            sys.exit(f"check_spares: {path} has no {name} section")
        return [entry.strip() for entry in match.group(1).split(";")]

    components = {}
    for entry in section("COMPONENTS"):
        if not entry.startswith("-"):
            continue
        match = re.match(r"- (\S+) (\S+)\s+(?:\+ SOURCE \w+\s+)?\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if not match:
            sys.exit(f"check_spares: unread component line: {entry[:80]}")
        name, master, status, x, y, orient = match.groups()
        components[name.replace("\\", "")] = (master, status, int(x) / units, int(y) / units)

    nets = {}
    for entry in section("NETS"):
        name = re.match(r"- (\S+)", entry)
        if name:
            # Connections come before the first property, the routes after it
            connections = re.split(r"\s\+ ", entry, maxsplit=1)[0]
            nets[name.group(1).replace("\\", "")] = [
                (inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", connections)]
    return components, nets


def read_lef(paths):
    """Cell sizes and signal pin directions"""
    sizes, directions = {}, {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            sizes.setdefault(name, (float(size.group(1)), float(size.group(2))))
            pins = {}
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1", body, re.M | re.S):
                use = re.search(r"USE\s+(\w+)", pin_body)
                if use and use.group(1) in ("POWER", "GROUND"):
                    continue
                pins[pin] = re.search(r"DIRECTION\s+(\w+)", pin_body).group(1)
            directions.setdefault(name, pins)
    return sizes, directions


def read_mix(path):
    """Spare masters by kind, from the flow script that creates them"""
    text = open(path).read()
    block = re.search(r"^set mix \{(.*?)^\}", text, re.M | re.S)
    tie = re.search(r"^set tie_master (\S+)", text, re.M)
    if not block or not tie:
        sys.exit(f"check_spares: no mix or tie master in {path}")
    mix = {}
    for master, kind, count in re.findall(r"^\s*(\S+)\s+(\w+)\s+(\d+)\s*$", block.group(1), re.M):
        for index in range(1, int(count) + 1):
            mix[f"{kind}{index}"] = master
    return mix, tie.group(1)


def read_chains(path):
    """Scan chain of each flop"""
    chained, chain = {}, None
    for line in open(path):
        header = re.match(r"chain (\d+)", line)
        if header:
            chain = int(header.group(1))
        elif line.strip() and not line.startswith("#"):
            chained[line.strip().replace("\\", "")] = chain
    return chained


def read_netlist(path, named=()):
    """Spare instances and the named others of a Verilog netlist: master and
    pin to net"""
    text = open(path).read()
    instances = {}
    for master, name, body in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        name = name.replace("\\", "")
        if name.startswith("spare_") or name in named:
            pins = re.findall(r"\.(\w+)\s*\(\s*([^()\s]*)\s*\)", body)
            instances[name] = (master, {pin: net.replace("\\", "") for pin, net in pins})
    return instances


def read_patch(path):
    """Rows of a patch plan: instance, pin and net, with their line numbers"""
    rows, unread = [], []
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if len(fields) == 3:
            rows.append((number, *fields))
        else:
            unread.append((number, line.strip()))
    return rows, unread


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--mix", default="flow/spares.tcl")
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--patch")
    args = parser.parse_args()

    # Patch plan
    planned, rows = {}, []
    if args.patch:
        try:
            rows, unread = read_patch(args.patch)
        except OSError as error:
            print(f"FAIL  patch plan {args.patch} cannot be read: {error.strerror}")
            return 1
        for number, line in unread:
            check(False, f"{args.patch} line {number} is not instance, pin and net: {line}")
        for number, instance, pin, net in rows:
            if (instance, pin) in planned:
                check(False, f"{args.patch} line {number} connects {instance} {pin} a second time")
            planned[(instance, pin)] = net
        check(rows, f"{len(rows)} connections in {args.patch}")
    used = {instance for instance, _ in planned if instance.startswith("spare_")}

    components, nets = read_def(args.def_file)
    sizes, directions = read_lef(args.lef)
    mix, tie_master = read_mix(args.mix)
    chained = read_chains(args.chains)
    netlist = read_netlist(args.netlist, {instance for instance, _ in planned})
    reach = float(re.search(r"SPARE_REACH\s*=\s*(\S+)", open(args.config).read()).group(1))

    pin_net = {}
    for net, members in nets.items():
        for member in members:
            pin_net[member] = net

    clusters = defaultdict(dict)
    for name in components:
        match = re.match(r"(spare_c\d+)_(\w+)$", name)
        if match:
            clusters[match.group(1)][match.group(2)] = name
        elif name.startswith("spare_"):
            check(False, f"{name} is named as a spare but belongs to no cluster")
    check(clusters, f"{len(clusters)} spare clusters in the layout")

    # Each cluster holds the planned masters, fixed where they were put
    spares = []
    for cluster, members in sorted(clusters.items()):
        expected = dict(mix, tie=tie_master)
        missing = sorted(set(expected) - set(members))
        extra = sorted(set(members) - set(expected))
        check(not missing and not extra, f"{cluster} holds {len(members)} cells"
              + (f", missing {' '.join(missing)}" if missing else "") + (f", extra {' '.join(extra)}" if extra else ""))
        for kind, name in members.items():
            master, status, _, _ = components[name]
            if kind in expected and master != expected[kind]:
                check(False, f"{name} is {master}, planned {expected[kind]}: resized")
            if status != "FIXED":
                check(False, f"{name} is {status}, not FIXED")
            if kind != "tie":
                spares.append(name)

    # Plan rows name cells and pins of the layout
    differences = []

    def differ(message):
        differences.append(message)
        check(False, message)

    for instance in sorted({instance for instance, _ in planned}):
        if instance not in components:
            differ(f"{instance} of the plan is not in the layout")
        elif instance.startswith("spare_") and instance not in spares:
            differ(f"{instance} of the plan is no spare gate or flop")
    for (instance, pin), net in sorted(planned.items()):
        if instance in components and pin not in directions.get(components[instance][0], {}):
            differ(f"{instance} of the plan has no pin {pin}")

    # Spare pins, tied and open or as planned
    unlisted = "unlisted " if args.patch else ""
    driving, floating, chain_members = [], [], []
    for name in spares:
        master = components[name][0]
        cluster, kind = re.match(r"(spare_c\d+)_(\w+)", name).groups()
        tie_net = f"{cluster}_low"
        for pin, direction in directions.get(master, {}).items():
            net = pin_net.get((name, pin))
            if (name, pin) in planned:
                if net != planned[(name, pin)]:
                    differ(f"{name} {pin} on {net or 'no net'}, planned {planned[(name, pin)]}: "
                           "not connected as the plan says")
            elif name in used:
                if direction == "OUTPUT" and net is not None:
                    differ(f"{name} {pin} drives {net}, which the plan does not name")
                elif direction == "INPUT" and net != tie_net:
                    differ(f"{name} {pin} on {net or 'no net'}, not {tie_net}: unplanned input of a used spare")
            elif direction == "OUTPUT" and net is not None:
                driving.append(f"{name} {pin} drives {net}")
            elif direction == "INPUT" and net != tie_net:
                floating.append(f"{name} {pin} on {net or 'no net'}, not {tie_net}")
        if name in used and kind.rstrip("0123456789") == "flop":
            if name in chained:
                check(True, f"{name} in scan chain {chained[name]}")
            else:
                differ(f"{name} is a planned flop in no scan chain")
        elif name in chained:
            chain_members.append(name)
    check(not driving, f"no {unlisted}spare output drives a net"
          + (f" (first: {driving[0]}, {len(driving)} in all)" if driving else ""))
    check(not floating, f"every {unlisted}spare input is tied"
          + (f" (first: {floating[0]}, {len(floating)} in all)" if floating else ""))
    check(not chain_members, "no spare in a scan chain" + (" but the planned flops" if args.patch else "")
          + (f" (first: {chain_members[0]})" if chain_members else ""))

    # Rewired pins of logic cells
    for (instance, pin), net in sorted(planned.items()):
        if instance.startswith("spare_") or instance not in components:
            continue
        found = pin_net.get((instance, pin))
        if found != net and pin in directions.get(components[instance][0], {}):
            differ(f"{instance} {pin} on {found or 'no net'}, planned {net}: not connected as the plan says")

    # New nets join exactly the planned pins
    for net in sorted({net for net in planned.values() if net.startswith(NEW_NET)}):
        members = {member for member, value in planned.items() if value == net}
        for instance, pin in sorted(set(nets.get(net, [])) - members):
            differ(f"{net} also reaches {instance} {pin}, which the plan does not name")

    # Each tie net joins its own tie cell to its own cluster's inputs
    foreign = []
    for cluster in clusters:
        members = nets.get(f"{cluster}_low", [])
        if (f"{cluster}_tie", "L") not in members:
            foreign.append(f"{cluster}_low has no tie cell")
        foreign += [f"{cluster}_low reaches {inst} {pin}" for inst, pin in members if not inst.startswith(f"{cluster}_")]
    check(not foreign, "tie nets stay inside their clusters" + (f" (first: {foreign[0]})" if foreign else ""))

    # The netlist agrees with the layout
    netlist_spares = [name for name in netlist if name.startswith("spare_")]
    mismatch = [name for name in clusters_names(clusters) if name not in netlist or netlist[name][0] != components[name][0]]
    mismatch += [name for name in netlist_spares if name not in components]
    check(not mismatch, f"{len(netlist_spares)} spare cells in the netlist, same masters as the layout"
          + (f" (first difference: {mismatch[0]})" if mismatch else ""))
    connected = [f"{name} {pin} on {net}" for name in spares if name in netlist
                 for pin, net in netlist[name][1].items()
                 if net and (name, pin) not in planned
                 and directions.get(netlist[name][0], {}).get(pin) == "OUTPUT"]
    check(not connected, f"no {unlisted}spare output connected in the netlist"
          + (f" (first: {connected[0]})" if connected else ""))
    for (instance, pin), net in sorted(planned.items()):
        if instance not in netlist:
            if instance in components:
                differ(f"{instance} of the plan is not in the netlist")
            continue
        found = netlist[instance][1].get(pin)
        if found != net and pin in directions.get(netlist[instance][0], {}):
            differ(f"netlist {instance} {pin} on {found or 'no net'}, planned {net}: not connected as the plan says")

    # Used spares against the plan
    if args.patch:
        listed = used & set(spares)
        taken = {re.match(r"(spare_c\d+)_", name).group(1) for name in listed}
        count = f"{len(listed)} of {len(spares)} in {len(taken)} clusters"
        noun = "difference" if len(differences) == 1 else "differences"
        check(not differences, f"spares used {count}, as planned" if not differences
              else f"spares planned {count}, {len(differences)} {noun} from the plan")

    # Every logic cell has a cluster within reach
    centres = []
    for members in clusters.values():
        boxes = [footprint(components[name], sizes) for name in members.values()]
        centres.append(((min(b[0] for b in boxes) + max(b[2] for b in boxes)) / 2,
                        (min(b[1] for b in boxes) + max(b[3] for b in boxes)) / 2))
    logic = [(name, component) for name, component in components.items()
             if not name.startswith("spare_") and not component[0].startswith(OTHER_CELLS)
             and component[0] in sizes and sizes[component[0]][1] < 1.0]
    farthest, farthest_name = 0.0, ""
    for name, component in logic:
        x0, y0, x1, y1 = footprint(component, sizes)
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
        nearest = min(math.hypot(x - cx, y - cy) for cx, cy in centres) if centres else math.inf
        if nearest > farthest:
            farthest, farthest_name = nearest, name
    check(farthest <= reach, f"every logic cell within {farthest:.1f} um of a cluster (limit {reach:.1f}, farthest {farthest_name})")

    # Share of the placed cells
    placed = len(logic) + len(spares) + len(clusters)
    share = 100.0 * len(spares) / placed
    check(SHARE[0] <= share <= SHARE[1],
          f"{len(spares)} spares and {len(clusters)} tie cells, spares {share:.2f}% of {placed} placed cells")

    print(f"\n{len(failures)} failed")
    return 1 if failures else 0


def clusters_names(clusters):
    return [name for members in clusters.values() for name in members.values()]


def footprint(component, sizes):
    master, _, x, y = component
    width, height = sizes[master]
    return (x, y, x + width, y + height)


if __name__ == "__main__":
    sys.exit(main())
