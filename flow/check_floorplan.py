#!/usr/bin/env python3
"""Holds a placed layout and the flow's settings to the floorplan and scan targets."""

import argparse
import csv
import os
import re
import sys
from collections import defaultdict

# TARGETS
UTILIZATION = (45.0, 55.0)        # percent, cells of the scan netlist and macros over the core
ASPECT = 1.5                      # outline width over height
ASPECT_TOLERANCE = 0.01
KEEP_OUT = 2.0                    # um around every macro
# NWell spacing of 1.8 um between wells of different nets plus 0.6 um wide-metal spacing between the Metal5 straps of two macro grids with 1 um halos, rounded up to 5 sites of 0.48 um
MACRO_GAP = 2.40                  # um between macros that face each other
SIDE_HALO = 10.0                  # um beside a macro side that faces the open core
LEGAL_ORIENTS = {"N", "FS", "FN", "S"}   # R0, MX, MY, R180
PIN_FACES = {"N": "south", "FN": "south", "FS": "north", "S": "north"}
PIN_SIDES = [
    (r"vid_.*|clk|rst_n", "west"),
    (r"link_.*|status_.*", "east"),
    (r"scan_.*", "south"),
]
CHAINS = {"clk": 7, "link_clk": 1}
TOP_SIGNAL_LAYER = "Metal5"
PIN_ORDER_FIELDS = ["pin", "edge", "layer", "order"]
EDGE_START = {"west": "south", "east": "south", "south": "west", "north": "west"}
FIRST_STAGE = re.compile(r"(^|\.)stage1(\[|\$|$)")
NOT_COUNTED = re.compile(r"sg13g2_(fill|decap|antenna)")


def read_lef(paths):
    """Masters: size in um, pin directions, and whether the master is a block."""
    masters = {}
    layers = []
    for path in paths:
        name = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and name is None and len(words) == 2:
                layers.append(words[1])
            elif words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": (0.0, 0.0), "pins": {}, "block": False}
            elif name and words[0] == "CLASS" and words[1] == "BLOCK":
                masters[name]["block"] = True
            elif name and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[0] == "DIRECTION":
                masters[name]["pins"][pin] = words[1]
            elif name and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return masters, layers


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    """Die, rows, components, pins, blockages and signal nets of a DEF file."""
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "blockages": [], "wire_layers": set()}
    section = None
    statement = ""
    for line in open(path):
        stripped = line.strip()
        if stripped.startswith("UNITS DISTANCE MICRONS"):
            design["dbu"] = float(stripped.split()[3])
        elif stripped.startswith("DIEAREA"):
            numbers = [float(value) for value in re.findall(r"-?\d+", stripped)]
            xs, ys = numbers[0::2], numbers[1::2]
            design["die"] = (min(xs), min(ys), max(xs), max(ys))
        elif stripped.startswith("ROW "):
            words = stripped.split()
            design["rows"].append((float(words[3]), float(words[4]), int(words[7]), float(words[11])))
        elif re.match(r"^(COMPONENTS|PINS|NETS|BLOCKAGES) ", stripped):
            section = stripped.split()[0]
        elif stripped.startswith("END ") and stripped.split()[1] == section:
            section = None
        elif section:
            statement += " " + stripped
            if stripped.endswith(";"):
                parse_statement(design, section, statement.strip())
                statement = ""
    return design


def parse_statement(design, section, text):
    if section == "COMPONENTS":
        match = re.match(r"- (\S+) (\S+)", text)
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
        design["components"][unescape(match.group(1))] = {
            "master": match.group(2),
            "location": (float(place.group(2)), float(place.group(3))) if place else None,
            "orient": place.group(4) if place else None,
        }
    elif section == "PINS":
        match = re.match(r"- (\S+) \+ NET (\S+)", text)
        if "USE POWER" in text or "USE GROUND" in text:
            return
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
        layer = re.search(r"\+ LAYER (\S+)", text)
        design["pins"][unescape(match.group(1))] = {
            "net": unescape(match.group(2)),
            "location": (float(place.group(2)), float(place.group(3))) if place else None,
            "layer": layer.group(1) if layer else None,
        }
    elif section == "NETS":
        match = re.match(r"- (\S+)", text)
        terms = [(unescape(inst), unescape(pin)) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", text)]
        design["nets"][unescape(match.group(1))] = terms
        for layer in re.findall(r"(?:ROUTED|NEW) (\S+)", text):
            design["wire_layers"].add(layer)
    elif section == "BLOCKAGES":
        numbers = [float(number) for pair in re.findall(r"\( (-?\d+) (-?\d+) \)", text) for number in pair]
        if text.startswith("- PLACEMENT") and "PARTIAL" not in text and len(numbers) == 4:
            design["blockages"].append(tuple(numbers))


class Check:
    def __init__(self):
        self.misses = []

    def expect(self, condition, text):
        if not condition:
            self.misses.append(text)
        return condition


def core_box(design):
    dbu = design["dbu"]
    left = min(row[0] for row in design["rows"])
    bottom = min(row[1] for row in design["rows"])
    right = max(row[0] + row[2] * row[3] for row in design["rows"])
    top = max(row[1] for row in design["rows"])
    height = min(row[1] for row in design["rows"] if row[1] > bottom) - bottom
    return [value / dbu for value in (left, bottom, right, top + height)]


def component_box(design, masters, component):
    dbu = design["dbu"]
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    x, y = component["location"][0] / dbu, component["location"][1] / dbu
    return (x, y, x + width, y + height)


def check_utilization(check, start, masters):
    core = core_box(start)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    area = 0.0
    for component in start["components"].values():
        if NOT_COUNTED.match(component["master"]):
            continue
        width, height = masters[component["master"]]["size"]
        area += width * height
    utilization = 100.0 * area / core_area
    print(f"starting utilization {utilization:.1f}% ({area:.0f} um2 over a core of {core_area:.0f} um2)")
    check.expect(UTILIZATION[0] <= utilization <= UTILIZATION[1],
                 f"utilization {utilization:.1f}% outside {UTILIZATION[0]}..{UTILIZATION[1]}%")


def check_outline(check, design):
    die = [value / design["dbu"] for value in design["die"]]
    core = core_box(design)
    for name, box in (("die", die), ("core", core)):
        ratio = (box[2] - box[0]) / (box[3] - box[1])
        print(f"{name} {box[2] - box[0]:.2f} x {box[3] - box[1]:.2f} um, ratio {ratio:.4f}")
        check.expect(abs(ratio / ASPECT - 1) <= ASPECT_TOLERANCE, f"{name} ratio {ratio:.4f} is not 3:2")


def check_macros(check, design, masters):
    core = core_box(design)
    macros = {name: component for name, component in design["components"].items()
              if masters[component["master"]]["block"]}
    check.expect(len(macros) == 10, f"{len(macros)} macros, expected 10")
    boxes = {}
    for name, macro in macros.items():
        check.expect(macro["orient"] in LEGAL_ORIENTS, f"macro {name} has orientation {macro['orient']}")
        boxes[name] = component_box(design, masters, macro)
    check_macro_gaps(check, boxes)
    cells = [component_box(design, masters, component) for component in design["components"].values()
             if not masters[component["master"]]["block"] and component["location"]]

    for name, box in boxes.items():
        face = PIN_FACES.get(macros[name]["orient"])
        sides = {"west": (box[0] - SIDE_HALO, box[1], box[0], box[3]),
                 "east": (box[2], box[1], box[2] + SIDE_HALO, box[3]),
                 "south": (box[0], box[1] - SIDE_HALO, box[2], box[1]),
                 "north": (box[0], box[3], box[2], box[3] + SIDE_HALO)}
        open_sides = {}
        for side, area in sides.items():
            at_edge = area[0] < core[0] - 0.01 or area[2] > core[2] + 0.01 or area[1] < core[1] - 0.01 or area[3] > core[3] + 0.01
            beside_macro = any(overlaps(area, other, 0.01) for other_name, other in boxes.items() if other_name != name)
            if side != face and not at_edge and not beside_macro:
                open_sides[side] = area
        keep_out = (box[0] - KEEP_OUT, box[1] - KEEP_OUT, box[2] + KEEP_OUT, box[3] + KEEP_OUT)
        near = sum(1 for cell in cells if overlaps(cell, keep_out, 0.001))
        check.expect(near == 0, f"{near} cells within {KEEP_OUT} um of macro {name}")
        for side, area in open_sides.items():
            near = sum(1 for cell in cells if overlaps(cell, area, 0.001))
            check.expect(near == 0, f"{near} cells within the {side} halo of macro {name}")
            covered = any(covers(blockage, area, design["dbu"]) for blockage in design["blockages"])
            check.expect(covered, f"the {side} halo of macro {name} has no placement blockage")
    print(f"{len(macros)} macros checked for orientation, keep-outs and halos")


def check_macro_gaps(check, boxes):
    names = sorted(boxes)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            a, b = boxes[first], boxes[second]
            gap_x = round(max(b[0] - a[2], a[0] - b[2]), 3)
            gap_y = round(max(b[1] - a[3], a[1] - b[3]), 3)
            if gap_x < 0 and gap_y < 0:
                check.misses.append(f"macro {first} overlaps {second}")
            elif gap_x <= 0 and gap_y <= 0:
                check.misses.append(f"macro {first} touches {second}")
            elif gap_y < 0:
                check.expect(gap_x >= MACRO_GAP, f"macros {first} and {second} face each other {gap_x:.2f} um apart, under {MACRO_GAP:.2f}")
            elif gap_x < 0:
                check.expect(gap_y >= MACRO_GAP, f"macros {first} and {second} face each other {gap_y:.2f} um apart, under {MACRO_GAP:.2f}")


def overlaps(a, b, margin):
    return a[0] < b[2] - margin and b[0] < a[2] - margin and a[1] < b[3] - margin and b[1] < a[3] - margin


def covers(blockage, area, dbu):
    box = [value / dbu for value in blockage]
    return box[0] <= area[0] + 0.01 and box[1] <= area[1] + 0.01 and box[2] >= area[2] - 0.01 and box[3] >= area[3] - 0.01


def check_pins(check, design):
    die = design["die"]
    for name, pin in design["pins"].items():
        if not check.expect(pin["location"] is not None, f"pin {name} is not placed"):
            continue
        x, y = pin["location"]
        distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        side = min(distances, key=distances.get)
        for pattern, wanted in PIN_SIDES:
            if re.fullmatch(pattern, re.sub(r"\[\d+\]$", "", name)):
                check.expect(side == wanted, f"pin {name} is on the {side} edge, not {wanted}")
                break
        else:
            check.misses.append(f"pin {name} has no side in the plan")
        check.expect(layer_index(pin["layer"]) <= layer_index(TOP_SIGNAL_LAYER), f"pin {name} is on {pin['layer']}")
    print(f"{len(design['pins'])} signal pins checked for their edge")


LAYERS = []


def layer_index(layer):
    return LAYERS.index(layer) if layer in LAYERS else len(LAYERS)


def def_pins(design):
    """Outline and signal pins of a DEF, in um."""
    dbu = design["dbu"]
    pins = {name: (pin["location"][0] / dbu, pin["location"][1] / dbu, pin["layer"])
            for name, pin in design["pins"].items() if pin["location"]}
    return [value / dbu for value in design["die"]], pins


def lef_pins(path):
    """Outline and signal pins of the block in a LEF abstract, each at the middle of its first shape."""
    size = None
    pins = {}
    pin = None
    use = None
    layer = None
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin, use, layer = words[1], "SIGNAL", None
        elif pin and words[0] == "USE":
            use = words[1]
        elif pin and words[0] == "LAYER":
            layer = words[1]
        elif pin and words[0] == "RECT" and use not in ("POWER", "GROUND") and pin not in pins:
            x1, y1, x2, y2 = map(float, words[1:5])
            pins[pin] = ((x1 + x2) / 2, (y1 + y2) / 2, layer)
        elif pin and words[0] == "END" and words[1:] == [pin]:
            pin = None
    if size is None:
        raise SystemExit(f"{path}: no SIZE, so no outline to place the pins on")
    return [0.0, 0.0, size[0], size[1]], pins


def pin_placement(outline, pins):
    """Edge, layer and order of every pin, counted from 1 at the south end of the west and east edges
    and at the west end of the south and north edges."""
    by_edge = defaultdict(list)
    for name, (x, y, layer) in pins.items():
        distances = {"west": x - outline[0], "east": outline[2] - x, "south": y - outline[1], "north": outline[3] - y}
        edge = min(distances, key=distances.get)
        by_edge[edge].append((y if edge in ("west", "east") else x, name, layer))
    placement = {}
    for edge, entries in by_edge.items():
        for order, (_, name, layer) in enumerate(sorted(entries), start=1):
            placement[name] = (edge, layer, order)
    return placement


def read_pin_order(path):
    with open(path) as source:
        rows = list(csv.reader(line for line in source if line.strip() and not line.startswith("#")))
    if not rows or rows[0] != PIN_ORDER_FIELDS:
        raise SystemExit(f"{path}: the first row must be {','.join(PIN_ORDER_FIELDS)}")
    order = {}
    for number, row in enumerate(rows[1:], start=2):
        if len(row) != 4 or row[1] not in EDGE_START or not row[3].isdigit() or row[0] in order:
            raise SystemExit(f"{path}: row {number} is not a new pin, an edge, a layer and an order: {row}")
        order[row[0]] = (row[1], row[2], int(row[3]))
    return order


def write_pin_order(path, placement, source):
    with open(path, "w", newline="") as target:
        target.write(f"# Written by flow/check_floorplan.py --write-pin-order from {os.path.basename(source)}. The order counts from 1\n"
                     "# at the south end of the west and east edges and at the west end of the south and north edges.\n")
        writer = csv.writer(target, lineterminator="\n")
        writer.writerow(PIN_ORDER_FIELDS)
        edges = list(EDGE_START)
        for name, (edge, layer, order) in sorted(placement.items(), key=lambda item: (edges.index(item[1][0]), item[1][2])):
            writer.writerow([name, edge, layer, order])
    print(f"{len(placement)} pins written to {path}")


def check_pin_order(check, placement, wanted, source):
    for name, (edge, layer, order) in wanted.items():
        if not check.expect(name in placement, f"pin {name} of the pin order is not in {source}"):
            continue
        found_edge, found_layer, found_order = placement[name]
        if not check.expect(found_edge == edge, f"pin {name} is on the {found_edge} edge, the pin order has {edge}"):
            continue
        check.expect(found_layer == layer, f"pin {name} is on {found_layer}, the pin order has {layer}")
        check.expect(found_order == order, f"pin {name} is number {found_order} from the {EDGE_START[edge]} end "
                     f"of the {edge} edge, the pin order has {order}")
    for name in sorted(set(placement) - set(wanted)):
        check.misses.append(f"pin {name} of {source} is not in the pin order")
    print(f"{len(placement)} pins of {source} checked against the pin order of {len(wanted)}")


def check_chains(check, design, masters):
    drivers = {}
    loads = defaultdict(list)
    for net, terms in design["nets"].items():
        for inst, pin in terms:
            if inst == "PIN":
                continue
            direction = masters[design["components"][inst]["master"]]["pins"].get(pin)
            if direction == "OUTPUT":
                drivers[net] = (inst, pin)
            else:
                loads[net].append((inst, pin))
    net_of = {}
    for net, terms in design["nets"].items():
        for term in terms:
            net_of[term] = net

    def port_on(net, prefix=""):
        for term in design["nets"].get(net, []):
            if term[0] == "PIN" and term[1].startswith(prefix):
                return term[1]
        return None

    def clock_root(inst):
        net = net_of.get((inst, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            port = port_on(net)
            if port:
                return port
            driver = drivers.get(net)
            if driver is None:
                return None
            master = design["components"][driver[0]]["master"]
            if re.match(r"sg13g2_s?lgcp", master):
                net = net_of.get((driver[0], "CLK"))
            elif re.match(r"sg13g2_(buf|inv|clkbuf|clkinv)_", master):
                net = net_of.get((driver[0], "A"))
            else:
                return None
        return None

    def follow(net):
        """The next scan flop on a chain, through buffers, or the scan output that it reaches."""
        front = [net]
        for _ in range(16):
            next_front = []
            for current in front:
                port = port_on(current, "scan_out")
                if port:
                    return ("port", port)
                scan_loads = [term for term in loads[current] if term[1] == "SCD"]
                if scan_loads:
                    return ("flop", scan_loads[0][0])
                for inst, pin in loads[current]:
                    if re.match(r"sg13g2_buf_", design["components"][inst]["master"]):
                        next_front.append(net_of.get((inst, "X")))
            front = [candidate for candidate in next_front if candidate]
            if not front:
                return None
        return None

    flops = {name for name, component in design["components"].items() if re.match(r"sg13g2_sdf", component["master"])}
    plain = [name for name, component in design["components"].items()
             if re.match(r"sg13g2_df", component["master"])]
    check.expect(not plain, f"{len(plain)} flops without scan, such as {plain[:1]}")
    seen = set()
    per_clock = defaultdict(int)
    for index in range(sum(CHAINS.values())):
        port = f"scan_in[{index}]"
        if not check.expect(port in design["pins"], f"no port {port}"):
            continue
        step = follow(design["pins"][port]["net"])
        members = []
        while step and step[0] == "flop" and step[1] not in seen and len(members) <= len(flops):
            members.append(step[1])
            seen.add(step[1])
            step = follow(net_of.get((step[1], "Q")))
        if not check.expect(step is not None and step[0] == "port", f"chain {index} does not reach a scan output"):
            continue
        check.expect(step[1] == f"scan_out[{index}]", f"chain {index} ends on {step[1]}")
        clocks = {clock_root(member) for member in members}
        if not check.expect(len(clocks) == 1 and None not in clocks, f"chain {index} has clocks {sorted(map(str, clocks))}"):
            continue
        clock = clocks.pop()
        per_clock[clock] += 1
        check.expect(bool(members) and not FIRST_STAGE.search(members[-1]),
                     f"chain {index} ends on a synchronizer's first stage {members[-1] if members else ''}")
        print(f"chain {index}: {len(members)} flops on {clock}")
    check.expect(dict(per_clock) == CHAINS, f"chains per clock {dict(per_clock)}, expected {CHAINS}")
    check.expect(seen == flops, f"{len(flops - seen)} scan flops on no chain")


def check_layers(check, design, settings):
    text = open(settings).read()
    found = re.findall(r"set_routing_layers\s+-signal\s+(\S+)-(\S+)", text)
    if check.expect(found, f"{settings} sets no signal layers"):
        for low, high in found:
            check.expect(layer_index(high) <= layer_index(TOP_SIGNAL_LAYER), f"signal layers reach {high}")
            check.expect(layer_index(low) >= layer_index("Metal1"), f"signal layers start at {low}")
    above = [layer for layer in design["wire_layers"] if layer_index(layer) > layer_index(TOP_SIGNAL_LAYER)]
    check.expect(not above, f"signal wires on {above}")
    print(f"signal layers {found[0][0] if found else '?'} to {found[0][1] if found else '?'}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--placed", help="DEF after placement and stitching")
    parser.add_argument("--start", help="DEF of the scan netlist before placement")
    parser.add_argument("--settings", help="the flow script that sets the routing layers")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first")
    parser.add_argument("--pin-order", required=True, help="the committed pin order, a CSV file")
    parser.add_argument("--pins", help="check only the pins of this DEF or LEF abstract against the pin order")
    parser.add_argument("--write-pin-order", action="store_true",
                        help="write the pin order from the pins of --pins instead of checking it")
    arguments = parser.parse_args()
    if arguments.write_pin_order and not arguments.pins:
        parser.error("--write-pin-order takes the pins of --pins")
    check = Check()

    if arguments.pins:
        if arguments.pins.endswith(".lef"):
            outline, pins = lef_pins(arguments.pins)
        else:
            outline, pins = def_pins(read_def(arguments.pins))
        if arguments.write_pin_order:
            write_pin_order(arguments.pin_order, pin_placement(outline, pins), arguments.pins)
            return 0
        check_pin_order(check, pin_placement(outline, pins), read_pin_order(arguments.pin_order), arguments.pins)
    else:
        missing = [name for name in ("placed", "start", "settings", "lef") if not getattr(arguments, name)]
        if missing:
            parser.error("without --pins the check needs " + ", ".join("--" + name for name in missing))
        masters, layers = read_lef(arguments.lef)
        LAYERS.extend(layers)
        placed = read_def(arguments.placed)
        start = read_def(arguments.start)
        check_utilization(check, start, masters)
        check_outline(check, placed)
        check_macros(check, placed, masters)
        check_pins(check, placed)
        check_pin_order(check, pin_placement(*def_pins(placed)), read_pin_order(arguments.pin_order), arguments.placed)
        check_chains(check, placed, masters)
        check_layers(check, placed, arguments.settings)

    for miss in check.misses:
        print(f"MISS {miss}")
    print(("PIN ORDER CHECK " if arguments.pins else "FLOORPLAN CHECK ") + ("FAIL" if check.misses else "PASS"))
    return 1 if check.misses else 0


if __name__ == "__main__":
    sys.exit(main())
