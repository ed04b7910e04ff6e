#!/usr/bin/env python3
# ============================================================================
# parity_plan.py: plan figures of the bank parity layout from R14
# ============================================================================

import argparse
import json
import re
import sys
from collections import Counter
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
sys.path.insert(0, str(ROOT / "flow"))

import compact_plan as base  # noqa: E402
import floorplan as planner  # noqa: E402

base.LEFS = base.LEFS + ["fakeram7_256x34.lef"]

SUPPLY = 0.7
HALVES = 16
R14_BANKS = 8
HALF_POWER = 1.6e-3
CONTEXT_POWER = 2e-3

# Channel widths tried for banks with a channel of their own, um
CHANNELS = [8.64, 9.18, 9.72, 10.26, 10.8, 12.312, 14.58, 16.632]

# Parity logic before buffering, from the structure of the specification:
# XOR2 trees of 15 gates for each 16-bit group written (4 columns, 4
# groups) and of 16 gates for each 17-bit group read (8 banks, 4 groups);
# flops for the written parity (32), the check registers (32), the error
# stage with its bank, row and groups (112) and the aligned row and bank
# (72), the count and first-error record (49), the snapshot on both sides
# (100), two handshakes (12) and the injection mask (12); about one gate
# a flop besides. Areas of XOR2x2, SDFHx1 and a NAND2-sized gate.
PARITY = {
    "band": {"xor": 512, "flops": 32 + 112 + 72 + 49 + 50 + 6, "gates": 321},
    "channels": {"xor": 240, "flops": 32 + 4, "gates": 36},
    "east": {"xor": 0, "flops": 50 + 6 + 8, "gates": 64},
}
XOR_AREA, FLOP_AREA, GATE_AREA = 0.1604, 0.3645, 0.0875

# Extra workload power of the derivative, W: the second clock pin of each
# bank access (69 nJ over 14,237 ns), the fixed power of the limits
# (16 x 1.6 mW and 2 x 2 mW against 8 x 3 mW and 2 x 2 mW), leakage of
# eight more macros (128.9 uW each), and the parity logic (7 nJ)
WORKLOAD_NS = 14237.0
EXTRA_POWER = {"second bank clock pin": 69e-9 / (WORKLOAD_NS * 1e-9),
               "fixed macro power": HALVES * HALF_POWER - R14_BANKS * 3e-3,
               "leakage of eight more macros": 8 * 128.9e-6,
               "parity logic": 7e-9 / (WORKLOAD_NS * 1e-9)}
R14_POWER = 46.58e-3


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------


def parity_plan(netlist, lefs, channel, outline):
    # The flow's own planner in R14's outline, at a given channel
    sizes = planner.lef_sizes(lefs)
    instances = planner.netlist_instances(netlist, sizes)
    macros = [(master, name) for master, name in instances if master.startswith("fake")]
    core = tuple(outline["core"])
    placed, block, gaps, height = planner.place_macros(macros, sizes, core, channel)
    return {"die": outline["die"], "core": core, "bank_block": block, "macros": placed, "halo": planner.HALO,
            "keep_outs": planner.keep_outs(core, gaps, height)}


def rows_of(plan):
    banks = [m for m in plan["macros"] if m["role"].startswith("bank")]
    south_top = max(m["y"] + m["height"] for m in banks if m["role"].startswith("bank s"))
    north_bottom = min(m["y"] for m in banks if m["role"].startswith("bank n"))
    core = plan["core"]
    return [(core[1], south_top), (north_bottom, core[3])], south_top, north_bottom


def regions_of(plan):
    # Band, pin channels, back-to-back gaps, west and east; a channel is the
    # space between two facing pin edges over both bank rows.
    core = plan["core"]
    block_lx, _, block_ux, _ = plan["bank_block"]
    rows, south_top, north_bottom = rows_of(plan)
    north = sorted((m for m in plan["macros"] if m["role"].startswith("bank n")), key=lambda m: m["x"])
    regions = {"band": [(block_lx, south_top, block_ux, north_bottom)], "channels": [], "gaps": [],
               "west": [(core[0], core[1], block_lx, core[3])], "east": [(block_ux, core[1], core[2], core[3])]}
    for left, right in zip(north, north[1:]):
        facing = left["orient"] == "MY" and right["orient"] == "R0"
        kind = "channels" if facing else "gaps"
        regions[kind] += [(left["x"] + left["width"], low, right["x"], high) for low, high in rows]
    return regions


def free_of(plan, box):
    blocked = base.macro_boxes(plan) + [tuple(k["box"]) for k in plan["keep_outs"]]
    return base.area(box) - base.union_area(blocked, box)


def channel_width(plan):
    widths = [box[2] - box[0] for box in regions_of(plan)["channels"]]
    return sum(widths) / len(widths)


def table(headers, rows):
    widths = [max(len(str(value)) for value in column) for column in zip(headers, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(h).ljust(w) for h, w in zip(headers, widths)).rstrip(), rule]
    lines += ["  ".join(str(v).ljust(w) for v, w in zip(row, widths)).rstrip() for row in rows]
    return "\n".join(lines + [rule]) + "\n"


def number(value, digits=1):
    return f"{value:,.{digits}f}"


# ----------------------------------------------------------------------------
# Logs and reports
# ----------------------------------------------------------------------------


def placement_log(path):
    text = Path(path).read_text()
    found = {}
    for key, pattern in (("movable", r"GPL-0018\] Movable instances area:\s+([\d.]+)"),
                         ("placed", r"GPL-1002\] Placed Cell Area\s+([\d.]+)"),
                         ("free", r"GPL-1003\] Available Free Area\s+([\d.]+)"),
                         ("least", r"GPL-1004\] Minimum Feasible Density\s+([\d.]+)"),
                         ("overflow", r"GPL-1019\] Final overflow: ([\d.]+)"),
                         ("target", r"GPL-0023\] Placement target density:\s+([\d.]+)")):
        match = re.search(pattern, text)
        if not match:
            raise SystemExit(f"{path}: no {key}")
        found[key] = float(match.group(1))
    spares = re.search(r"Spares: (\d+) clusters \((\d+) dense, (\d+) at edges\), (\d+) cells", text)
    reach = re.search(r"every logic cell within ([\d.]+) um of a cluster \(farthest (\S+) at ([\d.]+) ([\d.]+)\)", text)
    if spares and reach:
        found["spares"] = [int(v) for v in spares.groups()] + [float(reach.group(1)), reach.group(2),
                                                                float(reach.group(3)), float(reach.group(4))]
    return found


def stage_report(path):
    found = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) == 2:
            found[words[0]] = words[1]
    return found


def signoff_drop(path):
    report = json.loads(Path(path).read_text())
    text = json.dumps(report)
    drops = {net: float(value) for net, value in re.findall(r"drop/(VDD|VSS)\D+?([\d.]+) %", text)}
    if len(drops) != 2:
        raise SystemExit(f"{path}: no drop of both rails")
    return drops


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", default="build/parity/synth/taranto_dsa.v")
    parser.add_argument("--r14-plan", default="build/base/flow/plan/floorplan.json")
    parser.add_argument("--r14-floorplan", default="build/flow/floorplan.def")
    parser.add_argument("--r14-final", default="build/flow/final.def")
    parser.add_argument("--r14-build", default="build/flow")
    parser.add_argument("--r14-logs", default="build/flow/orfs/logs/asap7/taranto_dsa/g1000")
    parser.add_argument("--r14-signoff", default="build/signoff/full/report.json")
    parser.add_argument("--parity-build", default="build/parity", help="its floorplan and first placement, if made")
    parser.add_argument("--out", required=True, help="text file of the tables")
    args = parser.parse_args()

    lefs = [str(base.PLATFORM / "lef" / name) for name in base.LEFS[1:]]
    sizes, layers = base.read_lef()
    out = []

    r14_plan = json.loads(Path(args.r14_plan).read_text())
    r14_final = base.Layout(args.r14_final)
    r14_floor = base.Layout(args.r14_floorplan)
    r14_regions, _, _ = base.plan_regions(r14_plan)
    r14_regions = {"band": r14_regions["band"], "channels": r14_regions["channel A"] + r14_regions["channel B"],
                   "gaps": r14_regions["back-to-back gap"], "west": r14_regions["west"], "east": r14_regions["east"]}

    # R14's routed cells by region
    content = Counter()
    for name, cell in base.cell_table(r14_final, sizes).items():
        if cell["kind"] in ("macro", "filler"):
            continue
        for region, boxes in r14_regions.items():
            if any(b[0] <= cell["x"] < b[2] and b[1] <= cell["y"] < b[3] for b in boxes):
                content[region] += cell["area"]
                break
    parity_logic = {region: PARITY[region]["xor"] * XOR_AREA + PARITY[region]["flops"] * FLOP_AREA
                    + PARITY[region]["gates"] * GATE_AREA for region in PARITY}
    parity_cells = sum(PARITY[r]["xor"] + PARITY[r]["flops"] + PARITY[r]["gates"] for r in PARITY)

    # ------------------------------------------------------------------
    # Arrangements
    # ------------------------------------------------------------------

    def densities(plan, parity):
        regions = regions_of(plan) if plan is not r14_plan else r14_regions
        free = {name: sum(free_of(plan, box) for box in boxes) for name, boxes in regions.items()}
        count = len(regions["channels"]) // 2
        load = {"west": content["west"], "east": content["east"] + (parity_logic["east"] if parity else 0),
                "band": content["band"] + (parity_logic["band"] if parity else 0),
                "channel": (content["channels"] + (parity_logic["channels"] if parity else 0)) / count}
        share = {"west": load["west"] / free["west"], "east": load["east"] / free["east"],
                 "band": load["band"] / free["band"], "channel": load["channel"] / (free["channels"] / count)}
        return regions, free, load, share

    # Vertical tracks free of straps after the route reserve, over the
    # signal pins that face one channel in one bank row
    def tracks_per_pin(the_regions, pins):
        box = the_regions["channels"][1]
        total = 0.0
        for layer in ("M3", "M5", "M7"):
            _, free_count = base.free_tracks(r14_floor, layers, layer, box[0], box[2], (box[1] + box[3]) / 2)
            total += free_count * (1 - base.RESERVE[layer])
        return total / pins

    r14_pins = 2 * (len(re.findall(r"^\s*PIN ", (base.PLATFORM / "lef/fakeram_256x64.lef").read_text(), re.M)) - 2)
    parity_pins = 2 * (len(re.findall(r"^\s*PIN ", (base.PLATFORM / "lef/fakeram7_256x34.lef").read_text(), re.M)) - 2)
    r14_ratio = tracks_per_pin(r14_regions, r14_pins)

    # The channel chosen is the narrowest that gives its pins as many
    # vertical tracks as R14's channels give theirs, since every wider one
    # takes area from the west region, the fullest.
    rows = []
    candidates = [("R14, one macro a bank", r14_plan, False)]
    candidates += [(f"own channel {c:.3f}", parity_plan(args.netlist, lefs, c, r14_plan), True) for c in CHANNELS]
    chosen = None
    for label, plan, parity in candidates:
        regions, free, load, share = densities(plan, parity)
        block = plan["bank_block"][2] - plan["bank_block"][0]
        width = sum(b[2] - b[0] for b in regions["channels"]) / len(regions["channels"])
        ratio = tracks_per_pin(regions, parity_pins if parity else r14_pins)
        rows.append([label, number(width, 2), len(regions["channels"]) // 2, number(block, 2),
                     number(regions["west"][0][2] - regions["west"][0][0], 2),
                     number(regions["east"][0][2] - regions["east"][0][0], 2), f"{ratio:.2f}"]
                    + [f"{100 * share[k]:.1f}" for k in ("west", "band", "channel", "east")]
                    + [f"{100 * max(share.values()):.1f}"])
        if parity and not chosen and ratio >= r14_ratio:
            chosen = (plan, regions, free, load, share)
    if not chosen:
        raise SystemExit("no channel gives R14's tracks a pin")
    out.append("Arrangements, density of R14's routed cells and the parity logic by region (%)\n\n" + table(
        ["arrangement", "channel um", "channels", "block um", "west um", "east um", "tracks a pin",
         "west", "band", "channel", "east", "highest"], rows))

    # The arrangement with each bank's outer half facing the west or east
    # region, worked by hand: three channels of R14's width, four gaps.
    macro = sizes["fakeram7_256x34"][0]
    outward = 8 * macro + 3 * planner.BANK_CHANNEL + 4 * planner.COLUMN_GAP
    core = r14_plan["core"]
    side = (core[2] - core[0] - outward) / 2
    contexts = sum(m["width"] * m["height"] for m in r14_plan["macros"] if m["role"].startswith("context"))
    west_share = content["west"] / (side * (core[3] - core[1]) - contexts)
    out.append(f"Outer halves facing the regions: block {outward:.2f} um, 3 channels of "
               f"{planner.BANK_CHANNEL} um, west region {side:.2f} um at {100 * west_share:.1f}%, "
               f"4 of 16 macros with pins on the west or east region\n")

    plan, regions, free, load, share = chosen
    rows = []
    for name in ("west", "band", "channel", "east"):
        key = "channels" if name == "channel" else name
        count = len(regions["channels"]) // 2 if name == "channel" else 1
        r14_free = sum(free_of(r14_plan, b) for b in r14_regions[key]) / (2 if name == "channel" else 1)
        r14_load = content[key] / (2 if name == "channel" else 1)
        rows.append([name, number(r14_free), number(r14_load), f"{100 * r14_load / r14_free:.1f}",
                     number(free[key] / count), number(load[name]), f"{100 * share[name]:.1f}"])
    out.append(f"Regions of the chosen plan (channel {channel_width(plan):.3f} um), one channel a row\n\n" + table(
        ["region", "R14 free um2", "R14 cells um2", "R14 %", "parity free um2", "parity cells um2", "parity %"], rows))
    out.append(f"Parity logic estimate: {parity_cells:,} cells, {sum(parity_logic.values()):.1f} um2 "
               f"(band {parity_logic['band']:.1f}, channels {parity_logic['channels']:.1f}, "
               f"east {parity_logic['east']:.1f})\n")

    # ------------------------------------------------------------------
    # Tracks in a channel and across the band
    # ------------------------------------------------------------------

    rows = []
    for label, the_regions in (("R14", r14_regions), ("parity", regions)):
        box = the_regions["channels"][1]
        pins = parity_pins if label == "parity" else r14_pins
        row = [label, number(box[2] - box[0], 3), pins]
        for layer in ("M3", "M5", "M7"):
            _, tracks = base.free_tracks(r14_floor, layers, layer, box[0], box[2], (box[1] + box[3]) / 2)
            row.append(f"{tracks} ({tracks * (1 - base.RESERVE[layer]):.0f})")
        rows.append(row)
    out.append("Vertical tracks in one channel of the north row, free of straps (after the route reserve), "
               "against the signal pins that face it\n\n" + table(["layout", "channel um", "pins", "M3", "M5", "M7"], rows))
    rows = []
    for label, the_regions in (("R14", r14_regions), ("parity", regions)):
        band = the_regions["band"][0]
        row = [label, number(band[2] - band[0], 2), number(band[3] - band[1], 2)]
        for layer in ("M2", "M4", "M6"):
            row.append(str(base.free_tracks(r14_floor, layers, layer, band[1], band[3], (band[0] + band[2]) / 2)[1]))
        for layer in ("M3", "M5", "M7"):
            row.append(str(base.free_tracks(r14_floor, layers, layer, band[0], band[2], (band[1] + band[3]) / 2)[1]))
        rows.append(row)
    out.append("Centre band tracks free of straps, across (M2, M4, M6) and along (M3, M5, M7)\n\n" + table(
        ["layout", "width um", "height um", "M2", "M4", "M6", "M3", "M5", "M7"], rows))

    # ------------------------------------------------------------------
    # Utilization and placement density
    # ------------------------------------------------------------------

    reports = {stage: stage_report(Path(args.r14_build) / "reports" / f"{stage}.txt")
               for stage in ("floorplan", "place", "route")}
    core_area = float(reports["floorplan"]["core_area"])
    r14_macros = float(reports["floorplan"]["macro_area"])
    parity_macros = sum(m["width"] * m["height"] for m in plan["macros"])
    # Each stage of the derivative takes R14's cells at that stage plus the
    # parity logic, grown in proportion with R14's cells; the first
    # netlist's floorplan, once made, is given beside it.
    parity_floor = Path(args.parity_build) / "reports" / "floorplan.txt"
    measured_start = float(stage_report(parity_floor)["cell_area"]) if parity_floor.exists() else None
    logic = sum(parity_logic.values())
    r14_start = float(reports["floorplan"]["cell_area"])
    rows = []
    for stage in ("floorplan", "place", "route"):
        cells = float(reports[stage]["cell_area"])
        grown = cells * (1 + logic / r14_start)
        row = [stage, number(cells), f"{100 * (cells + r14_macros) / core_area:.1f}", number(grown),
               f"{100 * (grown + parity_macros) / core_area:.1f}"]
        if measured_start:
            netlist = measured_start * cells / r14_start
            row += [number(netlist), f"{100 * (netlist + parity_macros) / core_area:.1f}"]
        rows.append(row)
    headers = ["stage", "R14 cells um2", "R14 %", "plan cells um2", "plan %"]
    if measured_start:
        headers += ["first netlist um2", "first netlist %"]
    out.append(f"Utilization of cells, taps and macros over the core ({core_area:,.1f} um2) at R14's growth by "
               f"stage; macros {parity_macros:,.1f} um2 against R14's {r14_macros:,.1f}; the first netlist's "
               f"floorplan measured, later stages scaled\n\n" + table(headers, rows))

    # The placer's least feasible density is its placed cell area over the
    # free area of the top-level region: the core less macros with their
    # halos, keep-outs, fixed cells and the pass-through regions. The free
    # area is worked out for both plans by the same rule and R14's is
    # checked against its log.
    r14_log = placement_log(Path(args.r14_logs) / "3_3_place_gp.log")

    def top_free(the_plan, taps):
        core = tuple(the_plan["core"])
        blocked = base.macro_boxes(the_plan, the_plan["halo"]) + [tuple(k["box"]) for k in the_plan["keep_outs"]]
        for group in r14_plan["pins"]:
            low, high = group["span"]
            if group["interface"] == "pass-through west":
                blocked.append((core[0], low, core[0] + 12.0, high))
            elif group["interface"] == "pass-through east":
                blocked.append((core[2] - 12.0, low, core[2], high))
        return base.area(core) - base.union_area(blocked, core) - taps

    def tap_area(layout):
        return sum(sizes[c[0]][0] * sizes[c[0]][1] for c in layout.components.values() if c[0].startswith("TAPCELL"))

    r14_free = top_free(r14_plan, tap_area(r14_floor))
    parity_floor_def = Path(args.parity_build) / "floorplan.def"
    parity_taps = tap_area(base.Layout(parity_floor_def)) if parity_floor_def.exists() else tap_area(r14_floor)
    parity_free = top_free(plan, parity_taps) * r14_log["free"] / r14_free
    parity_placed = r14_log["placed"] + logic * r14_log["placed"] / r14_log["movable"]
    least = parity_placed / parity_free
    rows = [["R14 (log)", number(r14_log["placed"]), number(r14_log["free"]), f"{r14_log['least']:.4f}",
             f"{r14_log['target']:.2f}", f"{100 * (r14_log['target'] / r14_log['least'] - 1):.1f}"],
            ["R14 (rule)", number(r14_log["placed"]), number(r14_free), f"{r14_log['placed'] / r14_free:.4f}", "", ""]]
    for density in (0.58, 0.60, 0.62, 0.65):
        rows.append([f"parity (plan) at {density:.2f}", number(parity_placed), number(parity_free), f"{least:.4f}",
                     f"{density:.2f}", f"{100 * (density / least - 1):.1f}"])
    parity_gp = Path(args.parity_build) / "orfs/logs/asap7/taranto_dsa/parity/3_3_place_gp.log"
    measured = placement_log(parity_gp) if parity_gp.exists() else None
    if measured:
        rows.append(["parity (first placement)", number(measured["placed"]), number(measured["free"]),
                     f"{measured['least']:.4f}", f"{measured['target']:.2f}",
                     f"{100 * (measured['target'] / measured['least'] - 1):.1f}"])
    out.append(f"Least feasible density, placed cell area over the top-level free area (R14's rule figure "
               f"scaled by {r14_log['free'] / r14_free:.4f} to its log), and the share of the placed area "
               f"that the target leaves above it\n\n" + table(
        ["layout", "placed um2", "free um2", "least feasible", "target", "room %"], rows))

    # ------------------------------------------------------------------
    # Pads, power and drop
    # ------------------------------------------------------------------

    study = base.pad_study(r14_final)
    origin_x, origin_y, pads = study["rule"]
    counts = Counter(p[0] for p in pads)
    fewest = Counter(p[0] for p in study["fewest"][2])
    extra = sum(EXTRA_POWER.values())
    power = R14_POWER + extra
    ratio = power / R14_POWER
    drops = signoff_drop(args.r14_signoff)
    rows = [[name, f"{1e3 * watts:.2f}"] for name, watts in EXTRA_POWER.items()]
    rows += [["R14 on the workload (F21)", f"{1e3 * R14_POWER:.2f}"], ["derivative", f"{1e3 * power:.2f}"]]
    out.append(f"Feed points by the sign-off rule on R14's grid: origin {origin_x:.1f}, {origin_y:.2f} um, "
               f"{counts['VDD']} VDD and {counts['VSS']} VSS pads; fewest pads {fewest['VDD']} VDD and "
               f"{fewest['VSS']} VSS at {study['fewest'][0]:.1f}, {study['fewest'][1]:.2f} um\n")
    out.append("Workload power (mW)\n\n" + table(["item", "mW"], rows))
    rows = [[net, f"{drops[net]:.2f}", f"{drops[net] * ratio:.2f}"] for net in ("VDD", "VSS")]
    out.append(f"Static drop, F21's drop scaled by the power ratio {ratio:.3f} (%)\n\n" + table(
        ["rail", "R14 (F21)", "derivative"], rows))

    # ------------------------------------------------------------------
    # Spares
    # ------------------------------------------------------------------

    rows = [["R14"] + [str(v) for v in r14_log["spares"][:4]] + [f"{r14_log['spares'][4]:.1f}",
            f"{r14_log['spares'][5]} ({r14_log['spares'][6]:.1f}, {r14_log['spares'][7]:.1f})"]]
    if measured and "spares" in measured:
        s = measured["spares"]
        rows.append(["parity"] + [str(v) for v in s[:4]] + [f"{s[4]:.1f}", f"{s[5]} ({s[6]:.1f}, {s[7]:.1f})"])
    out.append("Spare clusters at R14's pitches (26.0 x 22.8 um), from each first placement\n\n" + table(
        ["layout", "clusters", "offset grid", "edge strip", "cells", "reach um", "farthest cell"], rows))

    text = "generated by scripts/parity_plan.py\n\n" + "\n".join(out)
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(text)
    print(text)


if __name__ == "__main__":
    main()
