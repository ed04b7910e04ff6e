#!/usr/bin/env python3
# ============================================================================
# power_groups.py: sign-off power of a layout by group
# ============================================================================

import argparse
import gzip
import json
import os
import re
import sys
import tomllib

parser = argparse.ArgumentParser()
parser.add_argument("--power", nargs="+", required=True, help="instances.tsv of each layout")
parser.add_argument("--netlist", nargs="+", required=True, help="final netlist of each layout")
parser.add_argument("--activity", nargs="+", required=True, help="activity.tcl of each layout")
parser.add_argument("--report", nargs="+", required=True, help="sign-off report.json of each layout")
parser.add_argument("--name", nargs="+", help="column title of each layout")
parser.add_argument("--limits", nargs="+", help="limits file of each layout, to check the fixed macro power")
parser.add_argument("--liberty", nargs="+", help="Liberty files (default: those of power.tcl beside instances.tsv)")
parser.add_argument("--clock-slew-ps", type=float, default=20.0, help="slew at register clock pins")
parser.add_argument("--registers", type=int, default=15, help="ungated register groups to list")
parser.add_argument("--macro-enables", nargs="+", default=["clk:ce_in", "rclk:ren_in", "wclk:wen_in"],
                    help="macro clock pin and the enable pin that marks its accesses")
parser.add_argument("--unit-floor-mw", type=float, default=0.01, help="units below this are pooled")
parser.add_argument("--tolerance-mw", type=float, default=0.1)
args = parser.parse_args()

layout_count = len(args.power)
for option in ("netlist", "activity", "report", "name", "limits"):
    given = getattr(args, option)
    if given is not None and len(given) != layout_count:
        sys.exit(f"power_groups: FAIL --{option} needs {layout_count} values, one for each --power")
names = args.name or [os.path.basename(os.path.dirname(os.path.dirname(os.path.abspath(path)))) for path in args.power]


def fail(reason):
    sys.exit(f"power_groups: FAIL {reason}")


def open_text(path):
    if not os.path.isfile(path):
        fail(f"{path} cannot be read")
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

UNIT_SCALE = {"f": 1e-15, "p": 1e-12, "n": 1e-9, "u": 1e-6, "m": 1e-3, "": 1.0}


def unit_value(text, base):
    match = re.fullmatch(r"\s*\"?\s*([0-9.]+)\s*([fpnum]?)" + base + r"\s*\"?\s*", text, re.IGNORECASE)
    if not match:
        return None
    return float(match.group(1)) * UNIT_SCALE[match.group(2).lower()]


def numbers(text):
    return [float(value) for value in re.findall(r"-?[0-9.]+(?:[eE][-+]?[0-9]+)?", text)]


def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        capacitance = None
        voltage = 1.0
        time = None
        cell = None
        pin = None
        power = None
        table = None
        depth = 0
        cell_depth = pin_depth = power_depth = table_depth = None
        pending = ""
        with open_text(path) as stream:
            for raw in stream:
                line = raw.strip()
                if line.endswith("\\"):
                    pending += line[:-1] + " "
                    continue
                line = pending + line
                pending = ""
                if not line:
                    continue

                opens = line.count("{")
                closes = line.count("}")
                group = re.match(r"(\w+)\s*\(([^)]*)\)\s*\{", line)
                if group:
                    kind, argument = group.group(1), group.group(2).strip().strip('"')
                    if kind == "cell":
                        cell = None
                        if argument in wanted:
                            cell = {"pins": {}, "clock_pins": {}, "flop": False, "latch": False,
                                    "icg": False, "memory": False, "energy_unit": None, "time_unit": None}
                            cells[argument] = cell
                            cell_depth = depth
                    elif cell is not None and kind in ("pin", "bus") and pin is None:
                        pin = {"name": argument, "kind": kind, "direction": None, "clock": False, "power": []}
                        pin_depth = depth
                    elif cell is not None and kind in ("ff", "ff_bank"):
                        cell["flop"] = True
                    elif cell is not None and kind in ("latch", "latch_bank"):
                        cell["latch"] = True
                    elif cell is not None and kind == "memory":
                        cell["memory"] = True
                    elif pin is not None and kind == "internal_power":
                        power = {"when": None, "rise_power": None, "fall_power": None}
                        power_depth = depth
                    elif power is not None and kind in ("rise_power", "fall_power"):
                        table = {"kind": kind, "index": None, "values": None}
                        table_depth = depth
                elif line.startswith("capacitive_load_unit"):
                    value, unit = re.search(r"\(\s*([0-9.]+)\s*,\s*(\w+)\s*\)", line).groups()
                    capacitance = float(value) * UNIT_SCALE[unit[0].lower() if unit[0].lower() in "fpnum" else ""]
                elif line.startswith("voltage_unit"):
                    voltage = unit_value(line.split(":", 1)[1].rstrip(";"), "V")
                elif line.startswith("time_unit"):
                    time = unit_value(line.split(":", 1)[1].rstrip(";"), "s")
                elif cell is not None:
                    attribute = re.match(r"(\w+)\s*:\s*(.*?)\s*;?$", line)
                    values = re.match(r"(index_1|values)\s*\((.*)\)\s*;?$", line)
                    if table is not None and values:
                        table["index" if values.group(1) == "index_1" else "values"] = numbers(values.group(2))
                    elif power is not None and attribute and attribute.group(1) == "when":
                        power["when"] = attribute.group(2).strip('"')
                    elif pin is not None and attribute and attribute.group(1) == "direction":
                        pin["direction"] = attribute.group(2)
                    elif pin is not None and attribute and attribute.group(1) == "clock":
                        pin["clock"] = attribute.group(2) == "true"
                    elif attribute and attribute.group(1) == "clock_gating_integrated_cell":
                        cell["icg"] = True

                depth += opens - closes
                if table is not None and depth <= table_depth:
                    power[table["kind"]] = table
                    table = None
                if power is not None and depth <= power_depth:
                    pin["power"].append(power)
                    power = None
                if pin is not None and depth <= pin_depth:
                    cell["pins"][pin["name"]] = pin["direction"]
                    if pin["clock"] and pin["direction"] == "input":
                        cell["clock_pins"][pin["name"]] = pin["power"]
                    pin = None
                if cell is not None and depth <= cell_depth:
                    if capacitance is None or time is None:
                        fail(f"{path} gives no capacitance or time unit ahead of its cells")
                    cell["energy_unit"] = capacitance * voltage * voltage
                    cell["time_unit"] = time
                    cell = None
    return cells


def interpolate(table, slew):
    if table is None or not table["values"]:
        return 0.0
    values = table["values"]
    index = table["index"]
    if not index or len(values) == 1:
        return values[0]
    if slew <= index[0]:
        low = 0
    elif slew >= index[-1]:
        low = len(index) - 2
    else:
        low = max(position for position in range(len(index) - 1) if index[position] <= slew)
    fraction = (slew - index[low]) / (index[low + 1] - index[low])
    return values[low] + fraction * (values[low + 1] - values[low])


def when_probability(expression, duty_of):
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!*&+|^()']", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def either():
        value = both()
        while peek() in ("+", "|", "^"):
            operator = take()
            other = both()
            value = value + other - 2 * value * other if operator == "^" else value + other - value * other
        return value

    def both():
        value = single()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            value *= single()
        return value

    def single():
        token = take()
        if token == "!":
            return 1.0 - single()
        if token == "(":
            value = either()
            if take() != ")":
                raise ValueError(expression)
            result = value
        elif token in ("0", "1"):
            result = float(token)
        else:
            result = duty_of(token)
        while peek() == "'":
            take()
            result = 1.0 - result
        return result

    value = either()
    if position != len(tokens):
        raise ValueError(expression)
    return value


# Energy of one transition at a clock pin, summed as the power tool sums it:
# rise and fall averaged, every when-group weighted by the chance that its
# condition holds (pins taken as independent), and the groups of both supply
# pins added.
def pin_energy(cell, pin, slew_s, duty_of):
    energy = 0.0
    slew = slew_s / cell["time_unit"]
    for power in cell["clock_pins"][pin]:
        try:
            weight = 1.0 if power["when"] is None else when_probability(power["when"], duty_of)
        except (ValueError, IndexError):
            fail(f"cannot read the condition {power['when']} of pin {pin}")
        energy += weight * (interpolate(power["rise_power"], slew) + interpolate(power["fall_power"], slew)) / 2
    return energy * cell["energy_unit"]


# ----------------------------------------------------------------------------
# Netlist, power table, activity and report
# ----------------------------------------------------------------------------

def read_netlist(path):
    text = open_text(path).read()
    start = text.find("module ")
    if start < 0 or "endmodule" not in text:
        fail(f"{path} holds no module")
    ports = {}
    instances = {}
    for statement in text[start:text.rindex("endmodule")].split(";")[1:]:
        statement = statement.strip()
        declaration = re.match(r"(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)$", statement)
        if declaration:
            kind, high, low, name = declaration.groups()
            if kind == "wire":
                continue
            if high is None:
                ports[name] = kind
            else:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    ports[f"{name}[{bit}]"] = kind
            continue
        instance = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.DOTALL)
        if not instance:
            if statement.startswith("assign"):
                fail(f"{path} has assign statements, which this script does not follow")
            continue
        cell, name, body = instance.groups()
        connections = dict(re.findall(r"\.(\w+)\s*\(\s*([^()\s{}]*)\s*\)", body))
        for pin, bits in re.findall(r"\.(\w+)\s*\(\s*\{([^}]*)\}\s*\)", body):
            nets = [net.strip() for net in bits.split(",")]
            for position, net in enumerate(nets):
                connections[f"{pin}[{len(nets) - 1 - position}]"] = net
        instances[name.lstrip("\\")] = (cell, connections)
    if not instances:
        fail(f"{path} holds no instances")
    return ports, instances


def read_power(path):
    rows = []
    with open_text(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        expected = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
        if header != expected:
            fail(f"{path} does not start with the columns {' '.join(expected)}")
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path} line {number} has {len(fields)} fields")
            try:
                internal, switching, leakage, total = (float(value) for value in fields[2:])
            except ValueError:
                fail(f"{path} line {number} has a power that is not a number")
            if abs(internal + switching + leakage - total) > 1e-12 + 1e-6 * abs(total):
                fail(f"{path} line {number}: the parts do not add up to total_w")
            rows.append((fields[0], fields[1], internal, switching, leakage))
    if not rows:
        fail(f"{path} holds no instances")
    return rows


def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open_text(path) as stream:
        for line in stream:
            match = pattern.match(line)
            if match:
                activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        fail(f"{path} sets no activity")
    return activity


def read_report(path):
    try:
        figures = json.load(open_text(path))["figures"]
    except (ValueError, KeyError):
        fail(f"{path} is not a sign-off report with figures")
    needed = ["power_mw", "macro_power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
              "clock_power_mw", "sequential_power_mw", "workload_ns", "workload_energy_nj"]
    missing = [name for name in needed if not isinstance(figures.get(name), (int, float))]
    if missing:
        fail(f"{path} lacks the figures {', '.join(missing)}")
    return figures


def liberty_paths(power_path):
    folder = os.path.dirname(os.path.abspath(power_path))
    script = os.path.join(folder, "power.tcl")
    if not os.path.isfile(script):
        fail(f"{script} cannot be read, so give --liberty")
    match = re.search(r"set ::so::libs \[list (.*)\]", open(script).read())
    if not match:
        fail(f"{script} names no Liberty files")
    paths = []
    for path in re.findall(r'"([^"]+)"', match.group(1)):
        # The sign-off folder is rewritten by every run, so the copy kept
        # beside instances.tsv is the one that made it.
        local = os.path.join(folder, os.path.basename(path))
        paths.append(local if os.path.isfile(local) else path)
    return paths


# ----------------------------------------------------------------------------
# Groups of one layout
# ----------------------------------------------------------------------------

PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL|FILLERxp)")
DELAY_CELL = re.compile(r"^HB\d+xp\d+_")
BUFFER = re.compile(r"^(BUF|INV|HB|CKINV|CKBUF)")
MACRO_ENABLES = dict(pair.split(":", 1) for pair in args.macro_enables)
REPAIR_NAMES = ("hold", "rebuffer", "split", "input", "output", "load_slew")


def direction(cell, pin):
    return cell["pins"].get(re.sub(r"\[\d+\]$", "", pin))


def unit_of(path):
    parts = path.split(".")
    if len(parts) == 1:
        return "spare cells" if path.startswith("spare_") else "top"
    unit = [parts[0]]
    for part in parts[1:-1]:
        unit.append(re.sub(r"\[\d+\]", "[*]", part))
        if part.startswith("u_"):
            return ".".join(unit)
    return parts[0]


def register_of(path):
    base = re.sub(r"\$.*$", "", path)
    return re.sub(r"(\[\d+\])+$", "", base)


def analyse(index):
    power_path = args.power[index]
    rows = read_power(power_path)
    ports, instances = read_netlist(args.netlist[index])
    activity = read_activity(args.activity[index])
    figures = read_report(args.report[index])

    cell_names = {row[1] for row in rows} | {cell for cell, _ in instances.values()}
    libraries = args.liberty or liberty_paths(power_path)
    liberty = read_liberty(libraries, cell_names)
    logic_cells = {cell for name, cell, *_ in rows if not PHYSICAL.match(cell)}
    unknown = sorted(logic_cells - set(liberty))
    if unknown:
        fail(f"no Liberty for the cells {', '.join(unknown[:5])}")

    listed = {row[0] for row in rows}
    absent = [name for name in instances if name not in listed]
    if absent:
        fail(f"{len(absent)} netlist instances are not in {power_path}, such as {absent[0]}")

    # nets, their drivers and their loads
    driver = {}
    loads = {}
    for name, kind in ports.items():
        if kind == "input":
            driver[name] = ("port", name)
        else:
            loads.setdefault(name, []).append(("port", name))
    for name, (cell, connections) in instances.items():
        for pin, net in connections.items():
            if not net:
                continue
            if cell in liberty and direction(liberty[cell], pin) == "output":
                driver[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))

    def single_input(name):
        cell, connections = instances[name]
        inputs = [pin for pin, kind in liberty[cell]["pins"].items() if kind == "input"]
        return connections.get(inputs[0]) if len(inputs) == 1 else None

    # clock source of clock nets
    origin = {}
    clock_cells = {}

    def clock_origin(net):
        chain = []
        while net not in origin:
            source = driver.get(net)
            if source is None:
                origin[net] = ("undriven", None)
                break
            if source[0] == "port":
                origin[net] = (source[1], None)
                break
            cell = instances[source[0]][0]
            if liberty[cell]["icg"]:
                domain = clock_origin(instances[source[0]][1][next(iter(liberty[cell]["clock_pins"]))])[0]
                origin[net] = (domain, source[0])
                break
            upstream = single_input(source[0]) if BUFFER.match(cell) else None
            if upstream is None:
                origin[net] = ("tie cells" if cell.startswith("TIE") else "logic", None)
                break
            chain.append((net, source[0]))
            net = upstream
        for step, name in reversed(chain):
            origin[step] = origin[net]
            clock_cells[name] = origin[net]
        return origin[net]

    for name, (cell, connections) in instances.items():
        for pin in liberty.get(cell, {}).get("clock_pins", {}):
            if connections.get(pin):
                clock_origin(connections[pin])
    for name, (cell, connections) in instances.items():
        if name.startswith("clkbuf") and name not in clock_cells:
            net = single_input(name)
            clock_cells[name] = clock_origin(net) if net else ("undriven", None)

    # pass-through bus, port to port
    west = {name for name in instances if name.startswith("u_pass.west_stage")}
    east = {name for name in instances if name.startswith("u_pass.east_stage")}
    if len(west) != len(east) or not west:
        fail(f"the netlist has {len(west)} west and {len(east)} east pass-through flops")
    bus_cells = {}

    def bus_walk(net, targets, seen, segment):
        reached = False
        for name, pin in loads.get(net, []):
            if name == "port":
                reached |= pin.startswith("act_e_data") and "port" in targets
            elif name in targets and pin == "D":
                reached = True
            elif name not in seen and BUFFER.match(instances[name][0]):
                seen.add(name)
                output = [net for pin, net in instances[name][1].items()
                          if direction(liberty[instances[name][0]], pin) == "output"]
                if output and bus_walk(output[0], targets, seen, segment):
                    bus_cells[name] = segment
                    reached = True
        return reached

    for port in ports:
        if port.startswith("act_w_data"):
            if not bus_walk(port, west, set(), "west ports to west stage"):
                fail(f"{port} reaches no west pass-through stage")
    for stage, targets, segment in ((west, east, "west stage to east stage"),
                                    (east, {"port"}, "east stage to east ports")):
        for name in stage:
            output = instances[name][1].get("QN") or instances[name][1].get("Q")
            if not bus_walk(output, targets, set(), segment):
                fail(f"{name} reaches no next stage")

    # fixed macro power beyond Liberty
    macro_names = {name for name, cell, *_ in rows if liberty.get(cell, {}).get("memory")}
    macro_liberty_mw = sum(sum(row[2:]) for row in rows if row[0] in macro_names) * 1e3
    fixed_mw = figures["macro_power_mw"] - macro_liberty_mw
    limits_mw = None
    if args.limits:
        path = args.limits[index]
        try:
            with open(path, "rb") as stream:
                per_macro = tomllib.load(stream)["power"]["macro_mw"]
        except (OSError, tomllib.TOMLDecodeError, KeyError):
            fail(f"{path} has no [power.macro_mw] section")
        limits_mw = 0.0
        for name in macro_names:
            cell = next(row[1] for row in rows if row[0] == name)
            if cell not in per_macro:
                fail(f"{path} gives no fixed power for {cell}")
            limits_mw += per_macro[cell]

    groups = {}
    counts = {}
    members = {}
    registers = {}
    delay_cells = {}
    macro_clocks = {}
    clock_sources = {}
    calibration = [0.0, 0.0, 0]
    missing_duty = set()
    slew = args.clock_slew_ps * 1e-12
    leakage = {"macros": 0.0, "standard cells": 0.0}
    clock_network_mw = 0.0
    flops_mw = 0.0

    def add(instance, section, row, value_w, count=1):
        key = (section, row)
        groups[key] = groups.get(key, 0.0) + value_w * 1e3
        counts[key] = counts.get(key, 0) + count
        if instance:
            members.setdefault(section, set()).add(instance)

    def density(pin):
        if pin not in activity:
            fail(f"no activity for {pin}")
        return activity[pin][0]

    def source_kind(name):
        seen = set()
        while name not in seen:
            seen.add(name)
            net = single_input(name)
            source = driver.get(net)
            if source is None:
                return "undriven"
            if source[0] == "port":
                return "input ports"
            cell = liberty[instances[source[0]][0]]
            if cell["flop"] or cell["latch"]:
                return "registers"
            if cell["memory"]:
                return "macros"
            if not BUFFER.match(instances[source[0]][0]):
                return "ties" if instances[source[0]][0].startswith("TIE") else "logic"
            name = source[0]
        return "logic"

    def load_kinds(name, seen):
        cell, connections = instances[name]
        kinds = set()
        for pin, net in connections.items():
            if direction(liberty[cell], pin) != "output":
                continue
            for load, load_pin in loads.get(net, []):
                if load == "port":
                    kinds.add("output ports")
                    continue
                load_cell = liberty[instances[load][0]]
                if load_cell["memory"]:
                    kinds.add("macro inputs")
                elif load_cell["flop"] or load_cell["latch"]:
                    kinds.add("scan inputs" if load_pin in ("SI", "SE") else "register data inputs")
                elif BUFFER.match(instances[load][0]) and load not in seen:
                    seen.add(load)
                    kinds |= load_kinds(load, seen)
                else:
                    kinds.add("logic")
        return kinds

    for name, cell, internal, switching, leak in rows:
        dynamic = internal + switching
        if PHYSICAL.match(cell) and cell not in liberty:
            if dynamic + leak:
                fail(f"{name} ({cell}) has power but no Liberty")
            continue
        info = liberty[cell]
        leakage["macros" if info["memory"] else "standard cells"] += leak * 1e3
        if name not in instances:
            fail(f"{name} of {power_path} is not in the netlist")

        def duty_of(pin):
            key = f"{name}.{pin}"
            if key not in activity:
                missing_duty.add(key)
                return 0.5
            return activity[key][1]

        # macros
        if info["memory"]:
            clock_w = 0.0
            for pin in info["clock_pins"]:
                pin_w = pin_energy(info, pin, slew, duty_of) * density(f"{name}.{pin}")
                clock_w += pin_w
                enable = MACRO_ENABLES.get(pin)
                if enable is None or f"{name}.{enable}" not in activity:
                    fail(f"{name}.{pin} has no enable with activity (see --macro-enables)")
                entry = macro_clocks.setdefault((cell, pin, enable), {"pins": 0, "mw": 0.0, "gated_mw": 0.0})
                entry["pins"] += 1
                entry["mw"] += pin_w * 1e3
                entry["gated_mw"] += pin_w * 1e3 * activity[f"{name}.{enable}"][1]
            add(name, "Macros", "clock pins (clk, rclk, wclk)", clock_w, len(info["clock_pins"]))
            add(name, "Macros", "other Liberty power", dynamic - clock_w)
            continue

        # clock tree and clock gates
        if name in clock_cells or name.startswith("clkbuf") or info["icg"]:
            clock_network_mw += (dynamic + leak) * 1e3
            if info["icg"]:
                domain = clock_origin(instances[name][1][next(iter(info["clock_pins"]))])[0]
                add(name, "Clock network", f"clock gates, {domain}", dynamic)
            else:
                domain, gate = clock_cells.get(name, ("undriven", None))
                kind = "tree buffers" if name.startswith("clkbuf") else "other buffers on clock nets"
                branch = "behind clock gates" if gate else "root"
                output = instances[name][1].get("Y")
                sinks = loads.get(output, [])
                if sinks and all(load != "port" and pin in liberty[instances[load][0]]["clock_pins"]
                                 and liberty[instances[load][0]]["memory"] for load, pin in sinks):
                    branch = "macro clock leaves"
                add(name, "Clock network", f"{kind}, {domain}, {branch}", dynamic)
            continue

        # registers
        if info["flop"] or info["latch"]:
            flops_mw += (dynamic + leak) * 1e3
            clock_pin = next(iter(info["clock_pins"]))
            clock_net = instances[name][1].get(clock_pin)
            domain, gate = clock_origin(clock_net) if clock_net else ("unconnected", None)
            clock_sources[domain] = clock_sources.get(domain, 0) + 1
            rate = density(f"{name}.{clock_pin}")
            clock_w = pin_energy(info, clock_pin, slew, duty_of) * rate
            data_pins = [pin for pin in info["pins"] if pin != clock_pin and instances[name][1].get(pin)]
            if rate > 0 and all(activity.get(f"{name}.{pin}", (1, 0))[0] == 0 for pin in data_pins):
                calibration[0] += clock_w * 1e3
                calibration[1] += internal * 1e3
                calibration[2] += 1
            if name in west or name in east:
                add(name, "Pass-through stages", "flop clock pins", clock_w)
                add(name, "Pass-through stages", "flops less clock pins", dynamic - clock_w)
            else:
                add(name, f"Register clock pins, {'gated' if gate else 'ungated'}", unit_of(name), clock_w)
                add(name, "Registers less clock pins", "", dynamic - clock_w)
            if not gate:
                output = "QN" if "QN" in instances[name][1] else "Q"
                change = activity.get(f"{name}.{output}", (0.0, 0.0))[0]
                entry = registers.setdefault(register_of(name), {"flops": 0, "clock": 0.0, "whole": 0.0,
                                                                 "busiest": 0.0, "enable": False,
                                                                 "bus": name in west or name in east})
                entry["flops"] += 1
                entry["clock"] += clock_w * 1e3
                entry["whole"] += dynamic * 1e3
                entry["busiest"] = max(entry["busiest"], 2 * change / rate if rate else 0.0)
                entry["enable"] |= bool(re.search(r"\$_S?DFF[A-Z]*E", name))
            continue

        # delay cells, wherever they sit
        if DELAY_CELL.match(cell):
            prefix = re.match(r"[a-z_]+?(?=\d)", name)
            step = prefix.group(0).rstrip("_") if prefix else "other"
            if name in bus_cells:
                where = f"pass-through bus, {bus_cells[name]}"
            else:
                kinds = load_kinds(name, set())
                load = next((kind for kind in ("macro inputs", "output ports", "register data inputs",
                                               "scan inputs", "logic") if kind in kinds), "no load")
                where = f"{source_kind(name)} to {load}"
            entry = delay_cells.setdefault(where, {"cells": 0, "hold": 0, "mw": 0.0})
            entry["cells"] += 1
            entry["hold"] += step == "hold"
            entry["mw"] += dynamic * 1e3

        # pass-through repeaters and port buffers
        if name in bus_cells:
            add(name, "Pass-through stages", f"buffers, {bus_cells[name]}", dynamic)
            continue

        if DELAY_CELL.match(cell):
            label = {"hold": "hold cells (hold*)", "input": "port buffers (input*, output*)",
                     "output": "port buffers (input*, output*)"}.get(step, "other repair (rebuffer*, load_slew*)")
            add(name, "Delay cells (HB) off the bus", label, dynamic)
            continue

        # other repair buffers by name
        prefix = re.match(r"([a-z_]+?)_?\d+$", name)
        if prefix and prefix.group(1) in REPAIR_NAMES and BUFFER.match(cell):
            add(name, "Other repair buffers", f"{prefix.group(1)}*", dynamic)
            continue

        add(name, "Other logic", "", dynamic)

    add(None, "Macros", "fixed power of the limits", fixed_mw * 1e-3, len(macro_names))
    for part, value in leakage.items():
        add(None, "Leakage", part, value * 1e-3, 0)

    sums = {kind: sum(row[position] for row in rows) * 1e3
            for kind, position in (("internal", 2), ("switching", 3), ("leakage", 4))}
    return {
        "groups": groups, "counts": counts, "registers": registers, "delay_cells": delay_cells,
        "members": {section: len(cells) for section, cells in members.items()},
        "figures": figures, "fixed_mw": fixed_mw, "limits_mw": limits_mw, "sums": sums,
        "clock_network_mw": clock_network_mw, "flops_mw": flops_mw, "clock_sources": clock_sources,
        "calibration": calibration, "missing_duty": len(missing_duty), "libraries": libraries,
        "bus_cells": len(bus_cells), "macros": len(macro_names), "macro_clocks": macro_clocks,
    }


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def table(headers, body, align):
    lines = headers + body
    widths = [max(len(str(line[column])) for line in lines) for column in range(len(align))]
    rule = "  ".join("=" * width for width in widths)

    def line(cells, sides):
        return "  ".join(str(cell).ljust(width) if side == "l" else str(cell).rjust(width)
                         for cell, width, side in zip(cells, widths, sides)).rstrip()

    # Header lines are set flush left, since a reader of the table takes a
    # cell whose lines start at different columns for a quotation.
    head = [line(cells, "l" * len(align)) for cells in headers]
    return "\n".join([rule] + head + [rule] + [line(cells, align) for cells in body] + [rule])


def per_layout(titles):
    first = []
    second = []
    for name in names:
        first += [name] * len(titles)
        second += titles
    return first, second


results = [analyse(index) for index in range(layout_count)]

SECTIONS = ["Macros", "Clock network", "Register clock pins, ungated", "Register clock pins, gated",
            "Registers less clock pins", "Pass-through stages", "Delay cells (HB) off the bus",
            "Other repair buffers", "Other logic", "Leakage"]
UNIT_SECTIONS = ("Register clock pins, ungated", "Register clock pins, gated")

# pool small units
for result in results:
    pooled = {}
    for (section, row), value in list(result["groups"].items()):
        if section not in UNIT_SECTIONS:
            continue
        largest = max(other["groups"].get((section, row), 0.0) for other in results)
        if largest < args.unit_floor_mw:
            key = (section, "other units")
            pooled[key] = pooled.get(key, 0.0) + value
            result["counts"][key] = result["counts"].get(key, 0) + result["counts"].pop((section, row))
            del result["groups"][(section, row)]
    result["groups"].update(pooled)

# power by group
first, second = per_layout(["count", "mW", "%", "nJ"])
headers = [["Group"] + first, [""] + second]
align = ["l"] + ["r"] * len(first)
body = []
for section in SECTIONS:
    rows = sorted({row for result in results for (part, row) in result["groups"] if part == section},
                  key=lambda row: (row == "other units", -results[0]["groups"].get((section, row), 0.0)))
    if not rows:
        continue
    line = [section if rows == [""] else f"**{section}**"]
    for result in results:
        total = sum(result["groups"].get((section, row), 0.0) for row in rows)
        count = result["members"].get(section, 0)
        line += [f"{count:,}" if count else "", f"{total:.2f}",
                 f"{100 * total / result['figures']['power_mw']:.1f}",
                 f"{total * result['figures']['workload_ns'] * 1e-3:.1f}"]
    body.append(line)
    if rows == [""]:
        continue
    for row in rows:
        line = [f"   {row}"]
        for result in results:
            value = result["groups"].get((section, row), 0.0)
            count = result["counts"].get((section, row), 0)
            line += [f"{count:,}" if count else "", f"{value:.3f}",
                     f"{100 * value / result['figures']['power_mw']:.1f}",
                     f"{value * result['figures']['workload_ns'] * 1e-3:.1f}"]
        body.append(line)

line = ["Sum of the groups"]
for result in results:
    total = sum(result["groups"].values())
    line += ["", f"{total:.2f}", "100.0", f"{total * result['figures']['workload_ns'] * 1e-3:.1f}"]
body.append(line)
line = ["Sign-off power and workload energy"]
for result in results:
    line += ["", f"{result['figures']['power_mw']:.2f}", "", f"{result['figures']['workload_energy_nj']:.1f}"]
body.append(line)
print(table(headers, body, align))
print()

# macro clocks gated by their accesses
first, second = per_layout(["mW", "duty", "gated", "gain"])
headers = [["Macro clock pin", "Pins"] + first, ["", ""] + second]
align = ["l", "r"] + ["r"] * len(first)
body = []
keys = sorted(results[0]["macro_clocks"], key=lambda key: -results[0]["macro_clocks"][key]["mw"])
for key in keys + ["all"]:
    cell, pin, enable = key if key != "all" else ("all", "", "")
    line = [f"{cell}.{pin} ({enable})" if key != "all" else "all"]
    for position, result in enumerate(results):
        entries = result["macro_clocks"].values() if key == "all" else [result["macro_clocks"].get(key)]
        entries = [entry for entry in entries if entry]
        pins = sum(entry["pins"] for entry in entries)
        now = sum(entry["mw"] for entry in entries)
        gated = sum(entry["gated_mw"] for entry in entries)
        if position == 0:
            line.append(f"{pins}")
        line += [f"{now:.2f}", f"{gated / now:.3f}" if now else "", f"{gated:.2f}", f"{now - gated:.2f}"]
    body.append(line)
print(table(headers, body, align))
print()

# ungated register groups
ranked = sorted(results[0]["registers"].items(), key=lambda item: -item[1]["whole"])[:args.registers]
first, second = per_layout(["clock pins", "flops", "gain"])
headers = [["Register", "Flops", "Enable", "Changes"] + first, ["", "", "", "per cycle"] + second]
align = ["l", "r", "l", "r"] + ["r"] * len(first)
body = []
for register, entry in ranked:
    line = [register, f"{entry['flops']:,}", "yes" if entry["enable"] else "no", f"{entry['busiest']:.3f}"]
    for result in results:
        other = result["registers"].get(register)
        if other is None:
            line += ["", "", ""]
            continue
        gain = other["clock"] * (1.0 - min(1.0, other["busiest"]))
        line += [f"{other['clock']:.4f}", f"{other['whole']:.4f}", f"{gain:.4f}"]
    body.append(line)
for label, chosen in (("all ungated registers", lambda entry: True),
                      ("all ungated registers off the bus", lambda entry: not entry["bus"])):
    line = [label, f"{sum(entry['flops'] for entry in results[0]['registers'].values() if chosen(entry)):,}", "", ""]
    for result in results:
        entries = [entry for entry in result["registers"].values() if chosen(entry)]
        line += [f"{sum(entry['clock'] for entry in entries):.4f}", f"{sum(entry['whole'] for entry in entries):.4f}",
                 f"{sum(entry['clock'] * (1.0 - min(1.0, entry['busiest'])) for entry in entries):.4f}"]
    body.append(line)
print(table(headers, body, align))
print()

# delay cells by path
places = sorted({place for result in results for place in result["delay_cells"]},
                key=lambda place: -results[0]["delay_cells"].get(place, {"mw": 0.0})["mw"])
first, second = per_layout(["cells", "hold*", "mW"])
headers = [["Delay cells (HB), from and to"] + first, [""] + second]
align = ["l"] + ["r"] * len(first)
body = []
for place in places + ["all"]:
    line = [place]
    for result in results:
        if place == "all":
            entry = {key: sum(item[key] for item in result["delay_cells"].values()) for key in ("cells", "hold", "mw")}
        else:
            entry = result["delay_cells"].get(place, {"cells": 0, "hold": 0, "mw": 0.0})
        line += [f"{entry['cells']:,}", f"{entry['hold']:,}", f"{entry['mw']:.3f}"]
    body.append(line)
print(table(headers, body, align))
print()

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

failed = []


def check(label, value, expected, tolerance):
    verdict = "pass" if abs(value - expected) <= tolerance else "FAIL"
    print(f"{verdict}  {label}: {value:.3f} against {expected:.3f} (within {tolerance:g})")
    if verdict == "FAIL":
        failed.append(label)


tolerance = args.tolerance_mw
for name, result in zip(names, results):
    figures = result["figures"]
    groups_mw = sum(result["groups"].values())
    liberty_mw = groups_mw - result["fixed_mw"]
    print(f"{name}: Liberty from {len(result['libraries'])} files, register clock slew {args.clock_slew_ps:g} ps, "
          f"{result['bus_cells']:,} cells on the pass-through bus, {result['missing_duty']} pins without a duty")
    print(f"{name}: register clocks from " + ", ".join(f"{source} {count:,}" for source, count
                                                      in sorted(result["clock_sources"].items())))
    check(f"{name} groups against sign-off power_mw", groups_mw, figures["power_mw"], tolerance)
    check(f"{name} groups less the fixed macro power against instances.tsv", liberty_mw,
          sum(result["sums"].values()), tolerance)
    if result["limits_mw"] is not None:
        check(f"{name} fixed macro power (macro_power_mw less the macros' Liberty) against the limits "
              f"for {result['macros']} macros", result["fixed_mw"], result["limits_mw"], tolerance)
    else:
        print(f"{name} fixed macro power {result['fixed_mw']:.3f} mW, not checked against the limits (no --limits)")
    check(f"{name} clock network against clock_power_mw", result["clock_network_mw"],
          figures["clock_power_mw"], tolerance)
    check(f"{name} registers against sequential_power_mw", result["flops_mw"],
          figures["sequential_power_mw"], tolerance)
    for kind in ("internal", "switching", "leakage"):
        check(f"{name} {kind} power of instances.tsv against {kind}_power_mw", result["sums"][kind],
              figures[f"{kind}_power_mw"], tolerance)
    estimate, listed, idle = result["calibration"]
    if idle == 0:
        print(f"FAIL  {name} clock pin estimate: no register with idle data pins to compare against")
        failed.append(f"{name} clock pin estimate")
    else:
        check(f"{name} clock pin estimate over internal power of {idle:,} registers with idle data pins (ratio)",
              estimate / listed, 1.0, 0.02)

if failed:
    sys.exit(f"power_groups: FAIL {len(failed)} checks: {'; '.join(failed)}")
print("power_groups: all checks passed")
