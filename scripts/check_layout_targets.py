#!/usr/bin/env python3
# ============================================================================
# check_layout_targets.py: utilization, clock tree and SLVT share of a layout
# ============================================================================

import argparse
import os
import re
import shutil
import subprocess
import sys
import time
import tomllib

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
LEFS = ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
        "fakeram_256x64.lef", "fakeram7_256x34.lef", "fakeregfile_128x64.lef"]
LIBERTY = ["fakeram_256x64.lib", "fakeram7_256x34.lib", "fakeregfile_128x64.lib"]
CLOCKS = {"clk": 1000.0, "ring_clk": 10000.0}
FILL = ("FILLER", "DECAP")

SLVT_SHARE = 0.25

# The bank read loop of the specification allows 100 ps for corner register
# setup and clock skew together, so no tree may spread wider.
MAX_SKEW_PS = {"clk": 100.0, "ring_clk": 100.0}

# A port net with more sinks than this has no tree behind it
TREE_FANOUT = 64


class Failure(Exception):
    pass


def start_targets(path):
    """Planned utilization at the start of placement and its tolerance"""
    try:
        with open(path, "rb") as handle:
            table = tomllib.load(handle)["layout"]
        return float(table["start_utilization"]), float(table["start_tolerance"])
    except (OSError, tomllib.TOMLDecodeError, KeyError, TypeError, ValueError) as error:
        raise Failure(f"targets {path}: {error!r}")


# ----------------------------------------------------------------------------
# Layout figures from DEF and LEF
# ----------------------------------------------------------------------------


def lef_sizes():
    sizes = {}
    for name in LEFS:
        path = f"{PLATFORM}/lef/{name}"
        if not os.path.isfile(path):
            raise Failure(f"missing {path}")
        for macro, width, height in re.findall(
                r"^(?:MACRO|SITE)\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", open(path).read(), re.M | re.S):
            sizes.setdefault(macro, (float(width), float(height)))
    return sizes


def layout_figures(def_file, sizes):
    if not os.path.isfile(def_file):
        raise Failure(f"missing {def_file}")
    text = open(def_file).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not units or not section:
        raise Failure(f"{def_file}: no units or components section")
    units = int(units.group(1))

    # Core as the bounding box of the rows
    rows = re.findall(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY \d+ STEP (\d+) \d+", text, re.M)
    if not rows or any(site not in sizes for site, *_ in rows):
        raise Failure(f"{def_file}: no rows, or a row of an unknown site")
    low_x = min(int(x) for _, x, _, _, _ in rows) / units
    low_y = min(int(y) for _, _, y, _, _ in rows) / units
    high_x = max(int(x) + int(count) * int(step) for _, x, _, count, step in rows) / units
    high_y = max(int(y) / units + sizes[site][1] for site, _, y, _, _ in rows)
    core = (high_x - low_x) * (high_y - low_y)

    masters = re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(2), re.M)
    if len(masters) != int(section.group(1)):
        raise Failure(f"{def_file}: {len(masters)} components read of {section.group(1)}")
    cells = slvt = taps = macros = 0
    area = 0.0
    for master in masters:
        if master not in sizes:
            raise Failure(f"{def_file}: no LEF size for {master}")
        if master.startswith(FILL):
            continue
        width, height = sizes[master]
        area += width * height
        if master.startswith("fake"):
            macros += 1
        elif master.startswith("TAPCELL"):
            taps += 1
        else:
            cells += 1
            slvt += master.endswith("_SL")
    return {"core": core, "area": area, "cells": cells, "slvt": slvt, "taps": taps, "macros": macros}


# ----------------------------------------------------------------------------
# Clock latency in a timing session of its own
# ----------------------------------------------------------------------------

TIMING_SCRIPT = """\
foreach lef $::env(LEFS) {{
  read_lef $lef
}}
foreach lib $::env(LIBS) {{
  read_liberty $lib
}}
read_def $::env(DEF)

{clocks}
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
if {{$::env(SPEF) ne ""}} {{
  read_spef $::env(SPEF)
}} else {{
  estimate_parasitics -placement
}}

set out [open $::env(OUT) w]
foreach clock [all_clocks] {{
  set name [get_name $clock]
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  puts $out "tree $name [llength [$net getITerms]]"
}}
# Register clock pins list one clock pin of a macro, so every macro pin that
# the clocks reach is added.
set pins [all_registers -clock_pins]
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ fake*" *]] {{
  if {{[llength [get_property $pin clocks]]}} {{
    lappend pins $pin
  }}
}}
set seen [dict create]
foreach pin $pins {{
  set name [get_full_name $pin]
  if {{[dict exists $seen $name]}} continue
  dict set seen $name 1
  foreach clock [get_property $pin clocks] {{
    puts $out "latency [get_name $clock] [get_property $pin arrival_max_rise] $name"
  }}
}}
puts $out "end"
close $out
"""


def clock_latency(def_file, spef, build, timeout):
    if not shutil.which("openroad"):
        raise Failure("openroad is not on the path")
    libraries = []
    for vt in ("LVT", "SLVT"):
        for group in ("SEQ", "AO", "OA", "SIMPLE", "INVBUF"):
            found = sorted(f for f in os.listdir(f"{PLATFORM}/lib/NLDM")
                           if f.startswith(f"asap7sc7p5t_{group}_{vt}_SS_nldm_2"))
            if not found:
                raise Failure(f"no {group} {vt} SS library in {PLATFORM}/lib/NLDM")
            libraries.append(f"{PLATFORM}/lib/NLDM/{found[-1]}")
    libraries += [f"{PLATFORM}/lib/NLDM/{name}" for name in LIBERTY]
    for path in libraries + ([spef] if spef else []):
        if not os.path.isfile(path):
            raise Failure(f"missing {path}")

    clocks = "\n".join(f"create_clock -name {name} -period {period} [get_ports {name}]"
                       for name, period in CLOCKS.items())
    with open(f"{build}/latency.tcl", "w") as handle:
        handle.write(TIMING_SCRIPT.format(clocks=clocks))
    out = f"{build}/latency.txt"
    if os.path.exists(out):
        os.remove(out)
    env = dict(os.environ, LEFS=" ".join(f"{PLATFORM}/lef/{name}" for name in LEFS), LIBS=" ".join(libraries),
               DEF=os.path.abspath(def_file), SPEF=os.path.abspath(spef) if spef else "", OUT=os.path.abspath(out),
               PLATFORM_DIR=PLATFORM)
    with open(f"{build}/latency.log", "w") as log:
        try:
            result = subprocess.run(["openroad", "-no_init", "-exit", f"{build}/latency.tcl"], stdout=log,
                                    stderr=subprocess.STDOUT, env=env, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise Failure(f"the timing session ran past {timeout} s, see {build}/latency.log")
    if result.returncode != 0 or not os.path.isfile(out):
        raise Failure(f"the timing session failed, see {build}/latency.log")

    trees, latency, ended = {}, {name: [] for name in CLOCKS}, False
    for number, line in enumerate(open(out), 1):
        words = line.split()
        if len(words) == 3 and words[0] == "tree" and words[1] in CLOCKS:
            trees[words[1]] = int(words[2])
        elif len(words) == 4 and words[0] == "latency" and words[1] in CLOCKS \
                and re.fullmatch(r"-?[\d.]+(e-?\d+)?", words[2]):
            latency[words[1]].append((float(words[2]), words[3]))
        elif words == ["end"]:
            ended = True
        else:
            raise Failure(f"{out}:{number}: unparsed line {line.strip()!r}")
    if not ended:
        raise Failure(f"{out}: cut short")
    return trees, latency


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", default="build/flow/place.def")
    parser.add_argument("--start-def", default="build/flow/floorplan.def",
                        help="layout at the start of placement, for the planned utilization")
    parser.add_argument("--spef", default="", help="parasitics of the routed layout; else estimated from placement")
    parser.add_argument("--build", default="build/checks/layout")
    parser.add_argument("--targets", required=True, help="the configuration's targets (flow/targets/*.toml)")
    parser.add_argument("--max-slvt", type=float, default=SLVT_SHARE)
    parser.add_argument("--timeout", type=int, default=1200)
    parser.add_argument("--clk-period", type=float, default=CLOCKS["clk"], help="compute clock period, ps")
    args = parser.parse_args()
    CLOCKS["clk"] = args.clk_period

    os.chdir(ROOT)
    os.makedirs(args.build, exist_ok=True)
    start = time.time()
    results = []

    def check(good, text):
        results.append(good)
        print(f"{'pass' if good else 'FAIL'}  {text}")

    try:
        planned_use, tolerance = start_targets(args.targets)
        sizes = lef_sizes()

        # Utilization at the start and now
        planned = layout_figures(args.start_def, sizes)
        figures = layout_figures(args.def_file, sizes)
        start_use = planned["area"] / planned["core"]
        check(abs(start_use - planned_use) <= tolerance,
              f"start utilization {100 * start_use:.1f}% ({planned['area']:.0f} of {planned['core']:.0f} um2, "
              f"{args.start_def}), planned {100 * planned_use:.0f}% within {100 * tolerance:.0f} points")
        use = figures["area"] / figures["core"]
        print(f"      utilization now {100 * use:.1f}% ({figures['area']:.0f} of {figures['core']:.0f} um2: "
              f"{figures['cells']} cells, {figures['taps']} taps, {figures['macros']} macros)")

        # SLVT share
        share = figures["slvt"] / figures["cells"] if figures["cells"] else 1.0
        check(figures["cells"] > 0 and share <= args.max_slvt,
              f"SLVT share {100 * share:.1f}% ({figures['slvt']} of {figures['cells']} cells), "
              f"at most {100 * args.max_slvt:.0f}%")

        # Clock trees over every register and macro clock pin
        trees, latency = clock_latency(args.def_file, args.spef, args.build, args.timeout)
        print(f"      parasitics: {args.spef if args.spef else 'estimated from placement'}")
        for name in CLOCKS:
            sinks = latency[name]
            if name not in trees or not sinks:
                check(False, f"{name}: no clock pins found")
                continue
            values = sorted(sinks)
            low, high = values[0], values[-1]
            mean = sum(v for v, _ in values) / len(values)
            skew = high[0] - low[0]
            check(trees[name] <= TREE_FANOUT,
                  f"{name}: the port drives {trees[name]} pins, a tree is built (at most {TREE_FANOUT})")
            print(f"      {name}: {len(values)} clock pins, insertion delay min {low[0]:.1f} ps ({low[1]}), "
                  f"max {high[0]:.1f} ps ({high[1]}), mean {mean:.1f} ps")
            check(skew <= MAX_SKEW_PS[name], f"{name}: skew {skew:.1f} ps, at most {MAX_SKEW_PS[name]:.0f} ps")
    except (Failure, OSError) as error:
        check(False, str(error))

    passed = sum(results)
    print(f"run time {time.time() - start:.0f} s")
    print(f"{passed} passed, {len(results) - passed} failed")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
