#!/usr/bin/env python3
# ============================================================================
# run_bench.py: build the testbench and run every bench run
# ============================================================================

import argparse
import json
import os
import subprocess
import sys
import time

parser = argparse.ArgumentParser()
parser.add_argument("--build", default="build/bench")
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--only", nargs="*", default=None)
parser.add_argument("--design", default="design.json")
parser.add_argument("--also", nargs="*", default=[])
# Simulator options for every run, such as an error limit that lets a run go
# on past a failed assertion inside the design to the bench's own checks
parser.add_argument("--sim-args", nargs="*", default=[])
args = parser.parse_args()

design = json.load(open(args.design))
bench = design["bench"]
files = sorted(f"models/{name}" for name in os.listdir("models") if name.endswith(".sv"))
files += design["files"] + bench["files"]

# Checkers bound inside the design run here, because the sign-off bench may
# not look inside the design. Sign-off runs the bank read checker in a bench
# of its own.
files += ["tb/head_weight_check.sv", "tb/reset_handshake_check.sv", "tb/bank_read_check.sv",
          "tb/exp_lookup_check.sv", "tb/ring_drop_check.sv"]
defines = sorted(set(design.get("defines", []) + bench.get("defines", [])))
period = design["clocks"][0]["period_ns"]
os.makedirs(args.build, exist_ok=True)

# Build
command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
           "-j", str(args.threads), "--top-module", bench["top"],
           *[f"-I{folder}" for folder in design["inc"]],
           *[f"+define+{name}" for name in defines],
           "--Mdir", f"{args.build}/obj", "-o", "sim", *files]
with open(f"{args.build}/build.log", "w") as log:
    if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
        print(f"bench build failed, see {args.build}/build.log")
        print("0 passed, 1 failed")
        sys.exit(1)

# Runs
passed = 0
failed = 0
# Runs beyond the design file's list, for a bench that holds as many runs as
# sign-off takes
for plusargs in bench["plusargs"] + args.also:
    name = plusargs.replace("+", "").replace(" ", ",")
    if args.only and not any(word in name for word in args.only):
        continue
    start = time.time()
    with open(f"{args.build}/{name}.log", "w") as log:
        result = subprocess.run([f"{args.build}/obj/sim", *plusargs.split(), *args.sim_args,
                                 f"+period_ns={period}"],
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=120)
        log.write(result.stdout)
    # Verilator's own report lines start with "- " and follow the bench's last line.
    lines = [line for line in result.stdout.splitlines() if line.strip() and not line.startswith("- ")]
    # A failed assertion or $error fails the run even where an error limit
    # let it go on to BENCH PASS.
    good = result.returncode == 0 and lines and lines[-1].strip() == "BENCH PASS" \
        and not any("BENCH FAIL" in line or "%Error" in line or "Assertion failed" in line for line in lines)
    figures = [line for line in lines if line.startswith("FIGURE") or "conflict-free" in line]
    print(f"{'PASS' if good else 'FAIL'}  {name:24s} {time.time() - start:6.2f} s  {' '.join(figures)}")
    passed += good
    failed += not good

print(f"{passed} passed, {failed} failed")
sys.exit(1 if failed else 0)
