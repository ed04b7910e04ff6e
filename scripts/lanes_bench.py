#!/usr/bin/env python3
# ============================================================================
# lanes_bench.py: the bench at every supported LANES value
# ============================================================================

import argparse
import json
import re
import shutil
import subprocess
import sys

sys.path.insert(0, "model")
import taranto_dsa_model as model  # noqa: E402

# The bench may not override parameters, so each value gets a copy of the
# RTL whose top-level default is changed.
parser = argparse.ArgumentParser()
parser.add_argument("--design", default="design.json")
parser.add_argument("--build", default="build")
args = parser.parse_args()

design = json.load(open(args.design))
results = []
for lanes in (1, 2, 3, 4):
    folder = f"{args.build}/lanes{lanes}"
    shutil.rmtree(folder, ignore_errors=True)
    shutil.copytree("rtl", f"{folder}/rtl")
    top = open(f"{folder}/rtl/taranto_dsa.sv").read()
    top, count = re.subn(r"parameter int LANES = \d+", f"parameter int LANES = {lanes}", top)
    if count != 1:
        sys.exit("LANES default not found in rtl/taranto_dsa.sv")
    open(f"{folder}/rtl/taranto_dsa.sv", "w").write(top)
    copy = dict(design)
    copy["files"] = [f"{folder}/{name}" for name in design["files"]]
    copy["inc"] = [f"{folder}/rtl"]
    json.dump(copy, open(f"{folder}/design.json", "w"), indent=1)
    result = subprocess.run([sys.executable, "scripts/run_bench.py", "--design", f"{folder}/design.json",
                             "--build", f"{folder}/bench"], capture_output=True, text=True)
    print(f"LANES = {lanes}")
    print(result.stdout)

    # The bench counts the conflict-free time at the model's LANES.
    figure = re.search(r"conflict-free (\d+) cycles, measured (\d+)", result.stdout)
    if not figure:
        print("no conflict-free figure in the workload run")
        results.append(False)
        continue
    cycles = int(figure.group(2))
    conflict_free = int(figure.group(1)) * -(-8 // lanes) // -(-8 // model.LANES)
    print(f"sustained at LANES = {lanes}: {100 * conflict_free / cycles:.1f}% "
          f"({conflict_free} conflict-free cycles, {cycles} measured)")
    results.append(result.returncode == 0)

print(f"{sum(results)} passed, {len(results) - sum(results)} failed")
sys.exit(0 if all(results) else 1)
