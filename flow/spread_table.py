"""Figures of the base and the idle-word revision laid out at several placement seeds, side by side."""
import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from area_power import cell_class, read_netlist  # noqa: E402
from stage_changes import LEF, LIBERTY, read_footprints, read_liberty, read_patterns, stage_changes  # noqa: E402

SLOW = "slow_1p08V_125C"
NUMBER = r"(-?[\d.]+)"
SLACK_ITEM = re.compile(NUMBER + r" ns \(at least -?[\d.]+\), (.+)")
SLEW_ITEM = re.compile(r"\d+ pins over; worst (\S+) ([\d.]+) ns \(at most [\d.]+\)")
SUMMARY_LINE = re.compile(r"(slow|fast)\s+(setup|hold)\s+(\S+)\s+worst\s+" + NUMBER + r" ns\s+TNS\s+-?[\d.]+ ns\s+"
                          r"failing \d+ of \d+ endpoints")
LATENCY_LINE = re.compile(r"(\S+)\s+(slow|fast)\s+registers\s+\d+\s+insertion\s+" + NUMBER + r" to\s+" + NUMBER +
                          r" ns\s+mean\s+" + NUMBER + r" ns\s+skew\s+" + NUMBER + r" ns(\s+earliest \S+\s+latest \S+)?")
MACRO_HEADER = re.compile(r"macro\s+pin\s+macro_ns\s+chain_ns\s+slow_ns\s+fast_ns\s+flops")
MACRO_LINE = re.compile(r"\S+\s+[AB]_CLK\s+" + r"\s+".join([NUMBER] * 4) + r"\s+\d+")
CHANGE_LINE = re.compile(r"(\w+)\s+(\S.*)")
LINK_READY_WORST = re.compile(r"worst setup slack " + NUMBER + r" ns over (\d+) registers")
LINK_READY_LINE = re.compile(r"layout .*|\s*" + NUMBER + r"\s+\S+")
MASKS_LINE = re.compile(r"Placed cells: \d+ in both, (the same|DIFFERENT)\. Layers that differ: (.+)\.")


def fail(message):
    raise SystemExit("spread table: " + message)


def read(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    with open(path) as handle:
        return handle.read()


def lines(path):
    found = [line for line in read(path).splitlines() if line.strip()]
    if not found:
        fail(f"{path} is empty")
    return found


# SIGN-OFF REPORTS
def load(path):
    try:
        report = json.loads(read(path))
    except ValueError as error:
        fail(f"{path}: {error}")
    report["path"] = path
    return report


def figure(report, key):
    figures = report.get("figures", {})
    if key not in figures:
        fail(f"no figure {key} in {report['path']}")
    value = figures[key]
    return value["value"] if isinstance(value, dict) else value


def item(report, check, name):
    for entry in report.get("checks", {}).get(check, {}).get("items", []):
        if entry.get("name") == name:
            return entry["text"]
    fail(f"no item {check}/{name} in {report['path']}")


def status(report, check):
    if check not in report.get("checks", {}):
        fail(f"no check {check} in {report['path']}")
    return report["checks"][check]["status"]


def slack_item(report, name):
    text = item(report, "slack", name)
    match = SLACK_ITEM.fullmatch(text)
    if not match:
        fail(f"cannot read slack/{name} of {report['path']}: {text!r}")
    return float(match.group(1)), match.group(2)


# The shift figure is the worst of the setup-type checks, so its path is that of the item that
# gives it, to the five digits that the items print.
def shift_setup(report):
    value = figure(report, f"setup_slack_shift_{SLOW}_ns")
    found = []
    for check in ("setup", "recovery", "output_setup"):
        slack, path = slack_item(report, f"{check}/shift/{SLOW}")
        if abs(slack - value) < 0.001:
            found.append(f"{check}: {path}")
    if not found:
        fail(f"no shift item of {report['path']} gives setup_slack_shift_{SLOW}_ns {value}")
    return value, found[0]


def data_edge(report):
    text = item(report, "electrical", f"slew/func/{SLOW}")
    match = SLEW_ITEM.fullmatch(text)
    if not match:
        fail(f"cannot read electrical/slew/func/{SLOW} of {report['path']}: {text!r}")
    return float(match.group(2)), match.group(1)


# The start, path group and slack of every path that sign-off's setup report lists.
def listed_paths(path):
    paths, start, group = [], None, None
    for number, line in enumerate(read(path).splitlines(), 1):
        if match := re.match(r"Startpoint: (\S+)", line):
            if start is not None:
                fail(f"{path}:{number}: a path starts before the last one gave its slack")
            start, group = match.group(1), None
        elif match := re.match(r"Path Group: (.+)$", line):
            group = match.group(1)
        elif match := re.fullmatch(r"\s*" + NUMBER + r"\s+slack \((MET|VIOLATED)\)", line):
            if start is None or group is None:
                fail(f"{path}:{number}: a slack without its start or path group")
            paths.append((start, group, float(match.group(1))))
            start = None
    if start is not None or not paths:
        fail(f"{path} ends inside a path or lists none")
    return paths


# link_ready's worst path, or the bound that the worst listed link_clk path sets when the report
# lists none from it.
def link_ready_signoff(folder, report):
    path = os.path.join(folder, "timing", "func", SLOW, "setup.rpt")
    paths = listed_paths(path)
    own = [slack for start, group, slack in paths if start == "link_ready"]
    link = [slack for start, group, slack in paths if group == "link_clk"]
    worst, text = slack_item(report, f"setup/func/{SLOW}")
    if text.startswith("link_ready ") and (not own or abs(min(own) - worst) > 0.001):
        fail(f"{report['path']} gives link_ready {worst}, {path} {min(own) if own else 'no such path'}")
    if own:
        return f"{min(own):+.3f}"
    if not link:
        fail(f"{path} lists no link_clk path")
    return f"at least {min(link):+.3f} (no link_ready path among those listed)"


# FLOW REPORTS
def summary(build):
    path = os.path.join(build, "8_final_summary.rpt")
    worst = {}
    for line in lines(path):
        match = SUMMARY_LINE.fullmatch(line)
        if not match:
            fail(f"{path}: cannot read '{line}'")
        worst[match.group(1, 2, 3)] = float(match.group(4))
    for clock in ("clk", "link_clk"):
        if ("slow", "setup", clock) not in worst:
            fail(f"{path} has no slow setup line of {clock}")
    return worst


def latency(build, clock="clk"):
    path = os.path.join(build, "8_final_latency.rpt")
    found = None
    for line in lines(path):
        match = LATENCY_LINE.fullmatch(line)
        if not match:
            fail(f"{path}: cannot read '{line}'")
        if match.group(1, 2) == (clock, "slow"):
            found = [float(value) for value in match.group(3, 4, 5, 6)]
    if found is None:
        fail(f"{path} has no slow line of {clock}")
    return found  # earliest, latest, mean, skew


def macro_leads(build):
    path = os.path.join(build, "8_final_macros.rpt")
    header, *rows = lines(path)
    if not MACRO_HEADER.fullmatch(header):
        fail(f"{path}: cannot read the header '{header}'")
    leads = []
    for line in rows:
        match = MACRO_LINE.fullmatch(line)
        if not match:
            fail(f"{path}: cannot read '{line}'")
        leads.append(float(match.group(3)))
    if not leads:
        fail(f"{path} lists no macro")
    return min(leads), max(leads)


def delay_cells(build, library):
    cells = read_netlist(os.path.join(build, "final.v"))[0]
    return sum(1 for cell in cells.values() if cell_class(cell, library) == "delay cells")


def eco_changes(eco_build):
    path = os.path.join(eco_build, "13_eco_changes.rpt")
    counts = {}
    for line in lines(path):
        match = CHANGE_LINE.fullmatch(line)
        if not match:
            fail(f"{path}: cannot read '{line}'")
        counts[match.group(1)] = match.group(2)
    for key in ("cells_added", "cells_moved"):
        if not re.fullmatch(r"\d+", counts.get(key, "")):
            fail(f"{path} has no count of {key}")
    return int(counts["cells_added"]), int(counts["cells_moved"])


def link_ready_flow(eco_build):
    path = os.path.join(eco_build, "8_link_ready_final.rpt")
    worst = None
    for line in lines(path):
        if match := LINK_READY_WORST.fullmatch(line):
            worst = float(match.group(1))
        elif not LINK_READY_LINE.fullmatch(line):
            fail(f"{path}: cannot read '{line}'")
    if worst is None:
        fail(f"{path} has no worst setup line")
    return worst


def masks(path):
    text = lines(path)
    if not text[0].startswith(".. Written by flow/gds_layers.py"):
        fail(f"{path} was not written by flow/gds_layers.py")
    match = next((MASKS_LINE.fullmatch(line) for line in text if line.startswith("Placed cells:")), None)
    if not match:
        fail(f"{path} has no line of placed cells and layers that differ")
    layers = [] if match.group(2) == "none" else match.group(2).split(", ")
    rows = []
    for line in text:
        if line.startswith("   * - "):
            rows.append([line[7:]])
        elif line.startswith("     - ") and rows:
            rows[-1].append(line[7:])
    if not rows or rows[0][-1] != "Differs" or any(len(row) != len(rows[0]) for row in rows):
        fail(f"{path}: cannot read the table of layers")
    marked = [row[0] for row in rows[1:] if row[-1] == "yes"]
    if marked != layers:
        fail(f"{path}: the table marks {', '.join(marked) or 'none'} as differing, the line names {match.group(2)}")
    return layers, match.group(1)


# TABLE
def table(out, title, header, rows):
    out.append(f".. list-table:: {title}\n   :header-rows: 1\n")
    for row in [header] + rows:
        out.append(f"   * - {row[0]}")
        out.extend(f"     - {cell}" for cell in row[1:])
    out.append("")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", nargs=6, action="append", required=True,
                        metavar=("SEED", "BASE", "REVISION", "SIGNOFF", "REVISION_SIGNOFF", "MASKS"))
    parser.add_argument("--release", required=True, help="the seed of the release")
    parser.add_argument("--out", required=True)
    parser.add_argument("--source", help="what the folders are; the folders themselves if not given")
    parser.add_argument("--stopped", nargs=2, action="append", default=[], metavar=("SEED", "REASON"),
                        help="a seed whose revision did not come to a layout; its revision folders are not read")
    parser.add_argument("--no-revision", action="store_true",
                        help="a level without an idle-word revision, whose revision folders are not read")
    parser.add_argument("--title", default="Base revision", help="the heading of the layout's table")
    args = parser.parse_args()
    stopped = {seed: reason.replace("_", " ") for seed, reason in args.stopped}
    for seed in stopped:
        if seed == args.release:
            fail(f"the release's seed {seed} has no revision")

    if not any(seed[0] == args.release for seed in args.seed):
        fail(f"no seed {args.release} among {', '.join(seed[0] for seed in args.seed)}")

    library = read_liberty(LIBERTY)
    footprints = read_footprints(LEF)
    patterns = read_patterns()
    columns = []
    for seed, base, eco, signoff, eco_signoff, mask_table in args.seed:
        report = load(os.path.join(signoff, "report.json"))
        no_revision = args.no_revision or seed in stopped
        eco_report = None if no_revision else load(os.path.join(eco_signoff, "report.json"))
        flow = summary(base)
        earliest, latest, mean, skew = latency(base)
        lead_min, lead_max = macro_leads(base)
        stages = stage_changes(base, library, footprints, patterns)
        setup, setup_path = slack_item(report, f"setup/func/{SLOW}")
        if abs(setup - figure(report, f"setup_slack_func_{SLOW}_ns")) > 0.001:
            fail(f"{report['path']}: setup/func/{SLOW} does not give setup_slack_func_{SLOW}_ns")
        shift, shift_path = shift_setup(report)
        edge, edge_pin = data_edge(report)
        if eco_report is None:
            layers, placed, added, moved = None, stopped.get(seed), None, None
        else:
            layers, placed = masks(mask_table)
            added, moved = eco_changes(eco)
        column = {
            "area": f"{figure(report, 'cell_area_um2'):,.0f}",
            "power": f"{figure(report, 'power_mw'):.2f}",
            "clk": f"{flow['slow', 'setup', 'clk']:+.3f}",
            "link_clk": f"{flow['slow', 'setup', 'link_clk']:+.3f}",
            "setup": f"{setup:+.3f}",
            "setup_path": f"``{setup_path}``",
            "shift": f"{shift:+.3f}",
            "shift_path": f"``{shift_path}``",
            "hold": f"{figure(report, 'hold_slack_ns'):+.3f}",
            "delay": f"{delay_cells(base, library):,}",
            "edge": f"{edge:.3f}",
            "edge_pin": f"``{edge_pin}``",
            "skew": f"{skew:.3f}",
            "mean": f"{mean:.3f}",
            "insertion": f"{earliest:.3f} to {latest:.3f}",
            "leads": f"{lead_min:.3f} to {lead_max:.3f}",
            "wire": f"{figure(report, 'wire_length_um'):,.0f}",
            "verdict": report.get("verdict", "none"),
        }
        if eco_report is None:
            for key in ("link_ready", "link_ready_flow", "masks", "placed", "equiv", "eco_cells", "eco_verdict"):
                column[key] = stopped.get(seed, "none")
        else:
            column.update({
                "link_ready": link_ready_signoff(eco_signoff, eco_report),
                "link_ready_flow": f"{link_ready_flow(eco):+.3f}",
                "masks": f"{len(layers)} ({', '.join(layers)})" if layers else "0",
                "placed": placed,
                "equiv": status(eco_report, "equiv"),
                "eco_cells": f"{added} / {moved}",
                "eco_verdict": eco_report.get("verdict", "none"),
            })
        for stage in ("clock", "routed"):
            rows = stages[stage]["rows"].values()
            column[stage] = f"{sum(row[0] for row in rows):,} / {sum(row[2] for row in rows):,}"
        columns.append(column)

    header = ["Figure"] + [f"Seed {seed[0]}" + (" (release)" if seed[0] == args.release else "") for seed in args.seed]

    def rows(names):
        return [[name] + [column[key] for column in columns] for name, key in names]

    source = args.source or "; ".join(f"seed {seed[0]}: {', '.join(seed[1:])}" for seed in args.seed)
    out = [f".. Written by flow/spread_table.py from {source}.", ""]
    table(out, args.title, header, rows([
        ("Standard-cell area (um2)", "area"),
        ("Power on the workload (mW)", "power"),
        ("Setup, clk, func, slow, the flow's extraction (ns)", "clk"),
        ("Setup, link_clk, func, slow, the flow's extraction (ns)", "link_clk"),
        ("Setup, func, slow, sign-off (ns)", "setup"),
        ("Its path", "setup_path"),
        ("Setup, shift, slow, sign-off (ns)", "shift"),
        ("Its path", "shift_path"),
        ("Hold, worst corner, sign-off (ns)", "hold"),
        ("Delay cells", "delay"),
        ("Worst data edge, func, slow (ns)", "edge"),
        ("Its pin", "edge_pin"),
        ("clk register skew, slow (ns)", "skew"),
        ("clk mean insertion, slow (ns)", "mean"),
        ("clk earliest and latest register, slow (ns)", "insertion"),
        ("SRAM clock leads, slow (ns)", "leads"),
        ("Wire length (um)", "wire"),
        ("Clock stage, cells added / resized", "clock"),
        ("Routed stage, cells added / resized", "routed"),
        ("Sign-off verdict", "verdict"),
    ]))
    if not args.no_revision:
        table(out, "Idle-word revision", header, rows([
            ("link_ready to the reader, slow, sign-off (ns)", "link_ready"),
            ("link_ready to the reader, slow, the flow's extraction (ns)", "link_ready_flow"),
            ("Masks changed", "masks"),
            ("Placed cells against the base", "placed"),
            ("Equivalence, sign-off", "equiv"),
            ("Cells added / moved", "eco_cells"),
            ("Sign-off verdict", "eco_verdict"),
        ]))
    with open(args.out, "w") as handle:
        handle.write("\n".join(out))
    print(f"spread table: wrote {args.out}")


if __name__ == "__main__":
    main()
