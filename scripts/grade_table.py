#!/usr/bin/env python3
# ============================================================================
# grade_table.py: figures of one layout against another
# ============================================================================

import argparse
import glob
import json
import os
import re
import sys
import textwrap

parser = argparse.ArgumentParser()
parser.add_argument("--base-report", required=True, help="sign-off report of the first layout")
parser.add_argument("--grade-report", required=True, help="sign-off report of the second layout")
parser.add_argument("--base-def", required=True)
parser.add_argument("--grade-def", required=True)
parser.add_argument("--base-logs", required=True, nargs="+", help="flow log folders of the first layout")
parser.add_argument("--grade-logs", required=True, nargs="+", help="flow log folders of the second layout")
parser.add_argument("--workload", required=True, help="case folder of the recorded workload")
parser.add_argument("--lef", nargs="+", help="LEF files or folders (default: the platform's lef folder)")
parser.add_argument("--names", nargs=2, default=["R13", "Grade"], metavar=("BASE", "GRADE"),
                    help="names of the two layouts in the table")
args = parser.parse_args()


def fail(reason):
    sys.exit(f"grade_table: {reason}")


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


# ----------------------------------------------------------------------------
# Sign-off reports
# ----------------------------------------------------------------------------


class Report:
    def __init__(self, path):
        self.path = path
        try:
            data = json.loads(read_text(path))
        except json.JSONDecodeError as error:
            fail(f"{path} is not JSON: {error}")
        if not isinstance(data.get("figures"), dict):
            fail(f"{path} has no figures")
        if data.get("verdict") not in ("PASS", "FAIL"):
            fail(f"{path} is not from a whole sign-off run (verdict {data.get('verdict')!r})")
        self.data = data
        self.verdict = data["verdict"]

    def figure(self, key):
        value = self.data["figures"].get(key)
        if isinstance(value, bool) or not isinstance(value, (int, float)):
            fail(f"{self.path} has no figure {key}")
        return value

    def keys(self, pattern):
        return {match.group(1): self.figure(match.group(0))
                for match in map(re.compile(pattern).fullmatch, self.data["figures"]) if match}

    def rail_drop(self, rail):
        items = self.data.get("checks", {}).get("ir", {}).get("items", [])
        for item in items:
            if item.get("name") == f"drop/{rail}":
                match = re.match(r"(-?\d+(?:\.\d+)?) %", item.get("text", ""))
                if not match:
                    fail(f"{self.path}: unread drop of {rail}: {item.get('text')!r}")
                return float(match.group(1))
        fail(f"{self.path} has no static drop of rail {rail} in its checks")


# ----------------------------------------------------------------------------
# Layouts
# ----------------------------------------------------------------------------


def read_lef_classes(sources):
    files = []
    for source in sources:
        if os.path.isdir(source):
            files += sorted(glob.glob(os.path.join(source, "*.lef")))
        else:
            files.append(source)
    if not files:
        fail(f"no LEF files in {' '.join(sources)}")
    classes = {}
    for path in files:
        macro = None
        for line in read_text(path).splitlines():
            start = re.match(r"\s*MACRO\s+(\S+)", line)
            if start:
                macro = start.group(1)
                continue
            if macro is None:
                continue
            kind = re.match(r"\s*CLASS\s+([^;]+?)\s*;", line)
            if kind:
                if classes.get(macro, kind.group(1)) != kind.group(1):
                    fail(f"{path}: {macro} has class {kind.group(1)}, another LEF gives {classes[macro]}")
                classes[macro] = kind.group(1)
            if re.match(rf"\s*END\s+{re.escape(macro)}\s*$", line):
                macro = None
    return classes


# Kinds by master name, first match wins
KINDS = [
    ("flops", r"(SDF|DFF|DHL|DLL)"),
    ("clock gates", r"ICG"),
    ("delay cells", r"HB\d"),
    ("buffers and inverters", r"(BUF|INV|CKINV)"),
]
KIND_ORDER = ["flops", "clock gates", "logic", "buffers and inverters", "delay cells", "ties", "spares"]


def count_cells(path, classes):
    text = read_text(path)
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        fail(f"{path} has no COMPONENTS section")

    counts = dict.fromkeys(KIND_ORDER + ["taps", "hold cells"], 0)
    slvt = 0
    entries = 0
    for entry in section.group(2).split(";"):
        entry = entry.strip()
        if not entry:
            continue
        match = re.match(r"- (\S+) (\S+)", entry)
        if not match:
            fail(f"{path}: unread component: {entry[:80]}")
        entries += 1
        name, master = match.group(1).replace("\\", ""), match.group(2)
        if master not in classes:
            fail(f"{path}: {master} of {name} is in no LEF")
        lef_class = classes[master]

        if lef_class == "CORE SPACER" or lef_class.startswith("BLOCK"):
            continue
        if lef_class == "CORE WELLTAP":
            counts["taps"] += 1
            continue
        if name.startswith("spare_"):
            kind = "spares"
        elif lef_class in ("CORE TIEHIGH", "CORE TIELOW"):
            kind = "ties"
        elif lef_class == "CORE":
            kind = next((label for label, pattern in KINDS if re.match(pattern, master)), "logic")
        else:
            fail(f"{path}: {master} of {name} has the unexpected class {lef_class}")
        counts[kind] += 1
        if kind == "delay cells" and name.startswith("hold"):
            counts["hold cells"] += 1
        if master.endswith("_ASAP7_75t_SL"):
            slvt += 1

    if entries != int(section.group(1)):
        fail(f"{path}: COMPONENTS gives {section.group(1)} entries, {entries} were read")
    cells = sum(counts[kind] for kind in KIND_ORDER)
    if cells == 0:
        fail(f"{path} places no cells")
    return counts, cells, 100.0 * slvt / cells


# ----------------------------------------------------------------------------
# Flow logs
# ----------------------------------------------------------------------------

STAGE_LOG = re.compile(r"\d+(_\d+)?_[A-Za-z]\w*\.log")
ELAPSED = re.compile(r"Elapsed time: (?:(\d+):)?(\d+):(\d+(?:\.\d+)?)\[h:\]min:sec\.")


def flow_seconds(folders):
    total = 0.0
    summed = []
    untimed = []
    for folder in folders:
        if not os.path.isdir(folder):
            fail(f"log folder {folder} does not exist")
        logs = sorted(name for name in os.listdir(folder) if name.endswith(".log"))
        stages = [name for name in logs if STAGE_LOG.fullmatch(name)]
        if not stages:
            fail(f"{folder} holds no stage logs")
        timed = []
        for name in logs:
            times = []
            for line in read_text(os.path.join(folder, name)).splitlines():
                if "Elapsed time:" not in line:
                    continue
                match = ELAPSED.search(line)
                if not match:
                    fail(f"{folder}/{name}: unread line: {line.strip()}")
                hours, minutes, seconds = match.groups()
                times.append(3600 * int(hours or 0) + 60 * int(minutes) + float(seconds))
            if name in stages and len(times) != 1:
                fail(f"{folder}/{name}: {len(times)} Elapsed lines, a stage log has exactly one")
            if times:
                timed.append(name)
                total += sum(times)
            else:
                untimed.append(os.path.join(os.path.basename(folder.rstrip("/")), name))
        summed.append((folder, timed))
    return total, summed, untimed


def describe_logs(summed):
    parts = []
    for folder, names in summed:
        if len(names) > 3:
            parts.append(f"{names[0]} to {names[-1]} ({len(names)} logs) in {folder.rstrip('/')}")
        else:
            parts.append(f"{', '.join(names)} in {folder.rstrip('/')}")
    return " and ".join(parts)


# ----------------------------------------------------------------------------
# Workload
# ----------------------------------------------------------------------------


def memh_words(path, digits):
    words = []
    for number, line in enumerate(read_text(path).splitlines(), 1):
        line = line.split("//")[0].strip()
        if not line:
            continue
        if not re.fullmatch(rf"[0-9a-fA-F]{{{digits}}}", line):
            fail(f"{path}:{number}: unread line: {line[:80]}")
        words.append(int(line, 16))
    return words


def count_queries(folder):
    query = os.path.join(folder, "query.memh")
    expect = os.path.join(folder, "expect.memh")
    sent = sum(word >> 256 & 1 for word in memh_words(query, 65))
    answered = sum(word >> 259 & 1 for word in memh_words(expect, 66))
    if sent == 0:
        fail(f"{query} holds no query (no beat with q_last)")
    if sent != answered:
        fail(f"{query} ends {sent} queries, {expect} expects {answered}")
    return sent


# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------


def number(value, places, sign=False):
    text = f"{value:{'+' if sign else ''},.{places}f}"
    if sign and float(text.replace(",", "")) == 0:
        text = f"{0:.{places}f}"
    return text


class Side:
    def __init__(self, report, layout, logs):
        self.report = Report(report)
        self.counts, self.cells, self.slvt_pct = count_cells(layout, classes)
        placed = self.report.figure("placed_cells")
        if self.cells != placed:
            fail(f"{layout} places {self.cells} cells, {report} counts {placed}: not the same layout")
        self.seconds, self.summed, self.untimed = flow_seconds(logs)


lef_sources = args.lef
if not lef_sources:
    if not os.environ.get("FLOW_HOME"):
        fail("FLOW_HOME is not set and no --lef is given")
    lef_sources = [os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")]
classes = read_lef_classes(lef_sources)

base = Side(args.base_report, args.base_def, args.base_logs)
grade = Side(args.grade_report, args.grade_def, args.grade_logs)
queries = count_queries(args.workload)

hold_modes = sorted(base.report.keys(r"hold_slack_(\w+)_FF_ns"))
if not hold_modes:
    fail(f"{args.base_report} has no hold slack at FF")
if sorted(grade.report.keys(r"hold_slack_(\w+)_FF_ns")) != hold_modes:
    fail("the reports time hold at FF in different modes")

# The report's clock_latency_ns is one clock's figure without its name, so
# each clock's mean arrival at its port registers is read instead.
ARRIVAL = r"clock_arrival_(\w+)_func_SS_ns"
latency_clocks = sorted(base.report.keys(ARRIVAL))
if not latency_clocks:
    fail(f"{args.base_report} has no clock arrival of the func mode at SS")
if sorted(grade.report.keys(ARRIVAL)) != latency_clocks:
    fail("the reports give clock arrivals of different clocks")

rows = []


def row(label, value, places):
    rows.append((label, value(base), value(grade), places))


def figure(key, scale=1.0):
    return lambda side: side.report.figure(key) * scale


row("setup slack, func at SS (ps)", figure("setup_slack_func_SS_ns", 1000), 1)
row(f"hold slack at FF, worst of {' and '.join(hold_modes)} (ps)",
    lambda side: 1000 * min(side.report.keys(r"hold_slack_(\w+)_FF_ns").values()), 1)
row("clock period (ns)", figure("period_clk_ns"), 3)
row("power on the workload (mW)", figure("power_mw"), 2)
row("internal power (mW)", figure("internal_power_mw"), 2)
row("switching power (mW)", figure("switching_power_mw"), 2)
row("leakage power (mW)", figure("leakage_power_mw"), 2)
row("macro power (mW)", figure("macro_power_mw"), 2)
row("workload time (ns)", figure("workload_ns"), 0)
row("energy per query (nJ)", lambda side: side.report.figure("workload_energy_nj") / queries, 2)
row("cells placed", figure("placed_cells"), 0)
for kind in KIND_ORDER:
    row(kind, lambda side, kind=kind: side.counts[kind], 0)
row("hold cells, of the delay cells", lambda side: side.counts["hold cells"], 0)
row("tap cells", lambda side: side.counts["taps"], 0)
row("SLVT share of cells (%)", lambda side: side.slvt_pct, 1)
row("cell area (um2)", figure("cell_area_um2"), 1)
row("utilization (%)", figure("utilisation_pct"), 1)
row("wire length (um)", figure("wire_length_um"), 0)
row("vias", figure("vias"), 0)
for clock in latency_clocks:
    row(f"clock latency, {clock}, func at SS (ps)", figure(f"clock_arrival_{clock}_func_SS_ns", 1000), 1)
row("clock skew (ps)", figure("clock_skew_ns", 1000), 1)
row("static IR drop, worst rail (%)", figure("ir_drop_pct"), 2)
row("static IR drop, VDD (%)", lambda side: side.report.rail_drop("VDD"), 2)
row("static IR drop, VSS (%)", lambda side: side.report.rail_drop("VSS"), 2)
row("flow run time (min)", lambda side: side.seconds / 60, 1)

# Power parts overlap
extra = {}
base_name, grade_name = args.names
for name, side in ((base_name, base), (grade_name, grade)):
    report = side.report
    liberty = sum(report.figure(key) for key in ("internal_power_mw", "switching_power_mw", "leakage_power_mw"))
    extra[name] = report.figure("power_mw") - liberty
    if not 0 <= extra[name] <= report.figure("macro_power_mw"):
        fail(f"{report.path}: total power less internal, switching and leakage is {extra[name]:.2f} mW, "
             "which is not part of the macro power")

headers = ["Figure",
           f"{base_name} ({1 / base.report.figure('period_clk_ns'):.1f} GHz)",
           f"{grade_name} ({1 / grade.report.figure('period_clk_ns'):.1f} GHz)",
           "Change"]
# Change taken from the printed values, so that each row adds up as read
table = []
for label, old, new, places in rows:
    change = round(new, places) - round(old, places)
    table.append([label, number(old, places), number(new, places), number(change, places, sign=True)])
widths = [max(len(entry[column]) for entry in table + [headers]) for column in range(4)]
rule = "  ".join("=" * width for width in widths)


def line(fields, header=False):
    parts = [fields[0].ljust(widths[0])]
    parts += [field.ljust(width) if header else field.rjust(width) for field, width in zip(fields[1:], widths[1:])]
    return "  ".join(parts).rstrip()


notes = [
    f"Change is {grade_name} less {base_name}, in the unit of the row. "
    f"Sign-off verdicts are {base.report.verdict} for {base_name} and {grade.report.verdict} for {grade_name}.",

    "Internal, switching and leakage power hold the Liberty power of cells and macros. "
    f"The rest of the total ({extra[base_name]:.2f} mW for {base_name}, {extra[grade_name]:.2f} mW for {grade_name}) "
    "is the macro power that the sign-off limits add, and macro power holds both, "
    "so the parts sum to more than the total.",

    f"Energy per query is the workload energy over the {queries} queries of the workload "
    "(beats with ``q_last`` in ``query.memh``, matched by ``out_last`` in ``expect.memh``).",

    "Cells placed exclude fillers, decaps, taps and macros. "
    "Delay cells are all HB1xp67 to HB4xp67 cells, the hold cells and the port and repair buffers "
    "built from delay cells, and the hold cells are those that hold repair placed "
    "(Run Record: Cell Counts, section 3). "
    "Spares are the cells named ``spare_*``, of any kind.",

    "Clock latency is the mean clock arrival at the registers on each clock's port paths, "
    "in the func mode at SS, by sign-off's clock check.",

    f"Flow run time sums the Elapsed lines of {describe_logs(base.summed)} for {base_name}, "
    f"and of {describe_logs(grade.summed)} for {grade_name}. "
    "It excludes synthesis, which runs before the flow.",
]
untimed = sorted(set(base.untimed + grade.untimed))
if untimed:
    notes.append("Logs in these folders without an Elapsed line are not counted: " + ", ".join(untimed) + ".")

print(".. Table generated by scripts/grade_table.py, not edited by hand.")
print()
print(rule)
print(line(headers, header=True))
print(rule)
for fields in table:
    print(line(fields))
print(rule)
for note in notes:
    print()
    print(textwrap.fill(note, width=78, break_on_hyphens=False, break_long_words=False))
