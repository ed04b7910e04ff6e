#!/usr/bin/env python3
# ============================================================================
# scan_shift_sim.py: scan shift simulation of the layout netlist
# ============================================================================

import argparse
import glob
import gzip
import os
import random
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
LEFS = ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
        "fakeram_256x64.lef", "fakeram7_256x34.lef", "fakeregfile_128x64.lef"]
MACRO_MODELS = {"fakeram_256x64": "models/fakeram_256x64.sv", "fakeram7_256x34": "models/fakeram7_256x34.sv",
                "fakeregfile_128x64": "models/fakeregfile_128x64.sv"}
CHAINS = 8
EXTRA_CYCLES = 256


class Failure(Exception):
    pass


# ----------------------------------------------------------------------------
# Liberty functions to Verilog
# ----------------------------------------------------------------------------


def tokens(text):
    for match in re.finditer(r"\s*(?:([A-Za-z_]\w*)|([01])|(\S))", text):
        if match.group(1) or match.group(2):
            yield ("name", match.group(1) or match.group(2))
        elif match.group(3):
            yield ("op", match.group(3))


def expression(text):
    """Liberty function to a parenthesized Verilog expression.
    Precedence is inversion, then XOR, then AND (also by juxtaposition), then OR."""
    items = list(tokens(text)) + [("end", "")]
    place = [0]

    def peek():
        return items[place[0]]

    def take():
        place[0] += 1
        return items[place[0] - 1]

    def primary():
        kind, value = take()
        if kind == "name":
            result = {"0": "1'b0", "1": "1'b1"}.get(value, value)
        elif value == "(":
            result = either()
            if take() != ("op", ")"):
                raise Failure(f"unbalanced function {text!r}")
        elif value == "!":
            return f"(~{primary()})"
        else:
            raise Failure(f"unparsed function {text!r}")
        while peek() == ("op", "'"):
            take()
            result = f"(~{result})"
        return result

    def exclusive():
        result = primary()
        while peek() == ("op", "^"):
            take()
            result = f"({result} ^ {primary()})"
        return result

    def both():
        result = exclusive()
        while peek() in (("op", "*"), ("op", "&")) or peek()[0] == "name" or peek() in (("op", "("), ("op", "!")):
            if peek()[0] == "op" and peek()[1] in "*&":
                take()
            result = f"({result} & {exclusive()})"
        return result

    def either():
        result = both()
        while peek() in (("op", "+"), ("op", "|")):
            take()
            result = f"({result} | {both()})"
        return result

    result = either()
    if peek()[0] != "end":
        raise Failure(f"unparsed function {text!r}")
    return result


def prime_cover(names, on, dont_care):
    """Sum of every prime implicant that covers an on-set minterm, which
    keeps the gate's answer known where a single input is unknown."""
    width = len(names)
    terms = {(m, 0) for m in on | dont_care}
    primes = set()
    while terms:
        merged = set()
        used = set()
        for value, mask in terms:
            for bit in range(width):
                if mask & (1 << bit) or value & (1 << bit):
                    continue
                partner = (value | (1 << bit), mask)
                if partner in terms:
                    merged.add((value, mask | (1 << bit)))
                    used.update({(value, mask), partner})
        primes |= terms - used
        terms = merged
    cover = []
    for value, mask in sorted(primes):
        if not any((m & ~mask) == value for m in on):
            continue
        literals = [(names[bit] if value & (1 << bit) else f"~{names[bit]}")
                    for bit in range(width) if not mask & (1 << bit)]
        cover.append("(" + " & ".join(literals) + ")" if literals else "1'b1")
    return " | ".join(cover) if cover else "1'b0"


def strip_groups(block):
    """Text of a group without its nested groups."""
    out, depth = [], 0
    for part in re.split(r"([{}])", block):
        if part == "{":
            depth += 1
        elif part == "}":
            depth -= 1
        elif depth == 0:
            out.append(part)
    return "".join(out)


def attributes(block):
    text = strip_groups(block)
    return {name: value.strip().strip('"') for name, value in
            re.findall(r"(\w+)\s*:\s*(\"(?:[^\"\\]|\\.)*\"|[^;]*)\s*;", text, re.S)}


def groups(block):
    """(kind, arguments, body) of the groups at the top of a group body."""
    found, depth, start = [], 0, None
    for match in re.finditer(r"(\w+)\s*\(([^)]*)\)\s*\{|\}", block):
        if match.group(0) == "}":
            depth -= 1
            if depth == 0:
                found.append((head[0], head[1], block[start:match.start()]))
        else:
            if depth == 0:
                head = (match.group(1), [a.strip().strip('"') for a in match.group(2).split(",")])
                start = match.end()
            depth += 1
    return found


def cell_model(name, body):
    ports, assigns, state = [], [], []
    for kind, arguments, group in groups(body):
        fields = attributes(group)
        if kind == "pin":
            direction = fields.get("direction")
            if direction in ("input", "output"):
                ports.append(f"{direction} {arguments[0]}")
            function = fields.get("function") or fields.get("state_function")
            if direction == "output" and function:
                assigns.append(f"  assign {arguments[0]} = {expression(function)};")
        elif kind == "ff":
            variable, inverse = arguments
            clock = fields["clocked_on"].replace(" ", "")
            state.append(f"  reg {variable};\n  wire {inverse} = ~{variable};")
            if re.fullmatch(r"\w+", clock):
                edges = [f"posedge {clock}"]
            elif re.fullmatch(r"!\w+", clock):
                edges = [f"negedge {clock[1:]}"]
            else:
                state.append(f"  wire clocked = {expression(clock)};")
                edges = ["posedge clocked"]
            steps = []
            for control, level in (("clear", "1'b0"), ("preset", "1'b1")):
                if control in fields:
                    state.append(f"  wire {control} = {expression(fields[control])};")
                    edges.append(f"posedge {control}")
                    steps.append(f"if ({control}) {variable} <= {level};")
            if len(steps) == 2:
                both = {"L": "1'b0", "H": "1'b1"}.get(fields.get("clear_preset_var1"), "1'bx")
                steps.insert(0, f"if (clear && preset) {variable} <= {both};")
            steps.append(f"{variable} <= {expression(fields['next_state'])};")
            state.append(f"  always @({' or '.join(edges)})\n    " + "\n    else ".join(steps))
        elif kind == "latch":
            variable, inverse = arguments
            state.append(f"  reg {variable};\n  wire {inverse} = ~{variable};")
            steps = []
            for control, level in (("clear", "1'b0"), ("preset", "1'b1")):
                if control in fields:
                    steps.append(f"if ({expression(fields[control])}) {variable} = {level};")
            steps.append(f"if ({expression(fields['enable'])}) {variable} = {expression(fields['data_in'])};")
            state.append("  always_latch\n    " + "\n    else ".join(steps))
        elif kind == "statetable":
            inputs, nodes = arguments[0].split(), arguments[1].split()
            if len(nodes) != 1:
                raise Failure(f"{name}: statetable with {len(nodes)} nodes")
            rows = []
            for row in fields["table"].replace("\\", " ").split(","):
                parts = [part.split() for part in row.split(":")]
                if len(parts) != 3 or len(parts[0]) != len(inputs) or parts[1] != ["-"] \
                        or any(v not in "LH-" for v in parts[0]) or parts[2][0] not in "LHN":
                    raise Failure(f"{name}: unparsed statetable row {row.strip()!r}")
                rows.append((parts[0], parts[2][0]))
            loads, highs, holds = set(), set(), set()
            for minterm in range(1 << len(inputs)):
                bits = ["H" if minterm & (1 << index) else "L" for index in range(len(inputs))]
                for pattern, result in rows:
                    if all(p in ("-", b) for p, b in zip(pattern, bits)):
                        (holds if result == "N" else loads).add(minterm)
                        if result == "H":
                            highs.add(minterm)
                        break
            load = prime_cover(inputs, loads, set())
            value = prime_cover(inputs, highs, holds | (set(range(1 << len(inputs))) - loads - holds))
            state.append(f"  reg {nodes[0]};\n  always_latch\n    if ({load}) {nodes[0]} = {value};")
    if not ports:
        raise Failure(f"{name}: no pins found in the library")
    lines = [f"module {name} ({', '.join(ports)});"] + state + assigns + ["endmodule", ""]
    return "\n".join(lines)


def library_models(cells):
    wanted = set(cells)
    text_of = {}
    for path in sorted(glob.glob(f"{PLATFORM}/lib/NLDM/asap7sc7p5t_*VT_SS_nldm_*.lib*")):
        if not wanted:
            break
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text, re.M):
            if match.group(1) not in wanted:
                continue
            depth, end = 1, None
            for brace in re.finditer(r"[{}]", text[match.end():]):
                depth += 1 if brace.group(0) == "{" else -1
                if depth == 0:
                    end = match.end() + brace.start()
                    break
            if end is None:
                raise Failure(f"{path}: cell {match.group(1)} does not close")
            text_of[match.group(1)] = text[match.end():end]
            wanted.discard(match.group(1))
    models = ["`timescale 1ns/1ps", ""]
    for name in sorted(text_of):
        models.append(cell_model(name, text_of[name]))
    return models, wanted


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------


def run(command, log, timeout, env=None):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout,
                                    env=env, cwd=ROOT)
        except subprocess.TimeoutExpired:
            raise Failure(f"{command[0]} ran past {timeout} s, see {log}")
    if result.returncode != 0:
        raise Failure(f"{command[0]} exited with {result.returncode}, see {log}")


def write_netlist(def_file, netlist, build, timeout):
    lefs = [f"{PLATFORM}/lef/{name}" for name in LEFS]
    for path in [def_file] + lefs:
        if not os.path.isfile(path):
            raise Failure(f"missing {path}")
    env = dict(os.environ, LEFS=" ".join(lefs), DEF=os.path.abspath(def_file), NETLIST=os.path.abspath(netlist))
    run(["openroad", "-no_init", "-exit", "tests/scan/write_netlist.tcl"], f"{build}/write_netlist.log",
        timeout, env)


def netlist_cells(netlist):
    text = open(netlist).read()
    used = {}
    for master, connections in re.findall(r"^\s*(\w+)\s+(?:\\\S+|\w+)\s*\(([^;]*)\);", text, re.M):
        if master != "module":
            used.setdefault(master, set()).add(bool(connections.strip()))
    return used


def read_chains(path):
    chains = []
    for number, line in enumerate(open(path), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        match = re.fullmatch(r"chain (\d+) (\d+)", line)
        if match:
            chains.append([int(match.group(1)), int(match.group(2)), []])
        elif chains and re.fullmatch(r"\S+", line):
            chains[-1][2].append(line)
        else:
            raise Failure(f"{path}:{number}: unparsed line {line!r}")
    for index, count, flops in chains:
        if count != len(flops):
            raise Failure(f"{path}: chain {index} lists {len(flops)} flops, its header says {count}")
    if [chain[0] for chain in chains] != list(range(CHAINS)):
        raise Failure(f"{path}: chains {[chain[0] for chain in chains]}, expected 0 to {CHAINS - 1}")
    return [(count, flops) for _, count, flops in chains]


# ----------------------------------------------------------------------------
# Shift and compare
# ----------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", default="build/flow/place.def")
    parser.add_argument("--netlist", help="simulate this netlist instead of one written from --def")
    parser.add_argument("--chains", default="build/flow/scan_chains.txt")
    parser.add_argument("--build", default="build/checks/scan")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1200)
    args = parser.parse_args()

    os.chdir(ROOT)
    os.makedirs(args.build, exist_ok=True)
    start = time.time()
    passed = failed = 0
    try:
        if not shutil.which("openroad"):
            raise Failure("openroad is not on the path")
        if not os.access("tools/simulate.sh", os.X_OK):
            raise Failure("tools/simulate.sh is missing")
        chains = read_chains(args.chains)

        # Netlist and cell models
        netlist = args.netlist or f"{args.build}/netlist.v"
        if not args.netlist:
            write_netlist(args.def_file, netlist, args.build, args.timeout)
        if not os.path.isfile(netlist):
            raise Failure(f"missing {netlist}")
        used = netlist_cells(netlist)
        if not used:
            raise Failure(f"{netlist}: no cells found")
        macros = [MACRO_MODELS[name] for name in used if name in MACRO_MODELS]
        models, missing = library_models(set(used) - set(MACRO_MODELS))
        for name in sorted(missing):
            if used[name] != {False}:
                raise Failure(f"{name} is in neither the libraries nor the macro models")
            models.append(f"module {name} ();\nendmodule\n")
        with open(f"{args.build}/cells.v", "w") as handle:
            handle.write("\n".join(models))
        print(f"netlist   {netlist}: {len(used)} cell types, models in {args.build}/cells.v")

        # Pattern
        cycles = max(count for count, _ in chains) + EXTRA_CYCLES
        draw = random.Random(args.seed)
        pattern = [[draw.randint(0, 1) for _ in range(CHAINS)] for _ in range(cycles)]
        with open(f"{args.build}/pattern.mem", "w") as handle:
            for word in pattern:
                handle.write("".join(str(bit) for bit in reversed(word)) + "\n")

        # Simulation
        with open(f"{args.build}/files.f", "w") as handle:
            for path in [f"{args.build}/cells.v"] + macros + [netlist, "tests/scan/scan_shift_tb.sv"]:
                handle.write(os.path.abspath(path) + "\n")
        log = f"{args.build}/sim.log"
        sim_start = time.time()
        run(["tools/simulate.sh", f"{args.build}/files.f", "scan_shift_tb", "--seed", str(args.seed),
             "--no-specify", "--threads", str(args.threads),
             f"+patterns={os.path.abspath(args.build)}/pattern.mem", f"+cycles={cycles}"],
            log, args.timeout)
        print(f"simulated {cycles} shift cycles at 100 MHz in {time.time() - sim_start:.0f} s")

        outputs = []
        done = False
        for line in open(log):
            match = re.fullmatch(r"shift (\d+) ([01xz]{8})", line.strip())
            if match:
                if int(match.group(1)) != len(outputs):
                    raise Failure(f"{log}: cycle {match.group(1)} out of order")
                outputs.append(match.group(2)[::-1])
            elif line.strip() == "shift done":
                done = True
            elif line.startswith("shift"):
                raise Failure(f"{log}: {line.strip()}")
        if not done or len(outputs) != cycles:
            raise Failure(f"{log}: {len(outputs)} of {cycles} cycles recorded")
    except (Failure, OSError) as error:
        print(f"FAIL  {error}")
        print("0 passed, 1 failed")
        return 1

    # Every scan flop of the netlist is in a chain, but for spare flops whose
    # clock is still on their cluster's tie net
    flops = len([name for name, clock in re.findall(r"^\s*SDFH\w+\s+(\S+)\s*\(\s*\.CLK\(([^)\s]+)", open(netlist).read(), re.M)
                 if not (name.startswith("spare_") and re.fullmatch(r"spare_c\d+_low", clock))])
    listed = sum(count for count, _ in chains)
    passed += flops == listed
    failed += flops != listed
    print(f"{'pass' if flops == listed else 'FAIL'}  {flops} scan flops in the netlist, {listed} in the chain file")

    # Chain i of L inverting stages gives scan_in of L cycles earlier,
    # inverted when L is odd.
    print(f"{'chain':>5} {'length':>7} {'measured':>9} {'inverts':>8}  result")
    tail = 64
    for index, (length, _) in enumerate(chains):
        seen = [outputs[cycle][index] for cycle in range(cycles)]
        expected = [str(pattern[cycle - length][index] ^ (length & 1)) for cycle in range(length, cycles)]
        errors = sum(a != b for a, b in zip(seen[length:], expected))

        # Delay and polarity at which the last cycles match the pattern
        measured, inverts = None, None
        for delay in range(1, cycles - tail):
            for flip in (0, 1):
                if all(seen[cycle] == str(pattern[cycle - delay][index] ^ flip)
                       for cycle in range(cycles - tail, cycles)):
                    measured, inverts = delay, flip
                    break
            if measured:
                break
        good = errors == 0 and measured == length and inverts == length & 1
        passed += good
        failed += not good
        note = "" if good else f" ({errors} of {len(expected)} cycles differ, first at cycle " \
            f"{next((length + i for i, (a, b) in enumerate(zip(seen[length:], expected)) if a != b), '-')})"
        print(f"{index:>5} {length:>7} {measured if measured else '-':>9} "
              f"{('yes' if inverts else 'no') if measured else '-':>8}  {'pass' if good else 'FAIL'}{note}")

    print(f"run time {time.time() - start:.0f} s")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
