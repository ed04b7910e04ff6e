#!/usr/bin/env python3
# ============================================================================
# ring_mutants.py: bench runs against hand-written mutants of one RTL file
# ============================================================================

# The ring node's mutants are the default; a mutants file that names another
# RTL file with a top-level "file" key mutates that file instead.

import argparse
import json
import shutil
import subprocess
import sys
import tomllib
from pathlib import Path

DEFAULT_TARGET = "rtl/ring_node.sv"

parser = argparse.ArgumentParser()
parser.add_argument("--mutants", default="tests/cases/ring_mutants/mutants.toml")
parser.add_argument("--build", default="build/ring_mutants")
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--runs", nargs="+", default=["ring", "ring_drop", "reset_ring"])
parser.add_argument("--design", default="design.json")
parser.add_argument("--title", default="RING MUTANTS")
# Runs beyond the design file's list, as plusargs
parser.add_argument("--also", nargs="*", default=[])
# With --ports a failed assertion inside the design does not end a run, so
# the bench's own checks at the ports decide whether a mutant listed with
# "ports = true" is caught there.
parser.add_argument("--ports", action="store_true")
args = parser.parse_args()


def stop(message):
    print(f"{args.title} FAIL  {message}")
    sys.exit(1)


# Inputs
try:
    design = json.loads(Path(args.design).read_text())
    listing = tomllib.loads(Path(args.mutants).read_text())
    TARGET = listing.get("file", DEFAULT_TARGET)
    source = Path(TARGET).read_text()
    mutants = listing.get("mutant", [])
except (OSError, ValueError) as error:
    stop(f"cannot read the inputs: {error}")
if not mutants:
    stop(f"{args.mutants} holds no mutant")
if TARGET not in design["files"]:
    stop(f"{TARGET} is not among the design files")

plusargs = []
for name in args.runs:
    found = [entry for entry in design["bench"]["plusargs"] if entry.split()[0] == f"+test={name}"]
    if len(found) != 1:
        stop(f"bench run {name} is not in the bench plusargs")
    plusargs += found
plusargs += args.also

if any(mutant.get("ports") for mutant in mutants) and not args.ports:
    stop("a mutant must be caught at the ports, which needs --ports")

names = [mutant.get("name", "") for mutant in mutants]
if "" in names or len(set(names)) != len(names) or "unmutated" in names:
    stop("every mutant needs its own name")


def mutate(mutant):
    """The mutated source, or an error message."""
    lines = source.splitlines(keepends=True)
    start = 0
    if "after" in mutant:
        anchors = [i for i, line in enumerate(lines) if mutant["after"] in line]
        if not anchors:
            return None, f"no line holds {mutant['after']!r}"
        start = anchors[0] + 1
    hits = [i for i in range(start, len(lines)) if mutant["find"] in lines[i]]
    if not hits:
        return None, f"no line holds {mutant['find']!r}"
    if "after" not in mutant and len(hits) > 1:
        return None, f"{len(hits)} lines hold {mutant['find']!r}"
    index = hits[0]
    changed = lines[index].replace(mutant["find"], mutant["replace"], 1)
    if changed == lines[index]:
        return None, "the replacement changes nothing"
    lines[index] = changed
    return "".join(lines), None


# The bench script binds the checkers that make test binds, so a checker that
# fires fails its run here too.
def run_variant(name, text):
    """Bench results of one variant: (failed runs, first failure line), or None if it did not build."""
    folder = Path(args.build) / name
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    (folder / Path(TARGET).name).write_text(text)
    variant = json.loads(json.dumps(design))
    variant["files"] = [str(folder / Path(TARGET).name) if f == TARGET else f for f in design["files"]]
    variant["bench"]["plusargs"] = plusargs
    (folder / "design.json").write_text(json.dumps(variant, indent=2))
    command = [sys.executable, "scripts/run_bench.py", "--build", str(folder),
               "--design", str(folder / "design.json"), "--threads", str(args.threads)]
    if args.ports:
        command += ["--sim-args=+verilator+error+limit+100000"]
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    (folder / "bench.txt").write_text(result.stdout)

    # The objects are large and are rebuilt on every run.
    shutil.rmtree(folder / "obj", ignore_errors=True)

    if "bench build failed" in result.stdout:
        return None
    verdicts = [line.split() for line in result.stdout.splitlines() if line.startswith(("PASS", "FAIL"))]
    if len(verdicts) != len(plusargs):
        return None
    failed = [words[1].replace("test=", "") for words in verdicts if words[0] == "FAIL"]
    first = ""
    at_ports = ""
    for run in failed:
        log = folder / f"test={run}.log"
        log_lines = log.read_text().splitlines() if log.exists() else []
        lines = [failure(line) for line in log_lines if "BENCH FAIL" in line or "Assertion failed in " in line]
        if lines and not first:
            first = lines[0]
        ports = [line.split("BENCH FAIL ", 1)[1] for line in log_lines if line.startswith("BENCH FAIL ")]
        if ports and not at_ports:
            at_ports = ports[0]
    return failed, first, at_ports


def failure(line):
    """The bench's failure text, or a bound checker's assertion name and message."""
    if "Assertion failed in " not in line:
        return line.split("BENCH FAIL ", 1)[-1]
    path, _, message = line.split("Assertion failed in ", 1)[1].partition(": ")
    return f"{path.split('.')[-1]}: {message}"


# Unmutated design
print(f"mutants of {TARGET}: runs {' '.join(args.runs + [entry.split()[0].replace('+test=', '') for entry in args.also])}, {len(mutants)} mutants from {args.mutants}")
baseline = run_variant("unmutated", source)
if baseline is None:
    stop(f"the unmutated design gives no result, see {args.build}/unmutated/bench.txt")
if baseline[0]:
    stop(f"the unmutated design fails {', '.join(baseline[0])}: {baseline[1]}")
print("unmutated design passes")

# Mutants
rows = []
bad = 0
for mutant in mutants:
    name = mutant["name"]
    equivalent = mutant.get("equivalent")
    text, error = mutate(mutant)
    if error:
        rows.append((name, "NOT APPLIED", error))
        bad += 1
        continue
    outcome = run_variant(name, text)
    if outcome is None:
        rows.append((name, "NO RESULT", f"the bench did not build or run, see {args.build}/{name}/bench.txt"))
        bad += 1
        continue
    failed, first, at_ports = outcome
    if failed and mutant.get("ports") and not at_ports:
        rows.append((name, "NOT AT PORTS", f"{', '.join(failed)}: {first}"))
        bad += 1
    elif failed and mutant.get("ports"):
        inside = f"; first inside the design: {first}" if first != at_ports else ""
        rows.append((name, "CAUGHT", f"{', '.join(failed)}: at the ports: {at_ports}{inside}"))
    elif failed and equivalent:
        rows.append((name, "NOT EQUIVALENT", f"{', '.join(failed)}: {first}"))
        bad += 1
    elif failed:
        rows.append((name, "CAUGHT", f"{', '.join(failed)}: {first}"))
    elif equivalent:
        rows.append((name, "EQUIVALENT", equivalent))
    else:
        rows.append((name, "SURVIVED", "every run passes"))
        bad += 1
    print(f"{rows[-1][1]:14s}  {name}", flush=True)

# Table
width = max(len(row[0]) for row in rows)
print()
print(f"{'mutant':{width}s}  {'result':14s}  detail")
for name, result, detail in rows:
    print(f"{name:{width}s}  {result:14s}  {detail}")
counts = {result: sum(row[1] == result for row in rows) for result in ("CAUGHT", "EQUIVALENT", "SURVIVED")}
print()
print(f"{counts['CAUGHT']} caught, {counts['EQUIVALENT']} equivalent, {counts['SURVIVED']} survived, "
      f"{len(rows)} mutants")
if bad:
    stop(f"{bad} of {len(rows)} mutants survived, gave no result or contradict their listing")
print(f"{args.title} PASS")
