"""Routed wire by net class and layer, with the half-perimeter of the signal nets at each stage and the
registers' moves at placement, for one build or two side by side."""
import argparse
import contextlib
import io
import json
import os
import re
import statistics
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from area_power import LIBERTY, read_liberty, say, table  # noqa: E402
from check_floorplan import read_lef  # noqa: E402

CLASSES = [
    ("spare tie nets", r"spare_\w*_tie(lo|hi)"),
    ("spare nets", r"spare_"),
    ("tie_logic nets", r"tie_logic_"),
    ("tie_macro nets", r"tie_macro_"),
]
CLOCK_PINS = {"CLK", "A_CLK", "B_CLK"}
STAGES = [("placement", "5_place.def"), ("clock stage", "6_clock.def"), ("routed", "final.def")]
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
MOVES = (50, 200)


def fail(message):
    raise SystemExit("wire_changes: " + message)


def unescape(name):
    return name.replace("\\", "")


def wire_lengths(path, net, tokens):
    """Length on each layer of a net's wiring, in database units; patches and vias add none."""
    lengths, index, layer, last = defaultdict(int), 1, tokens[0], None
    while index < len(tokens):
        token = tokens[index]
        if token == "NEW":
            layer, last, index = tokens[index + 1], None, index + 2
        elif token == "(":
            close = tokens.index(")", index)
            x, y = tokens[index + 1:index + 3]
            if close - index not in (3, 4) or layer is None:
                fail(f"{path}: net {net}: cannot read the point at '{' '.join(tokens[index:close + 1])}'")
            x = last[0] if x == "*" else int(x)
            y = last[1] if y == "*" else int(y)
            if last:
                lengths[layer] += abs(x - last[0]) + abs(y - last[1])
            last, index = (x, y), close + 1
        elif token == "RECT":
            index = tokens.index(")", index) + 1
        elif token in ("TAPERRULE", "STYLE", "MASK"):
            index += 2
        elif token == "VIRTUAL":
            fail(f"{path}: net {net}: virtual wiring is not read")
        else:
            index += 1
    return lengths


def read_layout(path):
    """Database units, component masters and places, pin places, and each net's terms, use and wire."""
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    layout = {"dbu": None, "components": {}, "pins": {}, "nets": {}}
    section, statement = None, []
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                layout["dbu"] = int(stripped.split()[3])
            elif re.match(r"(COMPONENTS|PINS|NETS) ", stripped):
                section = stripped.split()[0]
            elif section and stripped == f"END {section}":
                section = None
            elif section:
                statement.append(stripped)
                if stripped.endswith(";"):
                    read_statement(path, layout, section, " ".join(statement))
                    statement = []
    if layout["dbu"] is None or not layout["nets"] or not layout["components"]:
        fail(f"{path} holds no units, components or nets")
    return layout


def read_statement(path, layout, section, text):
    if section == "COMPONENTS":
        match = re.match(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
        if not match:
            fail(f"{path}: cannot read component '{text[:60]}'")
        layout["components"][unescape(match.group(1))] = (match.group(2), int(match.group(3)), int(match.group(4)))
    elif section == "PINS":
        match = re.match(r"- (\S+) ", text)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
        if not match:
            fail(f"{path}: cannot read pin '{text[:60]}'")
        if place:
            layout["pins"][unescape(match.group(1))] = (int(place.group(1)), int(place.group(2)))
    else:
        tokens = text.rstrip(";").split()
        name = unescape(tokens[1])
        terms, index = [], 2
        while index < len(tokens) and tokens[index] == "(":
            terms.append((unescape(tokens[index + 1]), tokens[index + 2]))
            index += 4
        use, wiring = "SIGNAL", []
        while index < len(tokens):
            if tokens[index] != "+":
                fail(f"{path}: net {name}: cannot read '{' '.join(tokens[index:index + 4])}'")
            end = next((later for later in range(index + 1, len(tokens)) if tokens[later] == "+"), len(tokens))
            if tokens[index + 1] == "USE":
                use = tokens[index + 2]
            elif tokens[index + 1] in WIRING:
                wiring = tokens[index + 2:end]
            index = end
        layout["nets"][name] = (terms, use, wire_lengths(path, name, wiring) if wiring else {})


def net_class(name, terms, use):
    for group, pattern in CLASSES:
        if re.match(pattern, name):
            return group
    if use == "CLOCK" or any(pin in CLOCK_PINS for _, pin in terms):
        return "clock nets"
    return "signal nets"


def centres(layout, masters):
    dbu = layout["dbu"]
    places = {}
    for name, (master, x, y) in layout["components"].items():
        if master not in masters:
            fail(f"no LEF holds master {master} of {name}")
        width, height = masters[master]["size"]
        places[name] = (x / dbu + width / 2, y / dbu + height / 2)
    for name, (x, y) in layout["pins"].items():
        places[("PIN", name)] = (x / dbu, y / dbu)
    return places


def half_perimeter(terms, places):
    points = [places[("PIN", pin) if instance == "PIN" else instance] for instance, pin in terms]
    if len(points) < 2:
        return 0.0
    xs, ys = [x for x, _ in points], [y for _, y in points]
    return max(xs) - min(xs) + max(ys) - min(ys)


def build_figures(build, masters, library, report):
    figures = {"wire": defaultdict(lambda: defaultdict(float)), "nets": defaultdict(int), "hpwl": {}, "signal": {},
               "registers": {}, "routed": {}}
    for stage, file in STAGES:
        layout = read_layout(os.path.join(build, file))
        places = centres(layout, masters)
        for name, (terms, _, _) in layout["nets"].items():
            for instance, pin in terms:
                if (("PIN", pin) if instance == "PIN" else instance) not in places:
                    fail(f"{build}/{file}: net {name} reaches {instance} {pin}, which has no place")
        signal = {name: (tuple(sorted(terms)), half_perimeter(terms, places))
                  for name, (terms, use, _) in layout["nets"].items() if net_class(name, terms, use) == "signal nets"}
        figures["signal"][stage] = signal
        figures["hpwl"][stage] = (len(signal), sum(length for _, length in signal.values()),
                                  sum(len(terms) for terms, _ in signal.values()))
        if stage == "placement":
            figures["registers"] = {name: places[name] for name, (master, _, _) in layout["components"].items()
                                    if library.get(master, {}).get("flop")}
        if stage == "routed":
            dbu = layout["dbu"]
            for name, (terms, use, lengths) in layout["nets"].items():
                group = net_class(name, terms, use)
                figures["nets"][group] += 1
                if group == "signal nets":
                    figures["routed"][name] = sum(lengths.values()) / dbu
                for layer, length in lengths.items():
                    if layer not in LAYERS:
                        fail(f"{build}/{file}: net {name} has wire on {layer}")
                    figures["wire"][group][layer] += length / dbu
    if report:
        check_report(report, figures)
    return figures


def check_report(path, figures):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    with open(path) as handle:
        values = json.load(handle).get("figures", {})
    ours = {layer: sum(layers[layer] for layers in figures["wire"].values()) for layer in LAYERS}
    for key, value in [("wire_length_um", sum(ours.values()))] + [(f"wire_length_{layer}_um", ours[layer])
                                                                  for layer in LAYERS]:
        if key not in values:
            fail(f"{path} has no figure {key}")
        if abs(values[key] - value) > 0.01:
            fail(f"the final DEF gives {key} {value:.3f} and {path} {values[key]}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("builds", nargs="+", metavar="BUILD", help="folders holding 5_place.def, 6_clock.def and final.def")
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEF files")
    parser.add_argument("--names", nargs="+", help="a column name for each build")
    parser.add_argument("--reports", nargs="+", help="each build's sign-off report.json, whose wire lengths must agree")
    parser.add_argument("--source", help="what the builds are, for the generated line; their folders if not given")
    parser.add_argument("--out", help="file to write; standard output if not given")
    args = parser.parse_args()
    if len(args.builds) > 2:
        fail("one build or two")
    names = args.names or [os.path.basename(os.path.dirname(os.path.abspath(build))) for build in args.builds]
    reports = args.reports or [None] * len(args.builds)
    if len(names) != len(args.builds) or len(reports) != len(args.builds):
        fail("one name and one report for each build")
    for path in args.lef:
        if not os.path.isfile(path):
            fail(f"{path} is missing")
    masters, _ = read_lef(args.lef)
    library = read_liberty(LIBERTY)
    results = [build_figures(build, masters, library, report) for build, report in zip(args.builds, reports)]
    two = len(results) == 2

    text = io.StringIO()
    with contextlib.redirect_stdout(text):
        print(f".. generated by flow/wire_changes.py from {args.source or ' and '.join(args.builds)}\n")
        say("Routed wire is the length of the wiring in the final DEF, patches and vias left out. Clock nets are "
            "those the DEF marks as clock, or that reach a register's, clock gate's or SRAM's clock pin; spare and "
            "tie nets go by their names. The half-perimeter of a net spans the middles of its cells and its ports.")

        # WIRE BY CLASS
        groups = [group for group, _ in CLASSES[:3]] + ["clock nets", CLASSES[3][0], "signal nets"]
        totals = [sum(sum(layers.values()) for layers in result["wire"].values()) for result in results]
        rows = []
        for group in groups + ["total"]:
            lengths = [total if group == "total" else sum(result["wire"][group].values())
                       for total, result in zip(totals, results)]
            count = [sum(result["nets"].values()) if group == "total" else result["nets"][group] for result in results]
            row = [group] + [f"{value:,}" for value in count] + [f"{value:,.0f}" for value in lengths]
            if two:
                row += [f"{lengths[1] - lengths[0]:+,.0f}", f"{(lengths[1] - lengths[0]) / (totals[1] - totals[0]):.1%}"]
            rows.append(row)
        header = ["net class"] + [f"{name} nets" for name in names] + [f"{name} um" for name in names]
        table("Routed wire by net class", header + (["change um", "share of change"] if two else []), rows)

        # WIRE BY LAYER
        layers = [layer for layer in LAYERS if any(result["wire"][group][layer] for result in results for group in groups)]
        rows = []
        for layer in layers + ["total"]:
            lengths = [sum(result["wire"][group][layer] if layer != "total" else sum(result["wire"][group].values())
                           for group in groups) for result in results]
            row = [layer] + [f"{value:,.0f}" for value in lengths]
            if two:
                row += [f"{lengths[1] - lengths[0]:+,.0f}", f"{lengths[1] / lengths[0] - 1:+.1%}"]
                for group in groups:
                    pair = [(sum(result["wire"][group].values()) if layer == "total" else result["wire"][group][layer])
                            for result in results]
                    row.append(f"{pair[1] - pair[0]:+,.0f}")
            rows.append(row)
        header = ["layer"] + [f"{name} um" for name in names]
        if two:
            header += ["change um", "change"] + [f"{group.replace(' nets', '')} change" for group in groups]
        table("Routed wire by layer", header, rows)

        # SIGNAL NETS BY STAGE
        rows = []
        for stage, _ in STAGES:
            values = [result["hpwl"][stage] for result in results]
            row = [stage] + [f"{count:,}" for count, _, _ in values] + [f"{pins:,}" for _, _, pins in values]
            row += [f"{length:,.0f}" for _, length, _ in values]
            if two:
                row += [f"{values[1][1] - values[0][1]:+,.0f}", f"{values[1][1] / values[0][1] - 1:+.1%}"]
            rows.append(row)
        routed = [sum(result["wire"]["signal nets"].values()) for result in results]
        row = ["routed wire"] + [""] * (2 * len(results)) + [f"{value:,.0f}" for value in routed]
        if two:
            row += [f"{routed[1] - routed[0]:+,.0f}", f"{routed[1] / routed[0] - 1:+.1%}"]
        rows.append(row)
        rows.append(["routed over final half-perimeter"] + [""] * (2 * len(results))
                    + [f"{value / result['hpwl']['routed'][1]:.3f}" for value, result in zip(routed, results)]
                    + (["", ""] if two else []))
        header = ["signal nets at"] + [f"{name} nets" for name in names] + [f"{name} pins" for name in names]
        header += [f"{name} um" for name in names] + (["change um", "change"] if two else [])
        table("Signal nets: half-perimeter at each stage and routed wire", header, rows)

        # SAME PINS IN BOTH
        # Nets of the same name and the same pins in both builds show what placement and routing did to
        # the same connections; the others are mostly the nets of the repairs' buffers.
        if two:
            rows = []
            for stage, _ in STAGES:
                before, after = (result["signal"][stage] for result in results)
                same = [name for name, (terms, _) in before.items() if name in after and after[name][0] == terms]
                lengths = [sum(nets[name][1] for name in same) for nets in (before, after)]
                rest = [sum(length for _, length in nets.values()) - part for nets, part in zip((before, after), lengths)]
                if stage == "routed":
                    routed_same = same
                rows.append([stage, f"{len(same):,}", f"{lengths[0]:,.0f}", f"{lengths[1]:,.0f}",
                             f"{lengths[1] - lengths[0]:+,.0f}", f"{len(before) - len(same):,}",
                             f"{len(after) - len(same):,}", f"{rest[0]:,.0f}", f"{rest[1]:,.0f}",
                             f"{rest[1] - rest[0]:+,.0f}"])
            routed = [sum(result["routed"][name] for name in routed_same) for result in results]
            rest = [sum(result["routed"].values()) - part for result, part in zip(results, routed)]
            rows.append(["routed wire", "", f"{routed[0]:,.0f}", f"{routed[1]:,.0f}", f"{routed[1] - routed[0]:+,.0f}",
                         "", "", f"{rest[0]:,.0f}", f"{rest[1]:,.0f}", f"{rest[1] - rest[0]:+,.0f}"])
            table("Signal nets of the same name and pins in both builds, and the others",
                  ["signal nets at", "same nets", f"{names[0]} um", f"{names[1]} um", "change um",
                   f"{names[0]} other nets", f"{names[1]} other nets", f"{names[0]} other um", f"{names[1]} other um",
                   "other change um"], rows)

        # REGISTER MOVES
        if two:
            before, after = (result["registers"] for result in results)
            common = [name for name in before if name in after]
            if not common:
                fail("the two placements have no register of the same name")
            moves = sorted(((before[name][0] - after[name][0]) ** 2 + (before[name][1] - after[name][1]) ** 2) ** 0.5
                           for name in common)
            rows = [["registers", f"{len(common):,}"], ["mean move um", f"{statistics.mean(moves):.1f}"],
                    ["median move um", f"{statistics.median(moves):.1f}"],
                    ["90th percentile um", f"{moves[int(0.9 * (len(moves) - 1))]:.1f}"]]
            rows += [[f"moved over {limit} um", f"{sum(move > limit for move in moves):,}"] for limit in MOVES]
            table(f"Registers of the same name, {names[0]} to {names[1]} placement", ["figure", "value"], rows)
            say(f"{len(before):,} registers in {names[0]}'s placement and {len(after):,} in {names[1]}'s; "
                f"{len(common):,} of them have the same name in both.")
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text.getvalue())
    else:
        sys.stdout.write(text.getvalue())


if __name__ == "__main__":
    main()
