"""Cell area and power of a finished layout by cell class, by the stage that added each cell, and by register.

usage: python3 flow/area_power.py BUILD SIGNOFF_OUT

BUILD holds the stage netlists (1_synth.v to final.v) and SIGNOFF_OUT the sign-off run of the same
layout (power/instances.tsv, activity/activity.tcl, report.json). Areas are the area attribute of the
slow Liberty. The cell area of a netlist counts every standard cell except the fill cells
(sg13g2_fill_*, sg13g2_decap_*), so the antenna cells are counted and the SRAM macros are not.
report.json's cell_area_um2 counts the same cells by their LEF footprint, which is checked as well.
The Liberty area of sg13g2_sdfrbpq_2 and sg13g2_a22oi_1 differs from that footprint, so the Liberty
total comes out about 2,600 um2 larger. Prints reStructuredText.
"""
import json
import os
import re
import sys
import textwrap
from collections import Counter, defaultdict

PLATFORM = "/opt/orfs/flow/platforms/ihp-sg13g2"
LIBERTY = PLATFORM + "/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
LEF = PLATFORM + "/lef/sg13g2_stdcell.lef"
STAGES = [("synthesis", "1_synth.v"), ("floorplan", "2_floorplan.v"), ("scan", "3_scan.v"),
          ("power grid", "4_pdn.v"), ("placement", "5_place.v"), ("clock tree", "6_clock.v"),
          ("routing", "7_route.v"), ("final", "final.v")]
CLASSES = ["registers", "clock gates", "buffers", "inverters", "delay cells", "tie cells", "antenna cells", "logic"]
CLOCK_PORTS = ("clk", "link_clk")
QUIET = (0.01, 0.05, 0.10, 0.25)


def fail(message):
    raise SystemExit("area_power: " + message)


def read(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    with open(path) as handle:
        return handle.read()


def read_liberty(path):
    cells, cell, pin = {}, None, None
    for line in read(path).splitlines():
        if match := re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line):
            cell = cells[match.group(1)] = {"area": None, "outputs": set(), "flop": False, "gate": False}
        elif cell is None:
            continue
        elif match := re.match(r"\s*area\s*:\s*([\d.]+)", line):
            cell["area"] = float(match.group(1))
        elif match := re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line):
            pin = match.group(1)
        elif re.match(r"\s*direction\s*:\s*\"?output", line):
            cell["outputs"].add(pin)
        elif re.match(r"\s*ff\s*\(", line):
            cell["flop"] = True
        elif re.match(r"\s*clock_gating_integrated_cell\s*:", line):
            cell["gate"] = True
    return cells


def read_footprints(path):
    sizes = re.findall(r"^MACRO (\S+).*?^  SIZE ([\d.]+) BY ([\d.]+) ;", read(path), re.M | re.S)
    return {name: float(width) * float(height) for name, width, height in sizes}


def cell_class(cell, library):
    if cell.startswith("RM_IHPSG13_"):
        return "macros"
    if re.match(r"sg13g2_(fill|decap)_", cell):
        return "fill"
    if library.get(cell, {}).get("area") is None:
        fail(f"cell {cell} has no area in {LIBERTY}")
    if library[cell]["flop"]:
        return "registers"
    if library[cell]["gate"]:
        return "clock gates"
    for prefix, name in (("sg13g2_buf_", "buffers"), ("sg13g2_inv_", "inverters"), ("sg13g2_dlygate", "delay cells"),
                         ("sg13g2_tie", "tie cells"), ("sg13g2_antenna", "antenna cells")):
        if cell.startswith(prefix):
            return name
    return "logic"


INSTANCE = re.compile(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
NET = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?")


def read_netlist(path, connect=False):
    """Instance to master, the escaped instance names, and with connect also instance to pin to nets."""
    text = re.sub(r"/\*.*?\*/", lambda comment: "\n" * comment.group().count("\n"), read(path), flags=re.S)
    cells, pins, escaped, offset = {}, {}, set(), 0
    for chunk in text.split(";"):
        statement = re.sub(r"^\s*endmodule\b", "", chunk).strip()
        where = offset + len(chunk) - len(chunk.lstrip())
        offset += len(chunk) + 1
        if not statement or re.match(r"(module|input|output|inout|wire)\b", statement):
            continue
        match = INSTANCE.match(statement)
        if match and connect and PIN.sub("", match.group(3)).strip(" \n,"):
            match = None
        if not match:
            fail(f"{path}:{text.count(chr(10), 0, where) + 1}: cannot parse '{statement[:60]}'")
        cell, name, body = match.groups()
        if name.startswith("\\"):
            name = name[1:]
            escaped.add(name)
        if name in cells:
            fail(f"{path}: instance {name} appears twice")
        cells[name] = cell
        if connect:
            pins[name] = {pin: NET.findall(nets) for pin, nets in PIN.findall(body)}
    if not cells:
        fail(f"{path} holds no instance")
    return cells, pins, escaped


def read_activity(path):
    rates = {}
    for number, line in enumerate(read(path).splitlines(), 1):
        # The file ends with the loop that hands the rates to the timer.
        if line.startswith("foreach "):
            break
        match = re.fullmatch(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}', line)
        try:
            rates[re.sub(r"\\(.)", r"\1", match.group(1))] = float(match.group(2))
        except (AttributeError, ValueError):
            fail(f"{path}:{number}: cannot parse '{line[:60]}'")
    if not rates:
        fail(f"{path} holds no toggle rate")
    return rates


def read_power(path, cells):
    power = {}
    lines = read(path).splitlines()
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        fail(f"{path}: unexpected header")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if fields[0] in power:
            fail(f"{path}:{number}: {fields[0]} appears twice")
        try:
            power[fields[0]] = [float(value) for value in fields[2:]]
            if len(fields) != 6:
                raise ValueError
        except ValueError:
            fail(f"{path}:{number}: cannot parse '{line[:60]}'")
        if cells.get(fields[0]) != fields[1]:
            fail(f"{path}:{number}: {fields[0]} is no {fields[1]} of the final netlist")
    if len(power) != len(cells):
        fail(f"{path} has {len(power)} instances and the final netlist {len(cells)}")
    return power


def table(title, header, rows):
    rows = [[str(value) for value in row] for row in rows]
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(f"{title}\n{'-' * len(title)}\n\n{rule}")
    print("  ".join(name.ljust(width) for name, width in zip(header, widths)).rstrip() + f"\n{rule}")
    for row in rows:
        print("  ".join([row[0].ljust(widths[0])] + [value.rjust(width) for value, width in zip(row[1:], widths[1:])]))
    print(rule + "\n")


def say(text):
    print(textwrap.fill(text, 110) + "\n")


def net_of(pins, name, pin):
    if len(pins[name].get(pin, ())) != 1:
        fail(f"pin {name}/{pin} is not connected to exactly one net")
    return pins[name][pin][0]


def clock_source(clock):
    port, gate = clock
    return re.sub(r"\.u_cell$", "", gate) if gate else port + " tree"


def main():
    if len(sys.argv) != 3:
        fail("usage: python3 flow/area_power.py BUILD SIGNOFF_OUT")
    build, signoff = sys.argv[1:]
    library = read_liberty(LIBERTY)
    footprints = read_footprints(LEF)
    figures = json.loads(read(os.path.join(signoff, "report.json"))).get("figures", {})
    totals = ("internal_power_mw", "switching_power_mw", "leakage_power_mw", "power_mw")
    for key in ("cell_area_um2", "placed_cells", "sequential_power_mw", "clock_power_mw", "combinational_power_mw",
                "macro_power_mw") + totals:
        if key not in figures:
            fail(f"report.json has no figure {key}")
    print(f".. generated by flow/area_power.py from {build} and {signoff}\n")

    # STAGE NETLISTS
    added, changes, summary, snapshots, previous = {}, defaultdict(lambda: [0, 0.0]), [], [], {}
    for stage, file in STAGES:
        cells, pins, escaped = read_netlist(os.path.join(build, file), connect=file == "final.v")
        classes = {cell: cell_class(cell, library) for cell in set(cells.values())}
        snapshot, counts = defaultdict(lambda: [0, 0.0]), Counter()
        for name, cell in cells.items():
            snapshot[classes[cell]][0] += 1
            if classes[cell] in ("fill", "macros"):
                continue
            snapshot[classes[cell]][1] += library[cell]["area"]
            counts["added"] += added.setdefault(name, stage) == stage
            if previous.get(name, cell) != cell:
                counts["changed"] += 1
                changes[(stage, previous[name], cell)][0] += 1
                changes[(stage, previous[name], cell)][1] += library[cell]["area"] - library[previous[name]]["area"]
        counts["removed"] = sum(name not in cells for name in previous)
        snapshots.append(snapshot)
        summary.append([stage] + [f"{counts[key]:,}" for key in ("added", "removed", "changed")]
                       + [f"{sum(snapshot[group][0] for group in CLASSES):,}",
                          f"{sum(snapshot[group][1] for group in CLASSES):,.0f}", f"{snapshot['fill'][0]:,}"])
        previous = {name: cell for name, cell in cells.items() if classes[cell] not in ("fill", "macros")}
    final, names = cells, [stage for stage, _ in STAGES]
    standard = list(previous)
    total_area = sum(library[final[name]]["area"] for name in standard)
    if missing := {final[name] for name in standard} - set(footprints):
        fail(f"{LEF} has no footprint of {', '.join(sorted(missing))}")
    footprint = sum(footprints[final[name]] for name in standard)
    if abs(footprint - figures["cell_area_um2"]) > 0.01 or len(standard) != figures["placed_cells"]:
        fail(f"final netlist has {len(standard)} cells of {footprint:.4f} um2 footprint, report.json "
             f"{figures['placed_cells']} of {figures['cell_area_um2']}")

    # AREA BY CLASS AND STAGE
    print("Area\n====\n")
    say(f"The final netlist has {len(standard):,} standard cells of {total_area:,.1f} um2 by Liberty area "
        f"({footprint:,.1f} um2 by LEF footprint, as in report.json), {snapshot['macros'][0]} SRAM macros "
        f"and {snapshot['fill'][0]:,} fill cells.")
    table("Cells by stage", ["stage", "added", "removed", "new master", "cells", "um2", "fill cells"], summary)
    by_stage = defaultdict(lambda: [0, 0.0])
    for name in standard:
        by_stage[(classes[final[name]], added[name])][0] += 1
        by_stage[(classes[final[name]], added[name])][1] += library[final[name]]["area"]
    units = (("cells", 0, "{:,}"), ("um2", 1, "{:,.0f}"))
    for unit, index, form in units:
        table(f"Each class in each stage netlist, {unit}", ["class"] + names,
              [[group] + [form.format(snapshot[group][index]) for snapshot in snapshots] for group in CLASSES])
    for unit, index, form in units:
        rows = [[group] + [by_stage[(group, stage)][index] for stage in names] for group in CLASSES]
        rows = [row + [sum(row[1:])] for row in rows]
        rows.append(["total"] + [sum(row[column] for row in rows) for column in range(1, len(names) + 2)])
        table(f"Final netlist by the stage that added the cell, {unit}", ["class"] + names + ["total"],
              [[row[0]] + [form.format(value) for value in row[1:]] for row in rows])
    table("Cells whose master changed", ["stage", "from", "to", "cells", "um2 change"],
          [[stage, old, new, count, f"{area:+,.1f}"] for (stage, old, new), (count, area)
           in sorted(changes.items(), key=lambda item: (names.index(item[0][0]), -item[1][0]))])

    # NAME KINDS
    sizes = sorted({cell for cell in final.values() if classes[cell] in ("buffers", "inverters")},
                   key=lambda cell: (cell.split("_")[1], int(cell.rsplit("_", 1)[1])))
    kinds = defaultdict(Counter)
    for name in standard:
        kind = re.match(r"[A-Za-z_]*", name).group().rstrip("_") or "other names"
        kind = "synthesis names" if name.startswith("_") or name in escaped else kind
        kinds[(added[name], kind)].update({"cells": 1, "area": library[final[name]]["area"], final[name]: 1})
    rows = [[stage, kind, f"{counts['cells']:,}", f"{counts['area']:,.0f}"] + [counts[cell] for cell in sizes]
            for (stage, kind), counts in sorted(kinds.items(), key=lambda pair: (names.index(pair[0][0]), -pair[1]["cells"]))]
    rows.append(["total", "", f"{len(standard):,}", f"{total_area:,.0f}"]
                + [sum(final[name] == cell for name in standard) for cell in sizes])
    table("Final netlist by the stage that added the cell and the kind of name",
          ["stage", "name kind", "cells", "um2"] + [cell.replace("sg13g2_", "") for cell in sizes], rows)

    # CLOCK TREE
    drivers = {net: name for name, cell in final.items() for pin in library.get(cell, {}).get("outputs", ())
               for net in pins[name].get(pin, ())}
    sinks = [(name, "CLK") for name in final if classes[final[name]] in ("registers", "clock gates")]
    sinks += [(name, pin) for name in final if classes[final[name]] == "macros" for pin in ("A_CLK", "B_CLK")
              if pin in pins[name]]
    tree, clock_of = set(), {}
    for name, pin in sinks:
        net, gate = net_of(pins, name, pin), None
        while net not in CLOCK_PORTS:
            driver = drivers.get(net)
            if driver and classes[final[driver]] == "clock gates":
                gate, net = gate or driver, net_of(pins, driver, "CLK")
            elif driver and classes[final[driver]] in ("buffers", "inverters"):
                tree.add(driver)
                net = net_of(pins, driver, "A")
            else:
                fail(f"clock net {net} of {name}/{pin} is driven by {driver}, no buffer, inverter or clock gate")
        clock_of[name] = (net, gate)

    # POWER BY GROUP
    power = read_power(os.path.join(signoff, "power", "instances.tsv"), final)
    groups = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for name, values in power.items():
        group = "clock tree cells" if name in tree else classes[final[name]]
        if group == "macros":
            group = {"1P": "line-buffer SRAMs", "2P": "rate-buffer SRAMs"}.get(final[name][11:13], "others")
        group = "others" if group in ("fill", "antenna cells") else group
        groups[group][0] += 1
        for index, value in enumerate(values, 1):
            groups[group][index] += value * 1e3
    order = ["registers", "clock gates", "clock tree cells", "logic", "buffers", "inverters", "delay cells",
             "tie cells", "line-buffer SRAMs", "rate-buffer SRAMs", "others"]
    sums = [sum(groups[group][index] for group in order) for index in range(1, 5)]
    checks = [(key, order, index) for index, key in enumerate(totals, 1)]
    # The timer's own groups check the clock tree tracing.
    checks += [("sequential_power_mw", ["registers"], 4), ("clock_power_mw", ["clock gates", "clock tree cells"], 4),
               ("combinational_power_mw", ["logic", "buffers", "inverters", "delay cells", "tie cells"], 4),
               ("macro_power_mw", ["line-buffer SRAMs", "rate-buffer SRAMs"], 4)]
    for key, members, index in checks:
        value = sum(groups[group][index] for group in members)
        if abs(value - figures[key]) > 0.001:
            what = "the rows of instances.tsv" if members is order else " and ".join(members)
            fail(f"{what} add up to {value:.4f} mW and report.json's {key} is {figures[key]:.4f}")
    print("Power\n=====\n")
    table("Power by group, mW", ["group", "cells", "internal", "switching", "leakage", "total"],
          [[group, f"{groups[group][0]:,}"] + [f"{value:.3f}" for value in groups[group][1:]] for group in order]
          + [["total", f"{len(power):,}"] + [f"{value:.3f}" for value in sums]])
    say("The groups agree with report.json. Its sequential power is the registers, its clock power the clock gates "
        "and clock tree cells, its combinational power the logic, buffers, inverters, delay cells and tie cells, and "
        "its macro power the SRAMs.")

    # REGISTER CLOCK PIN POWER
    rates = read_activity(os.path.join(signoff, "activity", "activity.tcl"))
    registers = [name for name in final if classes[final[name]] == "registers"]
    for pin in [name + ".Q" for name in registers] + [name + ".CLK" for name in registers] + list(CLOCK_PORTS):
        if pin not in rates:
            fail(f"activity.tcl has no toggle rate for {pin}")
    # The intercept scales with the rate at the clock pin, so each clock source gets a fit of its own.
    sources = defaultdict(list)
    for name in registers:
        sources[(final[name], clock_source(clock_of[name]))].append(name)
    rows, parts = [], defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for (master, source), members in sorted(sources.items()):
        points = [(rates[name + ".Q"], power[name][0]) for name in members]
        count = len(points)
        mean_x, mean_y = sum(x for x, _ in points) / count, sum(y for _, y in points) / count
        spread = sum((x - mean_x) ** 2 for x, _ in points)
        slope = sum((x - mean_x) * (y - mean_y) for x, y in points) / spread if spread else 0.0
        intercept = mean_y - slope * mean_x
        residual = (sum((y - intercept - slope * x) ** 2 for x, y in points) / count) ** 0.5
        clock_rate = sum(rates[name + ".CLK"] for name in members) / count
        for label in ("behind a clock gate" if clock_of[members[0]][1] else "from the tree", "total"):
            for index, value in enumerate((count, count * mean_y, count * intercept, count * clock_rate)):
                parts[label][index] += value
        rows.append([master.replace("sg13g2_", ""), source, count, f"{clock_rate / 2e6:.1f}", f"{intercept * 1e6:.3f}",
                     f"{slope * 1e15:.1f}", f"{residual * 1e6:.3f}", f"{count * mean_y * 1e3:.3f}",
                     f"{count * intercept * 1e3:.3f}", f"{count * (mean_y - intercept) * 1e3:.3f}"])
    say("Register internal power is fitted as a + b * Q toggle rate for each master and clock source. The intercept "
        "a (uW) is the power of a register whose Q never moves, and b (fJ) is the energy of one Q toggle. The "
        "residual is the RMS in uW. Internal power (mW) is split into n * a at the clock pin and the rest for data.")
    table("Register internal power fit", ["master", "clock source", "registers", "clock MHz", "a", "b", "residual",
          "internal", "clock pin", "data"], rows)
    table("Register internal power by clock", ["clock", "registers", "mean clock MHz", "internal mW",
          "per register uW", "clock pin mW", "data mW"],
          [[label, f"{count:,}", f"{clock_rate / count / 2e6:.1f}", f"{internal * 1e3:.3f}",
            f"{internal / count * 1e6:.3f}", f"{clock_pin * 1e3:.3f}", f"{(internal - clock_pin) * 1e3:.3f}"]
           for label, (count, internal, clock_pin, clock_rate) in sorted(parts.items(), key=lambda pair: pair[0] == "total")])

    # REGISTER ACTIVITY
    share = {name: rates[name + ".Q"] / (rates[clock_of[name][0]] / 2) for name in registers}
    bits = defaultdict(list)
    for name in registers:
        bits[re.sub(r"(\[\d+\])+$", "", re.sub(r"\$_\w+$", "", name))].append(name)
    rows = []
    for group, members in bits.items():
        clocks = sorted({clock_of[name] for name in members}, key=str)
        mean = sum(share[name] for name in members) / len(members)
        rows.append((clocks[0][1] is not None, mean >= 0.10, -sum(power[name][3] for name in members), group,
                     len(members), " ".join(clock_source(clock) for clock in clocks), f"{mean:.2%}",
                     f"{max(share[name] for name in members):.2%}"))
    print("Register activity\n=================\n")
    say("A register group is an RTL register, its bits named alike. Q change is the share of clock cycles in which "
        "Q changes, and mW the group's total power. Ungated groups come first, those whose Q changes in under 10% "
        "of cycles ahead of the rest, each by power.")
    table(f"Top 40 of {len(rows)} register groups", ["register", "bits", "clock source", "mean Q change",
          "max Q change", "mW"], [list(row[3:]) + [f"{-row[2] * 1e3:.3f}"] for row in sorted(rows)[:40]])
    ungated = [name for name in registers if clock_of[name][1] is None]
    register_power = sum(power[name][3] for name in registers)
    rows = []
    for label, limit in [(f"under {limit:.0%}", limit) for limit in QUIET] + [("all ungated", float("inf"))]:
        quiet = sum(power[name][3] for name in ungated if share[name] < limit)
        count = sum(share[name] < limit for name in ungated)
        rows.append([label, f"{count:,}", f"{quiet * 1e3:.3f}", f"{quiet / register_power:.1%}"])
    table("Ungated registers by the share of cycles in which Q changes", ["Q changes in", "bits", "mW",
          "of register power"], rows)


if __name__ == "__main__":
    main()
