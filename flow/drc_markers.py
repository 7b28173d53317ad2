#!/usr/bin/env python3
"""DRC markers of sign-off's drc runs by deck and rule, inside and outside the SRAM macros.

    drc_markers.py --def final.def --lef MACRO.lef ... --run NAME=DRC_FOLDER ... [--rst out.rst]

Each DRC_FOLDER is the drc folder of a sign-off run (DECK.lyrdb for each deck). A marker counts
as inside a macro when its box lies wholly within the macro's outline, as touching when it
overlaps the outline only in part, and as outside otherwise. A missing or unread report stops it.
"""
import argparse
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(__file__))
from check_floorplan import read_def, read_lef  # noqa: E402

ITEM = re.compile(r"<item>(.*?)</item>", re.S)
CATEGORY = re.compile(r"<category>'?([^<']+)'?</category>")
NUMBERS = re.compile(r"-?\d+(?:\.\d+)?")


def fail(message):
    print(f"drc markers: {message}", file=sys.stderr)
    sys.exit(1)


def marker_boxes(path):
    text = open(path).read()
    if "<report-database>" not in text or "<items>" not in text and "<items/>" not in text:
        fail(f"{path} is not a report database")
    result = []
    for item in ITEM.findall(text):
        category = CATEGORY.search(item)
        values = re.findall(r"<value>([^<]*)</value>", item)
        if not category or not values:
            fail(f"an item of {path} has no category or value")
        numbers = [float(n) for value in values for n in NUMBERS.findall(value.split(":", 1)[-1])]
        if len(numbers) < 2:
            fail(f"an item of {path} has no coordinates: {values[0]!r}")
        xs, ys = numbers[0::2], numbers[1::2]
        result.append((category.group(1), (min(xs), min(ys), max(xs), max(ys))))
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--run", action="append", required=True, help="NAME=DRC_FOLDER")
    parser.add_argument("--rst")
    parser.add_argument("--source", default="")
    args = parser.parse_args()

    masters, _ = read_lef(args.lef)
    design = read_def(args.def_file)
    dbu = design["dbu"]
    macros = []
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master and master["block"]:
            x, y = (value / dbu for value in component["location"])
            width, height = master["size"]
            if component["orient"] in ("E", "W", "FE", "FW"):
                width, height = height, width
            macros.append((x, y, x + width, y + height))
    if not macros:
        fail("no macros in the DEF")

    def place(box):
        for mx0, my0, mx1, my1 in macros:
            if box[0] >= mx0 and box[2] <= mx1 and box[1] >= my0 and box[3] <= my1:
                return "inside"
        for mx0, my0, mx1, my1 in macros:
            if box[0] < mx1 and box[2] > mx0 and box[1] < my1 and box[3] > my0:
                return "touching"
        return "outside"

    rows = []
    names = []
    counts = defaultdict(lambda: defaultdict(lambda: defaultdict(int)))
    decks = set()
    for run in args.run:
        if "=" not in run:
            fail(f"--run {run!r} is not NAME=FOLDER")
        name, folder = run.split("=", 1)
        if not os.path.isdir(folder):
            fail(f"no drc folder {folder}")
        names.append(name)
        files = sorted(f for f in os.listdir(folder) if f.endswith(".lyrdb"))
        if not files:
            fail(f"no report database in {folder}")
        for file in files:
            deck = file[:-len(".lyrdb")]
            decks.add(deck)
            counts[name][(deck, "")]["reports"] = 1
            for rule, box in marker_boxes(os.path.join(folder, file)):
                counts[name][(deck, rule)][place(box)] += 1
    keys = sorted({key for name in names for key in counts[name] if key[1]})
    for deck in sorted(decks):
        deck_keys = [key for key in keys if key[0] == deck]
        if not deck_keys:
            rows.append([f"``{deck}``", "none"] + ["0 / 0 / 0" for _ in names])
        for key in deck_keys:
            rows.append([f"``{deck}``", key[1]] + [
                "{} / {} / {}".format(counts[name][key]["inside"], counts[name][key]["touching"],
                                      counts[name][key]["outside"]) for name in names])
    for row in rows:
        print("drc markers: " + " | ".join(row))
    if args.rst:
        with open(args.rst, "w") as out:
            out.write(f".. Written by flow/drc_markers.py from {args.source}.\n\n")
            out.write(".. list-table:: Markers inside / touching / outside the SRAM macros\n   :header-rows: 1\n\n")
            for row in [["Deck", "Rule"] + names] + rows:
                out.write(f"   * - {row[0]}\n")
                for cell in row[1:]:
                    out.write(f"     - {cell}\n")
            out.write("\n")


if __name__ == "__main__":
    main()
