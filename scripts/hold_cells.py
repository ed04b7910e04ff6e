#!/usr/bin/env python3
# ============================================================================
# hold_cells.py: hold cells of final netlists by class of path
# ============================================================================

import argparse
import glob
import os
import re
import sys
import textwrap
from collections import Counter, defaultdict

parser = argparse.ArgumentParser()
parser.add_argument("--layout", nargs=3, action="append", required=True, metavar=("NAME", "NETLIST", "DEF"),
                    help="name, final netlist and final DEF of one layout (repeat for each layout)")
parser.add_argument("--lef", nargs="+", help="LEF files or folders (default: the platform's lef folder)")
parser.add_argument("--samples", type=int, default=3, help="cell names shown per failure")
args = parser.parse_args()


def fail(reason):
    sys.exit(f"hold_cells: {reason}")


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


# ----------------------------------------------------------------------------
# Library
# ----------------------------------------------------------------------------


class Master:
    def __init__(self, name):
        self.name = name
        self.kind = None
        self.pins = {}


def read_lefs(sources):
    files = []
    for source in sources:
        if os.path.isdir(source):
            files += sorted(glob.glob(os.path.join(source, "*.lef")))
        else:
            files.append(source)
    if not files:
        fail(f"no LEF files in {' '.join(sources)}")
    masters = {}
    for path in files:
        master = None
        pin = None
        for line in read_text(path).splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) == 2:
                master = masters.setdefault(words[1], Master(words[1]))
            elif master is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                master.kind = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "PIN" and len(words) == 2:
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None:
                master.pins[pin] = words[1]
            elif words[0] == "END" and len(words) == 2:
                if words[1] == pin:
                    pin = None
                elif words[1] == master.name:
                    master = None
    return masters


# Kinds of master by name
FLOP = re.compile(r"(SDF|DFF)")
LATCH = re.compile(r"(DHL|DLL)")
CHAIN = re.compile(r"(BUF|HB\d|INV|CKINV)")
HOLD_CELL = re.compile(r"hold\d+")
HOLD_MASTER = re.compile(r"HB\dxp67_ASAP7_75t_\w+")


def role(master):
    if master.kind is None:
        fail(f"{master.name} has no CLASS in its LEF")
    if master.kind.startswith("BLOCK"):
        return "macro"
    if master.kind in ("CORE TIEHIGH", "CORE TIELOW"):
        return "tie"
    if master.kind != "CORE":
        return "other"
    if FLOP.match(master.name):
        return "flop"
    if LATCH.match(master.name):
        return "latch"
    if master.name.startswith("ICG"):
        return "clock gate"
    inputs = [pin for pin, direction in master.pins.items() if direction == "INPUT"]
    outputs = [pin for pin, direction in master.pins.items() if direction == "OUTPUT"]
    if CHAIN.match(master.name) and len(inputs) == 1 and len(outputs) == 1:
        return "chain"
    return "logic"


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<constant>\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)
  | (?P<number>\d+)
  | (?P<mark>[(){}\[\],.;:=\#])
""", re.X | re.S)


def tokens(path, text):
    result = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            fail(f"{path}:{line}: unread text {text[position:position + 40]!r}")
        kind = match.lastgroup
        if kind == "escaped":
            result.append(("name", match.group()[1:], position))
        elif kind not in ("space", "comment"):
            result.append((kind, match.group(), position))
        position = match.end()
    return result


class Netlist:
    def __init__(self, path, masters):
        self.path = path
        self.masters = masters
        self.text = read_text(path)
        self.tokens = tokens(path, self.text)
        self.index = 0
        self.widths = {}
        self.ports = {}
        self.cells = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.parse()

    # token stream
    def where(self):
        if self.index >= len(self.tokens):
            return f"{self.path}: unexpected end of file"
        line = self.text.count("\n", 0, self.tokens[self.index][2]) + 1
        return f"{self.path}:{line}"

    def peek(self):
        if self.index >= len(self.tokens):
            fail(f"{self.where()} (no endmodule)")
        return self.tokens[self.index]

    def take(self, kind=None, value=None):
        token = self.peek()
        if (kind and token[0] != kind) or (value and token[1] != value):
            fail(f"{self.where()}: expected {value or kind}, read {token[1]!r}")
        self.index += 1
        return token[1]

    def accept(self, value):
        if self.index < len(self.tokens) and self.tokens[self.index][1] == value:
            self.index += 1
            return True
        return False

    def range(self):
        if not self.accept("["):
            return None
        high = int(self.take("number"))
        self.take(value=":")
        low = int(self.take("number"))
        self.take(value="]")
        return high, low

    def bits(self, name):
        width = self.widths.get(name)
        if width is None:
            return [name]
        high, low = width
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]

    # one net expression, as bits from MSB to LSB
    def expression(self):
        if self.accept("{"):
            result = []
            while True:
                result += self.expression()
                if self.accept("}"):
                    return result
                self.take(value=",")
        token = self.peek()
        if token[0] == "constant":
            self.index += 1
            fail(f"{self.where()}: constant {token[1]} in a connection is not read")
        name = self.take("name")
        if self.accept("["):
            bit = self.take("number")
            if self.accept(":"):
                fail(f"{self.where()}: part select of {name} is not read")
            self.take(value="]")
            if name not in self.widths:
                fail(f"{self.where()}: bit select of {name}, which is not a declared vector")
            return [f"{name}[{bit}]"]
        return self.bits(name)

    def parse(self):
        self.take("name", "module")
        self.module = self.take("name")
        self.take(value="(")
        while not self.accept(")"):
            self.take("name")
            self.accept(",")
        self.take(value=";")

        while True:
            here = self.where()
            word = self.take("name")
            if word == "endmodule":
                break
            if word in ("input", "output", "inout", "wire"):
                width = self.range()
                names = [self.take("name")]
                while self.accept(","):
                    names.append(self.take("name"))
                self.take(value=";")
                for name in names:
                    if width:
                        self.widths[name] = width
                    if word == "inout":
                        fail(f"{self.where()}: inout port {name} is not read")
                    if word != "wire":
                        for bit in self.bits(name):
                            self.ports[bit] = word
                continue
            if word == "assign":
                fail(f"{self.where()}: assign statements are not read")
            self.instance(word, here)
        if self.index != len(self.tokens):
            fail(f"{self.where()}: text after endmodule")

        for bit, direction in self.ports.items():
            if direction == "input":
                self.set_driver(bit, ("port", bit))
            else:
                self.loads[bit].append(("port", bit))

    def set_driver(self, net, pin):
        if net in self.driver:
            fail(f"{self.path}: net {net} has two drivers, {self.driver[net]} and {pin}")
        self.driver[net] = pin

    def instance(self, master_name, here):
        master = self.masters.get(master_name)
        if master is None:
            fail(f"{here}: {master_name} is in no LEF")
        name = self.take("name")
        self.take(value="(")
        pins = {}
        while not self.accept(")"):
            self.take(value=".")
            pin = self.take("name")
            self.take(value="(")
            nets = [] if self.peek()[1] == ")" else self.expression()
            self.take(value=")")
            self.accept(",")
            if pin in master.pins:
                pin_bits = [pin] if nets else []
            else:
                pin_bits = sorted((key for key in master.pins if re.fullmatch(rf"{re.escape(pin)}\[\d+\]", key)),
                                  key=lambda key: -int(key[len(pin) + 1:-1]))
                if not pin_bits:
                    fail(f"{self.where()}: {master_name} has no pin {pin}")
            if nets and len(nets) != len(pin_bits):
                fail(f"{self.where()}: {name}.{pin} takes {len(pin_bits)} bits, {len(nets)} are connected")
            for pin_bit, net in zip(pin_bits, nets):
                pins[pin_bit] = net
        self.take(value=";")
        if name in self.cells:
            fail(f"{self.where()}: instance {name} appears twice")
        self.cells[name] = (master, pins)
        for pin, net in pins.items():
            direction = master.pins[pin]
            if direction == "OUTPUT":
                self.set_driver(net, ("cell", name, pin))
            elif direction == "INPUT":
                self.loads[net].append(("cell", name, pin))
            else:
                fail(f"{self.where()}: pin {name}.{pin} has the direction {direction}")


def def_hold_cells(path):
    text = read_text(path)
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        fail(f"{path} has no COMPONENTS section")
    cells = {}
    entries = 0
    for entry in section.group(2).split(";"):
        entry = entry.strip()
        if not entry:
            continue
        match = re.match(r"- (\S+) (\S+)", entry)
        if not match:
            fail(f"{path}: unread component: {entry[:80]}")
        entries += 1
        name = match.group(1).replace("\\", "")
        if HOLD_CELL.fullmatch(name):
            cells[name] = match.group(2)
    if entries != int(section.group(1)):
        fail(f"{path}: COMPONENTS gives {section.group(1)} entries, {entries} were read")
    return cells


# ----------------------------------------------------------------------------
# Classes of pins
# ----------------------------------------------------------------------------

INPUT_GROUPS = [
    (r"q_\w+(\[\d+\])?", "port q_*"),
    (r"fill_\w+(\[\d+\])?", "port fill_*"),
    (r"act_w_data\[\d+\]", "port act_w_*"),
    (r"ring_in_\w+(\[\d+\])?", "port ring_in_*"),
    (r"scan_in\[\d+\]", "port scan_in"),
    (r"scan_en|test_mode", "port scan_en/test_mode"),
    (r"rst_n|ring_rst_n", "port rst_n/ring_rst_n"),
    (r"out_ready", "port out_ready"),
]
OUTPUT_GROUPS = [
    (r"act_e_data\[\d+\]", "port act_e_*"),
    (r"out_\w+(\[\d+\])?", "port out_*"),
    (r"ring_out_\w+(\[\d+\])?", "port ring_out_*"),
    (r"scan_out\[\d+\]", "port scan_out"),
    (r"q_ready|fill_ready", "port q_ready/fill_ready"),
]
MACRO_PINS = [
    (r"(addr_in|raddr_in|waddr_in)\[\d+\]", "address"),
    (r"(wd_in|wdata_in)\[\d+\]", "write data"),
    (r"wmask_in\[\d+\]", "write mask"),
    (r"we_in|wen_in|ce_in|ren_in", "enable"),
]
MACRO_NAMES = {"fakeram_256x64": "feature bank", "fakeram7_256x34": "feature bank",
               "fakeregfile_128x64": "context macro"}


def group(rules, name):
    return next((label for pattern, label in rules if re.fullmatch(pattern, name)), None)


def endpoint_class(netlist, pin):
    if pin[0] == "port":
        return group(OUTPUT_GROUPS, pin[1])
    master, _ = netlist.cells[pin[1]]
    kind = role(master)
    if kind == "flop":
        scan = master.name.startswith("SDF")
        if pin[2] == "SI" and scan:
            return "scan input (SI)"
        if pin[2] == "D":
            return "flop data (D)" if scan else "non-scan flop data (D)"
        if pin[2] == "SE" and scan:
            return "flop scan enable (SE)"
        return None
    if kind == "clock gate":
        return {"ENA": "clock gate enable (ENA)", "SE": "clock gate test enable (SE)"}.get(pin[2])
    if kind == "macro":
        pins = group(MACRO_PINS, pin[2])
        macro = MACRO_NAMES.get(master.name)
        return f"{macro} {pins}" if pins and macro else None
    return None


def source_class(netlist, pin):
    if pin[0] == "port":
        return group(INPUT_GROUPS, pin[1])
    master, _ = netlist.cells[pin[1]]
    kind = role(master)
    if kind == "flop":
        return "flop output" if master.name.startswith("SDF") else "non-scan flop output"
    if kind == "macro":
        macro = MACRO_NAMES.get(master.name)
        return f"{macro} read data" if macro else None
    if kind == "tie":
        return "constant"
    return None


KNOWN_SOURCES = ["flop output", "non-scan flop output", "feature bank read data", "context macro read data",
                 "constant"] + [label for _, label in INPUT_GROUPS]


KNOWN_SINKS = ["scan input (SI)", "flop data (D)", "non-scan flop data (D)", "flop scan enable (SE)",
               "clock gate enable (ENA)", "clock gate test enable (SE)"] \
    + [f"{macro} {pins}" for macro in MACRO_NAMES.values() for _, pins in MACRO_PINS] \
    + [label for _, label in OUTPUT_GROUPS]


# ----------------------------------------------------------------------------
# Tracing
# ----------------------------------------------------------------------------


class Layout:
    def __init__(self, name, netlist_path, def_path, masters):
        self.name = name
        self.netlist = netlist = Netlist(netlist_path, masters)
        self.problems = defaultdict(list)

        self.hold = sorted(cell for cell, (master, _) in netlist.cells.items()
                           if HOLD_CELL.fullmatch(cell) and HOLD_MASTER.fullmatch(master.name))
        if not self.hold:
            fail(f"{netlist_path} has no hold cells (HB cells named hold and a number)")
        self.plain = sorted(cell for cell, (master, _) in netlist.cells.items()
                            if HOLD_CELL.fullmatch(cell) and not HOLD_MASTER.fullmatch(master.name))
        for cell in self.plain:
            if role(netlist.cells[cell][0]) != "chain":
                fail(f"{netlist_path}: {cell} is named as a hold cell but is a {netlist.cells[cell][0].name}")

        # netlist and DEF must be one layout
        placed = def_hold_cells(def_path)
        listed = {cell: netlist.cells[cell][0].name for cell in self.hold + self.plain}
        if placed != listed:
            only_def = sorted(set(placed) - set(listed))
            only_netlist = sorted(set(listed) - set(placed))
            other = sorted(cell for cell in set(placed) & set(listed) if placed[cell] != listed[cell])
            fail(f"{def_path} and {netlist_path} differ in their hold repair cells: "
                 f"{len(only_def)} only in the DEF {only_def[:args.samples]}, "
                 f"{len(only_netlist)} only in the netlist {only_netlist[:args.samples]}, "
                 f"{len(other)} of another master {other[:args.samples]}")

        self.cones = {}
        self.sinks = {}
        self.rows = Counter()
        self.ends = defaultdict(set)
        self.by_end = Counter()
        self.by_start = Counter()
        self.by_unit = Counter()
        self.plain_rows = Counter()
        for cell in self.hold:
            self.classify(cell)
        for cell in self.plain:
            self.classify(cell, plain=True)
        if self.problems:
            lines = [f"{len(cells)} {reason}, for example {', '.join(cells[:args.samples])}"
                     for reason, cells in sorted(self.problems.items())]
            fail(f"{netlist_path}: hold cells that cannot be classified:\n  " + "\n  ".join(lines))

    def pin_text(self, pin):
        return pin[1] if pin[0] == "port" else f"{pin[1]}/{pin[2]}"

    def chain_cell(self, pin):
        return pin[0] == "cell" and role(self.netlist.cells[pin[1]][0]) == "chain"

    def output_net(self, cell):
        master, pins = self.netlist.cells[cell]
        nets = [net for pin, net in pins.items() if master.pins[pin] == "OUTPUT"]
        return nets[0] if nets else None

    def input_net(self, cell):
        master, pins = self.netlist.cells[cell]
        nets = [net for pin, net in pins.items() if master.pins[pin] == "INPUT"]
        return nets[0] if nets else None

    def endpoints(self, cell):
        found = []
        seen = set()
        stack = [cell]
        while stack:
            current = stack.pop()
            if current in seen:
                self.problems["hold chains that loop"].append(cell)
                return []
            seen.add(current)
            net = self.output_net(current)
            if net is None or not self.netlist.loads.get(net):
                self.problems["hold chains that end on an unloaded net"].append(cell)
                return []
            for load in self.netlist.loads[net]:
                if self.chain_cell(load):
                    stack.append(load[1])
                else:
                    found.append(load)
        return found

    def startpoint(self, cell):
        seen = {cell}
        net = self.input_net(cell)
        while True:
            if net is None or net not in self.netlist.driver:
                self.problems["hold chains with an undriven input"].append(cell)
                return None, None
            pin = self.netlist.driver[net]
            if not self.chain_cell(pin):
                return pin, net
            if pin[1] in seen:
                self.problems["hold chains that loop"].append(cell)
                return None, None
            seen.add(pin[1])
            net = self.input_net(pin[1])

    # Startpoint classes of the fan-in cone of a logic output, one set per net
    def cone(self, start_net):
        stack = [(start_net, False)]
        open_nets = set()
        while stack:
            net, done = stack.pop()
            if net in self.cones:
                continue
            pin = self.netlist.driver.get(net)
            if pin is None:
                self.cones[net] = frozenset(["undriven net"])
                continue
            label = source_class(self.netlist, pin)
            if label is not None:
                self.cones[net] = frozenset([label])
                continue
            if pin[0] == "port":
                self.cones[net] = frozenset([f"port {pin[1]} of no group"])
                continue
            master, pins = self.netlist.cells[pin[1]]
            if role(master) not in ("logic", "chain"):
                self.cones[net] = frozenset([f"{master.name}/{pin[2]} output"])
                continue
            inputs = [pins[name] for name in pins if master.pins[name] == "INPUT"]
            if done:
                open_nets.discard(net)
                self.cones[net] = frozenset().union(*(self.cones[other] for other in inputs)) \
                    if inputs else frozenset(["logic without inputs"])
                continue
            if net in open_nets:
                fail(f"{self.netlist.path}: combinational loop through net {net}")
            open_nets.add(net)
            stack.append((net, True))
            stack += [(other, False) for other in inputs if other not in self.cones]
        return self.cones[start_net]

    # Endpoint classes of the fan-out cone of a net, one set per net
    def fanout(self, start_net):
        stack = [(start_net, False)]
        open_nets = set()
        while stack:
            net, done = stack.pop()
            if net in self.sinks:
                continue
            labels = set()
            outputs = []
            for pin in self.netlist.loads.get(net, []):
                label = endpoint_class(self.netlist, pin)
                if label is not None:
                    labels.add(label)
                    continue
                if pin[0] == "port":
                    labels.add(f"port {pin[1]} of no group")
                    continue
                master, pins = self.netlist.cells[pin[1]]
                if role(master) not in ("logic", "chain"):
                    labels.add(f"{master.name}/{pin[2]} input")
                    continue
                outputs += [pins[name] for name in pins if master.pins[name] == "OUTPUT"]
            if done:
                open_nets.discard(net)
                self.sinks[net] = frozenset(labels).union(*(self.sinks[other] for other in outputs))
                continue
            if net in open_nets:
                fail(f"{self.netlist.path}: combinational loop through net {net}")
            open_nets.add(net)
            stack.append((net, True))
            stack += [(other, False) for other in outputs if other not in self.sinks]
        return self.sinks[start_net]

    def classify(self, cell, plain=False):
        ends = self.endpoints(cell)
        start, start_net = self.startpoint(cell)
        if not ends or start is None:
            return

        direct = set()
        through = set()
        units = set()
        for pin in ends:
            label = endpoint_class(self.netlist, pin)
            if label is not None:
                direct.add(label)
                units.add("ports" if pin[0] == "port" else unit(pin[1]))
                continue
            master = self.netlist.cells[pin[1]][0] if pin[0] == "cell" else None
            if master is None or role(master) != "logic":
                what = f"{master.name} pin {pin[2]}" if master else "a port of no group"
                self.problems[f"hold chains ending on {what}"].append(f"{cell} -> {self.pin_text(pin)}")
                return
            pins = self.netlist.cells[pin[1]][1]
            sinks = frozenset().union(*(self.fanout(net) for name, net in pins.items()
                                        if master.pins[name] == "OUTPUT"))
            odd = sorted(label for label in sinks if label not in KNOWN_SINKS)
            if odd or not sinks:
                self.problems[f"hold chains whose logic cone ends at {odd[0] if odd else 'nothing'}"] \
                    .append(f"{cell} -> {self.pin_text(pin)}")
                return
            through |= sinks
            units.add("through logic")
        end_label = " + ".join(sorted(direct, key=KNOWN_SINKS.index))
        if through:
            logic = "logic to " + " + ".join(sorted(through, key=KNOWN_SINKS.index))
            end_label = f"{end_label} + {logic}" if end_label else logic

        start_label = source_class(self.netlist, start)
        if start_label is None:
            master = self.netlist.cells[start[1]][0] if start[0] == "cell" else None
            if master is None or role(master) != "logic":
                what = master.name if master else "a port of no group"
                self.problems[f"hold chains starting at {what}"].append(f"{cell} <- {self.pin_text(start)}")
                return
            sources = self.cone(start_net)
            odd = sorted(label for label in sources if label not in KNOWN_SOURCES)
            if odd:
                self.problems[f"hold chains whose logic cone starts at {odd[0]}"].append(cell)
                return
            start_label = "logic from " + " + ".join(sorted(sources, key=KNOWN_SOURCES.index))

        key = (start_label, end_label)
        if plain:
            self.plain_rows[key] += 1
            return
        self.rows[key] += 1
        self.ends[key].update(ends)
        self.by_end[end_label] += 1
        self.by_start[start_label] += 1
        self.by_unit[" + ".join(sorted(units))] += 1


def unit(cell):
    parts = cell.split(".")
    if len(parts) == 1:
        return "top"
    return ".".join(re.sub(r"\[\d+\]", "", part) for part in parts[:-1][:2])


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------


def table(headers, rows, left=1):
    text = [[str(field) for field in row] for row in [headers] + rows]
    widths = [max(len(row[column]) for row in text) for column in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)

    def line(row, header=False):
        parts = [field.ljust(width) if column < left or header else field.rjust(width)
                 for column, (field, width) in enumerate(zip(row, widths))]
        return "  ".join(parts).rstrip()

    return "\n".join([rule, line(text[0], True), rule] + [line(row) for row in text[1:]] + [rule])


def count(value):
    return f"{value:,}"


def change(value):
    return f"{value:+,}" if value else "0"


lef_sources = args.lef
if not lef_sources:
    if not os.environ.get("FLOW_HOME"):
        fail("FLOW_HOME is not set and no --lef is given")
    lef_sources = [os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")]
masters = read_lefs(lef_sources)

names = [name for name, _, _ in args.layout]
if len(set(names)) != len(names):
    fail(f"layout names repeat: {' '.join(names)}")
layouts = [Layout(name, netlist, def_path, masters) for name, netlist, def_path in args.layout]

print(".. Tables generated by scripts/hold_cells.py, not edited by hand.")
for layout in layouts:
    total = len(layout.hold)
    print()
    print(textwrap.fill(f"{layout.name} ({layout.netlist.path}) has {total:,} hold cells and "
                        f"{len(layout.plain):,} plain buffers of the hold repair, by class of path as follows.",
                        width=100, break_on_hyphens=False, break_long_words=False))
    print()
    rows = []
    keys = set(layout.rows) | set(layout.plain_rows)
    for key in sorted(keys, key=lambda key: (-layout.rows[key], -layout.plain_rows[key], key)):
        cells = layout.rows[key]
        rows.append([key[0], key[1], count(cells), count(len(layout.ends[key])), f"{100 * cells / total:.1f}",
                     count(layout.plain_rows[key])])
    rows.append(["all", "", count(total), count(len(set().union(*layout.ends.values()))), "100.0",
                 count(len(layout.plain))])
    print(table(["Startpoint", "Endpoint", "Hold cells", "Endpoints", "Share (%)", "Plain buffers"], rows, left=2))

if len(layouts) > 1:
    base = layouts[0]
    changes = [f"{name} less {base.name}" for name in names[1:]]
    for title, attribute in (("endpoint class", "by_end"), ("startpoint class", "by_start"),
                             ("unit of the endpoint", "by_unit")):
        labels = sorted(set().union(*(getattr(layout, attribute) for layout in layouts)),
                        key=lambda label: (-getattr(base, attribute)[label], label))
        rows = []
        for label in labels:
            values = [getattr(layout, attribute)[label] for layout in layouts]
            rows.append([label] + [count(value) for value in values]
                        + [change(value - values[0]) for value in values[1:]])
        totals = [len(layout.hold) for layout in layouts]
        rows.append(["all"] + [count(value) for value in totals] + [change(value - totals[0]) for value in totals[1:]])
        print()
        print(f"The next table compares the hold cells by {title}.")
        print()
        print(table([title.capitalize()] + names + changes, rows))

    keys = sorted(set().union(*(layout.rows for layout in layouts)), key=lambda key: (-base.rows[key], key))
    rows = []
    for key in keys:
        values = [layout.rows[key] for layout in layouts]
        ends = [len(layout.ends[key]) for layout in layouts]
        rows.append([f"{key[0]} to {key[1]}"] + [f"{count(value)} / {count(end)}" for value, end in zip(values, ends)]
                    + [change(value - values[0]) for value in values[1:]])
    print()
    print("The next table compares hold cells and endpoints by class of path.")
    print()
    print(table(["Path (startpoint to endpoint)"] + [f"{name} cells / ends" for name in names] + changes, rows))

    keys = sorted(set().union(*(set(layout.rows) | set(layout.plain_rows) for layout in layouts)),
                  key=lambda key: (-base.rows[key] - base.plain_rows[key], key))
    rows = []
    for key in keys:
        values = [layout.rows[key] + layout.plain_rows[key] for layout in layouts]
        rows.append([f"{key[0]} to {key[1]}"] + [count(value) for value in values]
                    + [change(value - values[0]) for value in values[1:]])
    print()
    print("The next table compares every cell of the hold repair, hold cells and plain buffers, by class of path.")
    print()
    print(table(["Path (startpoint to endpoint)"] + names + changes, rows))

    rows = []
    totals = [len(layout.hold) + len(layout.plain) for layout in layouts]
    for label, values in (("hold cells", [len(layout.hold) for layout in layouts]),
                          ("plain buffers of the hold repair", [len(layout.plain) for layout in layouts]),
                          ("hold repair cells", totals)):
        rows.append([label] + [count(value) for value in values] + [change(value - values[0]) for value in values[1:]])
    print()
    print("The next table gives the totals of the hold repair.")
    print()
    print(table(["Count"] + names + changes, rows))

notes = [
    "A hold cell is an HB1xp67 to HB4xp67 cell named hold and a number, and the plain buffers of the "
    "hold repair are the other cells of that name. Each is traced forward through buffers, delay cells "
    "and inverters to the pins that end its chain, and backward through the same cells to its driver. "
    "A driver that is logic is given the startpoint classes of its fan-in cone, and an end on a logic "
    "input the endpoint classes of its fan-out cone (logic to). Endpoints count distinct pins, logic "
    "inputs included, and a cell that reaches pins of several classes is counted under the joined class.",

    "The unit of an endpoint is the first two levels of the instance name of its flop, clock gate or "
    "macro, with indices removed. Chains that end on a logic input are counted as through logic.",
]
for note in notes:
    print()
    print(textwrap.fill(note, width=100, break_on_hyphens=False, break_long_words=False))
