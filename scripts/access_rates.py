#!/usr/bin/env python3
# ============================================================================
# access_rates.py: macro access rates and clock pin power
# ============================================================================

import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

# Energy of one clock pin for one rising and one falling edge
PIN_PULSE_PJ = 2 * 1.345

parser = argparse.ArgumentParser()
parser.add_argument("--design", nargs="+", default=["design.json", "design_1100.json"])
parser.add_argument("--build", default="build/access_rates")
parser.add_argument("--bind", default="tests/cases/access_rates/macro_access_count.sv")
parser.add_argument("--threads", type=int, default=4)
args = parser.parse_args()


def stop(message):
    print(f"ACCESS RATES FAIL  {message}")
    sys.exit(1)


COUNT_LINE = re.compile(r"ACCESS \S*?dut\.(\S+)\.u_access_count((?: \w+ [\d.]+)+)")
FIELDS = ["total_cycles", "run_cycles", "reads", "writes", "accesses", "read_pulses", "write_pulses"]


def measure(design_path):
    """Counts of the workload run, one entry per macro wrapper."""
    try:
        design = json.loads(Path(design_path).read_text())
    except (OSError, ValueError) as error:
        stop(f"cannot read {design_path}: {error}")
    bench = design["bench"]
    period = design["clocks"][0]["period_ns"]
    folder = Path(args.build) / Path(design_path).stem
    folder.mkdir(parents=True, exist_ok=True)
    if not Path(args.bind).is_file():
        stop(f"bind file {args.bind} not found")

    # Build
    files = sorted(f"models/{name}" for name in os.listdir("models") if name.endswith(".sv"))
    files += design["files"] + bench["files"] + [args.bind]
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-j", str(args.threads), "--top-module", bench["top"],
               *[f"-I{include}" for include in design["inc"]],
               "--Mdir", str(folder / "obj"), "-o", "sim", *files]
    with open(folder / "build.log", "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            stop(f"bench build failed for {design_path}, see {folder}/build.log")

    # Workload run
    found = [entry for entry in bench["plusargs"] if entry.split()[0] == "+test=workload"]
    if len(found) != 1:
        stop(f"{design_path} has no single workload run among its bench plusargs")
    run = [str(folder / "obj" / "sim"), *found[0].split(), f"+period_ns={period}"]
    result = subprocess.run(run, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=120)
    (folder / "workload.log").write_text(result.stdout)
    lines = [line for line in result.stdout.splitlines() if line.strip() and not line.startswith("- ")]
    bench_lines = [line for line in lines if not line.startswith("ACCESS ")]
    if result.returncode != 0 or not bench_lines or bench_lines[-1].strip() != "BENCH PASS":
        stop(f"workload run failed for {design_path}, see {folder}/workload.log")

    # Counts
    macros = {}
    for line in lines:
        match = COUNT_LINE.match(line)
        if not match:
            continue
        words = match.group(2).split()
        values = dict(zip(words[0::2], words[1::2]))
        macros[match.group(1)] = {name: int(values[name]) for name in FIELDS}
        macros[match.group(1)]["start_ns"] = float(values["start_ns"])
        macros[match.group(1)]["end_ns"] = float(values["end_ns"])
    banks = sorted(name for name in macros if ".u_bank_" in name)
    contexts = sorted(name for name in macros if ".u_ctx" in name)
    if len(banks) != 8 or len(contexts) != 2 or len(macros) != 10:
        stop(f"expected counts of 8 feature banks and 2 context macros, found {len(banks)} and "
             f"{len(contexts)} in {folder}/workload.log")
    for name in banks + contexts:
        counts = macros[name]
        wanted = ["run_cycles", "accesses"] + (["reads", "writes"] if name in contexts else [])
        zero = [field for field in wanted if counts[field] == 0]
        if zero:
            stop(f"{name}: zero count of {', '.join(zero)}")

        # The estimate takes one pin pulse for each enabled cycle, so the pulses
        # seen at the macro pins must match.
        if name in banks:
            expected = (counts["accesses"], counts["accesses"])
        else:
            expected = (counts["reads"], counts["writes"])
        if (counts["read_pulses"], counts["write_pulses"]) != expected:
            stop(f"{name}: clock pin pulses {counts['read_pulses']} and {counts['write_pulses']} "
                 f"differ from the enabled cycles {expected[0]} and {expected[1]}")
    return period, banks, contexts, macros


def report(design_path, period, banks, contexts, macros):
    frequency = 1.0 / period
    pin_mw = PIN_PULSE_PJ * frequency
    cycles = macros[banks[0]]["run_cycles"]
    total = macros[banks[0]]["total_cycles"]
    start = macros[banks[0]]["start_ns"]
    end = macros[banks[0]]["end_ns"]
    if any(macros[name]["run_cycles"] != cycles for name in macros):
        stop("the macros disagree on the cycles of the run")

    print(f"{design_path}: clk {period:.3f} ns ({frequency:.3f} GHz), workload run")
    print(f"  run window: {cycles} rising clk edges from the first after the reset release "
          f"({start:.3f} ns) to the end of the run ({end:.3f} ns)")
    print(f"  whole run: {total} rising clk edges from time 0")
    print()

    # Access table
    header = f"  {'macro':28s} {'cycles':>7s} {'reads':>7s} {'writes':>7s} {'either':>7s} " \
             f"{'read %':>7s} {'write %':>7s} {'either %':>8s}"
    print(header)
    print("  " + "-" * (len(header) - 2))
    for name in banks + contexts:
        counts = macros[name]
        rate = {field: 100.0 * counts[field] / cycles for field in ("reads", "writes", "accesses")}
        print(f"  {name:28s} {cycles:7d} {counts['reads']:7d} {counts['writes']:7d} {counts['accesses']:7d} "
              f"{rate['reads']:7.2f} {rate['writes']:7.2f} {rate['accesses']:8.2f}")
    print()

    # Clock pin power
    # Power is the mean over the run window. Energy covers the whole run, in
    # which an ungated pin also pulses before the reset release.
    bank_pulses = sum(macros[name]["accesses"] for name in banks)
    shared_pulses = sum(2 * macros[name]["accesses"] for name in contexts)
    split_pulses = sum(macros[name]["reads"] + macros[name]["writes"] for name in contexts)
    rows = [
        ("feature banks, ungated", len(banks), len(banks) * cycles, len(banks) * total),
        ("feature banks, gated by enable", len(banks), bank_pulses, bank_pulses),
        ("context macros, ungated", 2 * len(contexts), 2 * len(contexts) * cycles, 2 * len(contexts) * total),
        ("context macros, one gate on read or write", 2 * len(contexts), shared_pulses, shared_pulses),
        ("context macros, one gate for each clock", 2 * len(contexts), split_pulses, split_pulses),
    ]
    rows += [
        ("all ten, ungated", rows[0][1] + rows[2][1], rows[0][2] + rows[2][2], rows[0][3] + rows[2][3]),
        ("all ten, banks gated, one context gate", rows[1][1] + rows[3][1], rows[1][2] + rows[3][2],
         rows[1][3] + rows[3][3]),
        ("all ten, banks gated, two context gates", rows[1][1] + rows[4][1], rows[1][2] + rows[4][2],
         rows[1][3] + rows[4][3]),
    ]
    print(f"  clock pin power, {PIN_PULSE_PJ:.2f} pJ a pin a cycle ({pin_mw:.3f} mW a pin ungated)")
    header = f"  {'group':42s} {'pins':>4s} {'pulses':>7s} {'mW':>7s} {'nJ, whole run':>14s}"
    print(header)
    print("  " + "-" * (len(header) - 2))
    for label, pins, pulses, run_pulses in rows:
        print(f"  {label:42s} {pins:4d} {pulses:7d} {pulses / cycles * pin_mw:7.3f} "
              f"{run_pulses * PIN_PULSE_PJ / 1000.0:14.2f}")
    print()


results = [(path, *measure(path)) for path in args.design]
for entry in results:
    report(*entry)
print("ACCESS RATES PASS")
