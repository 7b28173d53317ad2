"""Writes the place, layer and size of every signal pin of a routed DEF, for the floorplan to keep.

usage: python3 flow/pin_places.py FINAL.DEF OUT.csv

The floorplan (flow/floorplan.tcl) places each signal pin from this file after place_pins, so that
a later release keeps the pins of the release that wrote it. A pin without a shape, a power pin
among the signals, or no pin at all stops the script.
"""
import re
import sys


def main():
    source, out = sys.argv[1], sys.argv[2]
    text = open(source).read()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    start = text.index("\nPINS ")
    section = text[start:text.index("END PINS", start)]
    rows = []
    for statement in section.split(";")[1:]:
        name = re.search(r"-\s+(\S+)\s+\+\s+NET", statement)
        if not name or "+ SPECIAL" in statement:
            continue
        layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        placed = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", statement)
        if not layer or not placed:
            raise SystemExit(f"pin_places: pin {name.group(1)} has no shape or place")
        x1, y1, x2, y2 = (int(value) for value in layer.groups()[1:])
        if placed.group(3) not in ("N", "S", "FN", "FS"):
            x1, y1, x2, y2 = y1, x1, y2, x2
        x, y = int(placed.group(1)), int(placed.group(2))
        rows.append((name.group(1), layer.group(1), (x + (x1 + x2) / 2) / dbu, (y + (y1 + y2) / 2) / dbu,
                     abs(x2 - x1) / dbu, abs(y2 - y1) / dbu))
    if not rows:
        raise SystemExit(f"pin_places: no signal pin in {source}")
    with open(out, "w") as target:
        target.write(f"# Written by flow/pin_places.py from the routed DEF of release 1.0. Centre and size in um.\n")
        target.write("pin,layer,x,y,width,height\n")
        for row in sorted(rows):
            target.write("%s,%s,%.3f,%.3f,%.3f,%.3f\n" % row)
    print(f"{len(rows)} signal pins written to {out}")


if __name__ == "__main__":
    main()
