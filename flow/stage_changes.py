"""Cells that the clock and routed stages added and resized, by reason, for one build or two side by side."""
import argparse
import contextlib
import hashlib
import io
import json
import os
import re
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from area_power import LEF, LIBERTY, cell_class, read_footprints, read_liberty, read_netlist, say, table  # noqa: E402

PATTERNS = os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir, "tools", "log_patterns.json")
SETUP = r"(rebuffer|remap)\d+$"
HOLD = r"hold\d+$"
LOAD = r"(load_slew|max_cap|fanout)\d+$"
STAGES = [
    ("clock", "Clock stage", "5_place", "6_clock", [
        ("clock tree", r"clkbuf_(leaf_|branch_|\d)"),
        ("channel entries", r"clkbuf_(channel|door)_\d+$"),
        ("port buffers", r"(input|output)\d+$"),
        ("macro leads and chain delay", r"clkbuf_(lead|chain)_\d+$"),
        ("hold", HOLD), ("setup", SETUP), ("load limits", LOAD)]),
    ("routed", "Routed stage", "6_clock", "7_route", [
        ("data edges", r"buf_edge_\d+$"),
        ("clock edges", r"clkbuf_edge_\d+$"),
        ("macro leads", r"clkbuf_(routed_lead|chain_routed)_\d+$"),
        ("hold", HOLD), ("setup", SETUP), ("load limits", LOAD),
        ("antennas", r"ANTENNA_\d+$")]),
]
KINDS = ("inserted", "resized", "removed")

# FLOW LINES
# Written by flow/clock.tcl and flow/route.tcl; a line that starts like one of these and reads
# otherwise stops the script.
EDGE_RESIZE = re.compile(r"edges: (\S+) (\S+) to (\S+) for (\S+)")
EDGE_REPEATER = re.compile(r"edges: (\S+) halfway along (\S+) for (.+)")
LEAD_LINES = {
    "macro lead: ": re.compile(r"macro lead: (\S+) -?[\d.]+ ns on global routes, (buffered at its pin|moved up to \S+"
                               r"|no room above its leaf|[\d.-]+ ns before its move, (moved back|stays))"),
    "chain delay: ": re.compile(r"chain delay: (buffer after \S+|one more buffer after each gate, .*)"),
    "macro lead on routes: ": re.compile(r"macro lead on routes: (\S+ buffered|one more delay buffer after \S+"
                                         r"|\S+ -?[\d.]+ ns, (moved up to \S+|no room above its leaf))"),
}
CHANNEL_LINE = re.compile(r"macro channel: (clkbuf_channel_\d+ at [\d.]+ [\d.]+ takes \d+ loads of \S+( through a gap)?"
                          r"|[\d.]+ [\d.]+ [\d.]+ [\d.]+ with \d+ entries)")


def fail(message):
    raise SystemExit("stage_changes: " + message)


def read(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    with open(path) as handle:
        return handle.read()


def read_patterns():
    try:
        patterns = json.loads(read(PATTERNS))
        return {"written": re.compile(patterns["written"]),
                "counts": {reason: {kind: re.compile(pattern) for kind, pattern in kinds.items()}
                           for reason, kinds in patterns["counts"].items()},
                "rounds": {event: re.compile(patterns["rounds"][event]) for event in ("start", "kept", "undone")}}
    except (ValueError, KeyError, TypeError, re.error) as error:
        fail(f"{PATTERNS}: {error!r}")


def read_log(path, lead_reason, patterns):
    """The log's own counts by reason and kind, the cells that the edge check sized, and the files written.

    Counts of a routed repair round that the repair undid are dropped with the round."""
    counts, pending = defaultdict(Counter), defaultdict(Counter)
    sized, written = {}, {}

    def keep():
        for reason, kinds in pending.items():
            counts[reason].update(kinds)
        pending.clear()

    for number, line in enumerate(read(path).splitlines(), 1):
        if match := patterns["written"].search(line):
            written[os.path.basename(match.group(1))] = match.group(2)
        if patterns["rounds"]["undone"].search(line):
            pending.clear()
        elif patterns["rounds"]["kept"].search(line) or patterns["rounds"]["start"].search(line):
            keep()
        for reason, kinds in patterns["counts"].items():
            for kind, pattern in kinds.items():
                if match := pattern.search(line):
                    pending[reason][kind] += int(match.group(1))
        if line.startswith("edges: "):
            if match := EDGE_RESIZE.fullmatch(line):
                sized[match.group(1)] = match.group(3)
                counts["data edges"]["resized"] += 1
            elif match := EDGE_REPEATER.fullmatch(line):
                counts["clock edges" if match.group(1).startswith("clkbuf_") else "data edges"]["inserted"] += 1
            else:
                fail(f"{path}:{number}: cannot read '{line[:80]}'")
        for start, pattern in LEAD_LINES.items():
            if line.startswith(start):
                match = pattern.fullmatch(line)
                if not match:
                    fail(f"{path}:{number}: cannot read '{line[:80]}'")
                if start == "chain delay: " or "buffer" in match.group(0).split(" ns")[-1]:
                    counts[lead_reason]["inserted"] += 1
        if line.startswith("macro channel: "):
            match = CHANNEL_LINE.fullmatch(line)
            if not match:
                fail(f"{path}:{number}: cannot read '{line[:80]}'")
            if match.group(1).startswith("clkbuf_channel_"):
                counts["channel entries"]["inserted"] += 2 if match.group(2) else 1
    keep()
    return counts, sized, written


def standard_cells(path, library):
    cells = read_netlist(path)[0]
    return {name: cell for name, cell in cells.items() if cell_class(cell, library) not in ("fill", "macros")}


def name_kind(name):
    if name.startswith("_"):
        return "synthesis names"
    return re.match(r"[A-Za-z_]*", name).group().rstrip("_") or "other names"


def stage_changes(build, library, footprints, patterns):
    netlists = {}
    for _, _, before, after, _ in STAGES:
        for file in (before, after):
            if file not in netlists:
                path = os.path.join(build, file + ".v")
                if not os.path.isfile(path):
                    fail(f"{path} is missing")
                netlists[file] = standard_cells(path, library)
    results = {}
    for stage, _, before_file, after_file, reasons in STAGES:
        lead_reason = next(reason for reason, _ in reasons if reason.startswith("macro leads"))
        log = os.path.join(build, after_file + ".log")
        counts, sized, written = read_log(log, lead_reason, patterns)
        netlist = os.path.join(build, after_file + ".v")
        with open(netlist, "rb") as handle:
            digest = hashlib.sha256(handle.read()).hexdigest()
        if written.get(after_file + ".v") != digest:
            fail(f"{log} did not write {netlist} (sha256 {digest[:12]}, the log's {written.get(after_file + '.v', 'none')[:12]})")
        before, after = netlists[before_file], netlists[after_file]
        for name in sized:
            if name not in after:
                fail(f"{log}: the edge check sized {name}, which {netlist} does not hold")

        # CELLS BY REASON
        rows = defaultdict(lambda: [0, 0.0, 0, 0.0])
        other = defaultdict(Counter)
        for name, cell in after.items():
            if name not in before:
                reason = next((reason for reason, pattern in reasons if re.match(pattern, name)), "other")
                rows[reason][0] += 1
                rows[reason][1] += library[cell]["area"]
                if reason == "other":
                    other["added"][name_kind(name)] += 1
            elif before[name] != cell:
                reason = "data edges" if name in sized else "other"
                rows[reason][2] += 1
                rows[reason][3] += library[cell]["area"] - library[before[name]]["area"]
                if reason == "other":
                    other["resized"][name_kind(name)] += 1
        removed = [name for name in before if name not in after]

        # LOG AGAINST NETLIST
        for reason, _ in reasons:
            if rows[reason][0] and not counts[reason]["inserted"]:
                fail(f"{log} counts no cell inserted for {reason}, though {netlist} adds {rows[reason][0]} cells named so")
        if rows["other"][2] and not any(kinds["resized"] for kinds in counts.values()):
            fail(f"{log} counts no resized cell, though {netlist} has {rows['other'][2]} cells of a new master")

        if missing := {cell for file in (before_file, after_file) for cell in netlists[file].values()} - set(footprints):
            fail(f"{LEF} has no footprint of {', '.join(sorted(missing))}")
        area = {file: sum(library[cell]["area"] for cell in netlists[file].values()) for file in (before_file, after_file)}
        footprint = {file: sum(footprints[cell] for cell in netlists[file].values()) for file in (before_file, after_file)}
        change = sum(row[1] + row[3] for row in rows.values()) - sum(library[before[name]]["area"] for name in removed)
        if abs(change - (area[after_file] - area[before_file])) > 0.01:
            fail(f"{stage} stage: the rows add up to {change:.2f} um2, the netlists differ by "
                 f"{area[after_file] - area[before_file]:.2f}")
        results[stage] = {"rows": rows, "counts": counts, "other": other, "removed": len(removed),
                          "removed_um2": sum(library[before[name]]["area"] for name in removed),
                          "area": area, "footprint": footprint,
                          "files": (before_file, after_file)}
    return results


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("builds", nargs="+", metavar="BUILD", help="folders holding 5_place.v to 7_route.v and their logs")
    parser.add_argument("--names", nargs="+", help="a column name for each build")
    parser.add_argument("--source", help="what the builds are, for the generated line; their folders if not given")
    parser.add_argument("--out", help="file to write; standard output if not given")
    args = parser.parse_args()
    if len(args.builds) > 2:
        fail("one build or two")
    names = args.names or [os.path.basename(os.path.dirname(os.path.abspath(build))) for build in args.builds]
    if len(names) != len(args.builds):
        fail("one name for each build")
    library = read_liberty(LIBERTY)
    footprints = read_footprints(LEF)
    patterns = read_patterns()
    results = [stage_changes(build, library, footprints, patterns) for build in args.builds]

    text = io.StringIO()
    with contextlib.redirect_stdout(text):
        print(f".. generated by flow/stage_changes.py from {args.source or ' and '.join(args.builds)}\n")
        say("A cell is added when a stage's netlist holds it and the netlist before did not, and resized when its "
            "master changed. An added cell's reason is told by the name that the layout tool or the flow gave it. "
            "A resized cell's reason is told only where the flow's log names it, as the routed stage's edge check "
            "does; the repairs count what they resized in each phase but name no cell, so every other resized cell "
            "is counted under other. Beside each stage's table stand the logs' own counts, which count each resizing "
            "(a cell sized by two phases counts twice) and include cells that a later step removed; the counts of "
            "routed repair rounds that the repair undid are left out. um2 is Liberty area as flow/area_power.py "
            "takes it (of the added cells, and new less old master for the resized); fill cells and the SRAM macros "
            "are left out.")
        for stage, title, _, _, reasons in STAGES:
            before_file, after_file = results[0][stage]["files"]
            heading = f"{title} ({before_file}.v to {after_file}.v)"
            print(f"{heading}\n{'=' * len(heading)}\n")
            order = [reason for reason, _ in reasons] + ["other"]
            rows = []
            for reason in order + ["total"]:
                row = [reason]
                for column, form in ((0, "{:,}"), (1, "{:,.0f}"), (2, "{:,}"), (3, "{:+,.0f}")):
                    for result in results:
                        values = result[stage]["rows"]
                        value = sum(values[key][column] for key in order) if reason == "total" else values[reason][column]
                        row.append(form.format(value))
                rows.append(row)
            header = ["reason"] + [f"{name} {what}" for what in ("added", "added um2", "resized", "resized um2")
                                   for name in names]
            table(f"{title}: cells by reason", header, rows)
            table(f"{title}: the log's counts", ["reason"] + [f"{name} {kind}" for kind in KINDS for name in names],
                  [[reason] + [f"{result[stage]['counts'][reason][kind]:,}" for kind in KINDS for result in results]
                   for reason in order[:-1]])
            kinds = sorted({kind for result in results for group in result[stage]["other"].values() for kind in group})
            if kinds:
                table(f"{title}: cells under other, by the kind of name",
                      ["name kind"] + [f"{name} {group}" for group in ("added", "resized") for name in names],
                      [[kind] + [f"{result[stage]['other'][group][kind]:,}" for group in ("added", "resized")
                                 for result in results] for kind in kinds])
            for name, result in zip(names, results):
                values = result[stage]
                say(f"{name}: {values['removed']:,} cells of {before_file}.v were removed ({values['removed_um2']:,.0f} "
                    f"um2). The standard cells went from {values['area'][before_file]:,.1f} to "
                    f"{values['area'][after_file]:,.1f} um2 by Liberty area and from "
                    f"{values['footprint'][before_file]:,.1f} to {values['footprint'][after_file]:,.1f} um2 by LEF "
                    f"footprint.")
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text.getvalue())
    else:
        sys.stdout.write(text.getvalue())


if __name__ == "__main__":
    main()
