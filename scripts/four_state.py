#!/usr/bin/env python3
# ============================================================================
# four_state.py: control outputs known after reset, from X and random starts
# ============================================================================

import argparse
import json
import os
import re
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
HARNESS = ["tests/four_state/x_watch.sv", "tests/four_state/four_state_tb.sv"]
WATCH = re.compile(r"watch (\S+) cycles (\d+) unknown (\d+) first ([\d.]+) signature ([0-9a-f]{16})")
READY = re.compile(r"four_state q_ready high at ([\d.]+) ns")
ACCEPTED = re.compile(r"four_state (reset .*|done)")


class Failure(Exception):
    pass


def simulate(name, options, files, args):
    log = f"{args.build}/{name.replace(':', '_')}.log"
    command = ["tools/simulate.sh", files, "four_state_tb",
               "--threads", str(args.threads), "--seed", "1", *options, *args.plusargs]
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=args.timeout, cwd=ROOT)
        except subprocess.TimeoutExpired:
            raise Failure(f"{name}: the simulator ran past {args.timeout} s, see {log}")
    if result.returncode != 0:
        raise Failure(f"{name}: the simulator exited with {result.returncode}, see {log}")

    watches = {}
    done = False
    ready = None
    for line in open(log):
        line = line.strip()
        match = WATCH.fullmatch(line)
        if match:
            signal, cycles, unknown, first, signature = match.groups()
            watches[signal] = (int(cycles), int(unknown), float(first), signature)
        elif READY.fullmatch(line):
            ready = float(READY.fullmatch(line).group(1))
        elif line == "four_state done":
            done = True
        elif line and not ACCEPTED.fullmatch(line):
            raise Failure(f"{name}: unparsed line in {log}: {line}")
    if not done or not watches:
        raise Failure(f"{name}: the run did not finish, see {log}")
    return watches, ready


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build/checks/four_state")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--random-starts", type=int, default=3)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("plusargs", nargs="*", help="harness options, such as +compute_first")
    args = parser.parse_args()

    os.chdir(ROOT)
    os.makedirs(args.build, exist_ok=True)
    start = time.time()

    # Runs: one from X, then random starts of the design in two states.
    # The random starts drop the design's assertions, which are disabled
    # only while the reset is unknown and so fire on a random state before
    # the reset has acted.
    runs = [("four-state", [])]
    runs += [(f"random:{seed}", ["--random-start", str(seed), "taranto_dsa"])
             for seed in range(1, args.random_starts + 1)]
    try:
        if not os.access("tools/simulate.sh", os.X_OK):
            raise Failure("tools/simulate.sh is missing")
        design = json.load(open(args.design))
        sources = sorted(f"models/{name}" for name in os.listdir("models") if name.endswith(".sv"))
        sources += design["files"] + HARNESS
        for path in sources:
            if not os.path.isfile(path):
                raise Failure(f"missing {path}")
        files = f"{args.build}/files.f"
        with open(files, "w") as handle:
            handle.writelines(f"-I{os.path.abspath(folder)}\n" for folder in design["inc"])
            handle.writelines(f"+define+{name}\n" for name in design.get("defines", []))
            handle.writelines(f"{os.path.abspath(path)}\n" for path in sources)
        results = {}
        ready = {}
        for name, options in runs:
            run_start = time.time()
            results[name], ready[name] = simulate(name, options, files, args)
            print(f"run {name:12s} {time.time() - run_start:5.1f} s, {len(results[name])} signals, "
                  f"q_ready high at {ready[name] if ready[name] else '-'} ns")
    except (Failure, OSError, ValueError, KeyError) as error:
        print(f"FAIL  {error}")
        print("0 passed, 1 failed")
        return 1

    # A signal passes when it is never unknown from X, and every random start
    # gives the same trace.
    reference = results["four-state"]
    passed = failed = 0
    print(f"\n{'signal':28s} {'cycles':>7} {'unknown':>8} {'first ns':>9} {'starts agree':>13}  result")
    for signal, (cycles, unknown, first, signature) in reference.items():
        agree = sum(results[name].get(signal, (0, 0, 0, ""))[3] == signature for name, _ in runs[1:])
        good = cycles > 0 and unknown == 0 and agree == len(runs) - 1
        passed += good
        failed += not good
        print(f"{signal:28s} {cycles:>7} {unknown:>8} {first if unknown else '-':>9} "
              f"{f'{agree} of {len(runs) - 1}':>13}  {'pass' if good else 'FAIL'}")

    # After reset the configuration copy arrives and opens the query port
    opened = all(ready[name] == ready["four-state"] for name, _ in runs) and ready["four-state"] is not None
    passed += opened
    failed += not opened
    print(f"{'q_ready rises after the copy':28s} {'':>7} {'':>8} {'':>9} "
          f"{f'{sum(ready[name] is not None for name, _ in runs)} of {len(runs)}':>13}  {'pass' if opened else 'FAIL'}")
    for name, _ in runs[1:]:
        for signal in set(results[name]) - set(reference):
            print(f"{signal:28s} only in the run {name}  FAIL")
            failed += 1

    print(f"\nrun time {time.time() - start:.0f} s")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
