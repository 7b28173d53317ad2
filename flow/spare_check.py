#!/usr/bin/env python3
"""Spare cells of a layout: each group's place, cells, area, flops with their clock leaf and
chain, the greatest distance from a register to a group, and the spares' share of the
standard-cell area (specification, Floorplan, Spare cells). Exits 1 on a miss.

    spare_check.py --def final.def --lef CELLS.lef --chains scan_chains.txt [--rst out.rst]
"""
import argparse
import math
import re
import sys
from collections import Counter, defaultdict

sys.path.insert(0, __import__("os").path.dirname(__file__))
from check_floorplan import read_def, read_lef  # noqa: E402

SPARE = re.compile(r"^spare_([a-z0-9]+)_(.+)$")
NOT_LOGIC = re.compile(r"^sg13g2_(fill|decap)_")


def fail(message):
    print(f"spare check: {message}", file=sys.stderr)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--reach", type=float, default=250.0, help="greatest register distance, um")
    parser.add_argument("--max-share", type=float, default=0.02, help="of the standard-cell area")
    parser.add_argument("--link-reach", type=float, default=250.0,
                        help="greatest distance of the link group to link_ready and the reader's outputs, um")
    parser.add_argument("--rst", help="table of the groups, written as reStructuredText")
    parser.add_argument("--source", default="", help="the run named in the table's heading")
    args = parser.parse_args()

    masters, _ = read_lef(args.lef)
    design = read_def(args.def_file)
    dbu = design["dbu"]
    components = design["components"]
    if not components:
        fail(f"no components in {args.def_file}")

    def size(master):
        if master not in masters:
            fail(f"no LEF size for {master}")
        return masters[master]["size"]

    def centre(name):
        component = components[name]
        width, height = size(component["master"])
        x, y = component["location"]
        return (x / dbu + width / 2, y / dbu + height / 2)

    groups = defaultdict(list)
    for name in components:
        match = SPARE.match(name)
        if match:
            groups[match.group(1)].append(name)
    if not groups:
        fail("no spare cells (no instance named spare_*)")
    if "link" not in groups:
        fail("no link group")

    # A routed DEF's wiring points look like terms to the reader; only instances and pins count.
    for net, terms in design["nets"].items():
        design["nets"][net] = [(inst, pin) for inst, pin in terms if inst == "PIN" or inst in components]
    net_of = {}
    for net, terms in design["nets"].items():
        for term in terms:
            net_of[term] = net
    drivers = {}
    for net, terms in design["nets"].items():
        for inst, pin in terms:
            if inst != "PIN" and masters[components[inst]["master"]]["pins"].get(pin) == "OUTPUT":
                drivers[net] = inst
    chain_of = {}
    chain = None
    for line in open(args.chains):
        words = line.split()
        if words and words[0] == "chain":
            chain = int(words[1])
        elif words and chain is not None:
            chain_of[words[0]] = chain

    misses = []
    rows = []
    centres = {}
    spare_area = 0.0
    for group in sorted(groups, key=lambda g: (g != "link", g)):
        members = groups[group]
        points = [centre(name) for name in members]
        cx = sum(p[0] for p in points) / len(points)
        cy = sum(p[1] for p in points) / len(points)
        centres[group] = (cx, cy)
        spread = max(math.hypot(p[0] - cx, p[1] - cy) for p in points)
        kinds = Counter(components[name]["master"].replace("sg13g2_", "") for name in members)
        area = sum(size(components[name]["master"])[0] * size(components[name]["master"])[1] for name in members)
        spare_area += area
        flops = []
        for name in sorted(members):
            if not components[name]["master"].startswith("sg13g2_sdf"):
                continue
            gate = drivers.get(net_of.get((name, "CLK")))
            leaf = net_of.get((gate, "CLK")) if gate else None
            if gate is None or not components[gate]["master"].startswith("sg13g2_slgcp"):
                misses.append(f"{name} is not behind a clock gate")
            if name not in chain_of:
                misses.append(f"{name} is on no scan chain")
            flops.append(f"{name.split('_', 2)[2]}: leaf {leaf}, chain {chain_of.get(name, 'none')}")
        rows.append((group, f"({cx:.0f}, {cy:.0f})", f"{spread:.0f}",
                     ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())),
                     f"{area:.1f}", "; ".join(flops)))

    # Every register within reach of a group.
    registers = [name for name, component in components.items()
                 if component["master"].startswith("sg13g2_sdf") and not SPARE.match(name)]
    if not registers:
        fail("no registers")
    worst = (0.0, None, None)
    for name in registers:
        x, y = centre(name)
        group, distance = min(((g, math.hypot(x - c[0], y - c[1])) for g, c in centres.items()), key=lambda t: t[1])
        if distance > worst[0]:
            worst = (distance, name, group)
    if worst[0] > args.reach:
        misses.append(f"register {worst[1]} lies {worst[0]:.0f} um from the nearest group ({worst[2]}), over {args.reach:.0f}")

    # The link group beside link_ready and the reader's output registers.
    pin = design["pins"].get("link_ready")
    if pin is None or pin["location"] is None:
        fail("no placed pin link_ready")
    lx, ly = centres["link"]
    ready = math.hypot(lx - pin["location"][0] / dbu, ly - pin["location"][1] / dbu)
    outputs = []
    for port, info in design["pins"].items():
        if port.startswith("link_data") or port == "link_valid":
            inst = drivers.get(info["net"])
            # The output buffer's input comes from the register.
            while inst and not components[inst]["master"].startswith("sg13g2_sdf"):
                inst = drivers.get(net_of.get((inst, "A")))
            if inst is None:
                fail(f"no register drives {port}")
            outputs.append(inst)
    reader = max(math.hypot(lx - centre(name)[0], ly - centre(name)[1]) for name in outputs)
    if max(ready, reader) > args.link_reach:
        misses.append(f"the link group lies {ready:.0f} um from link_ready and up to {reader:.0f} um from the "
                      f"reader's output registers, over {args.link_reach:.0f}")

    cell_area = sum(size(c["master"])[0] * size(c["master"])[1] for c in components.values()
                    if not masters.get(c["master"], {"block": True})["block"] and not NOT_LOGIC.match(c["master"]))
    share = spare_area / cell_area
    if share > args.max_share:
        misses.append(f"spares take {share:.2%} of the standard-cell area, over {args.max_share:.0%}")

    print(f"spare check: {len(groups)} groups, {sum(len(m) for m in groups.values())} cells, "
          f"{spare_area:.1f} um2 of {cell_area:.1f} um2 ({share:.2%})")
    print(f"spare check: worst register {worst[1]} at {worst[0]:.1f} um from group {worst[2]}")
    print(f"spare check: link group {ready:.1f} um from link_ready, up to {reader:.1f} um from "
          f"{len(outputs)} output registers")

    if args.rst:
        with open(args.rst, "w") as out:
            out.write(f".. Written by flow/spare_check.py from {args.source or args.def_file}.\n\n")
            out.write(f"Spare groups: {len(groups)}, {sum(len(m) for m in groups.values())} cells, "
                      f"{spare_area:.1f} um2, {share:.2%} of the standard-cell area ({cell_area:.1f} um2). "
                      f"Farthest register: {worst[0]:.0f} um from group {worst[2]}. Link group: "
                      f"{ready:.0f} um from ``link_ready``, at most {reader:.0f} um from the reader's "
                      f"{len(outputs)} output registers.\n\n")
            out.write(".. list-table::\n   :header-rows: 1\n\n")
            header = ("Group", "Centre (um)", "Spread (um)", "Cells", "Area (um2)", "Flops: clock leaf, chain")
            for row in [header] + rows:
                out.write(f"   * - {row[0]}\n")
                for cell in row[1:]:
                    out.write(f"     - {cell}\n")
            out.write("\n")

    for miss in misses:
        print(f"MISS {miss}")
    if misses:
        sys.exit(1)
    print("spare check: pass")


if __name__ == "__main__":
    main()
