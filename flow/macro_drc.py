import argparse
import collections
import os
import shutil
import subprocess
import sys
import time
from pathlib import Path

import klayout.db as db
import klayout.rdb as rdb

# Main tables of the kit's deck. Offgrid is left out because the kit's SRAM macros carry Metal1 pin
# shapes off the 5 nm grid in their own layout, which no placement can change. Density, antenna and
# the extra rules need the whole chip and are not run on a clip.
TABLES = [
    "nwell", "pwellblock", "nbulay", "activ", "activfiller", "thickgateox", "gatpoly", "gatpolyfiller",
    "psd", "cont", "contbar", "npnsubstratetie", "schottkydiode", "latchup",
    "metal1", "metaln", "metalnfiller", "via1", "vian", "topvia1", "topmetal1", "topmetal1filler",
    "topvia2", "topmetal2", "topmetal2filler", "passiv", "copperpillar", "pad", "solderbump",
    "sealring", "mim", "metalslits", "lbe", "pin", "forbidden", "angle",
]

Macro = collections.namedtuple("Macro", "name box")
Window = collections.namedtuple("Window", "name inner")
report_lines = []


def say(line=""):
    print(line)
    report_lines.append(line)


def fail(message):
    print("macro_drc: cannot check: " + message)
    sys.exit(2)


def short_names(names):
    # The generate index (g_bank[2], g_macro[0]) names a macro well enough, unless it repeats.
    shorts = []
    for name in names:
        indexed = [part for part in name.split(".") if "[" in part]
        shorts.append(indexed[-1] if indexed else name)
    if len(set(shorts)) < len(shorts):
        return list(names)
    return shorts


def find_macros(top, cell_names):
    found = []
    for instance in top.each_inst():
        if instance.cell.name in cell_names:
            name = instance.property(1) or "{}@{}".format(instance.cell.name, instance.trans.disp)
            found.append((str(name), instance.bbox()))
    labels = short_names([name for name, _ in found])
    return [Macro(label, box) for label, (_, box) in zip(labels, found)]


def facing_windows(macros, reach, depth):
    windows = []
    for index, first in enumerate(macros):
        for second in macros[index + 1:]:
            a, b = first.box, second.box
            if a.bottom < b.top and b.bottom < a.top:
                west, east = sorted((first, second), key=lambda macro: macro.box.left)
                gap = east.box.left - west.box.right
                if gap <= reach:
                    inner = db.Box(west.box.right - depth, min(a.bottom, b.bottom) - depth,
                                   east.box.left + depth, max(a.top, b.top) + depth)
                    windows.append((Window("{}|{}".format(west.name, east.name), inner), gap))
            if a.left < b.right and b.left < a.right:
                south, north = sorted((first, second), key=lambda macro: macro.box.bottom)
                gap = north.box.bottom - south.box.top
                if gap <= reach:
                    inner = db.Box(min(a.left, b.left) - depth, south.box.top - depth,
                                   max(a.right, b.right) + depth, north.box.bottom + depth)
                    windows.append((Window("{}|{}".format(south.name, north.name), inner), gap))
    return windows


def edge_windows(macro, depth, outside):
    box = macro.box
    return [
        Window(macro.name + ".west", db.Box(box.left - outside, box.bottom - outside, box.left + depth, box.top + outside)),
        Window(macro.name + ".east", db.Box(box.right - depth, box.bottom - outside, box.right + outside, box.top + outside)),
        Window(macro.name + ".south", db.Box(box.left - outside, box.bottom - outside, box.right + outside, box.bottom + depth)),
        Window(macro.name + ".north", db.Box(box.left - outside, box.top - depth, box.right + outside, box.top + outside)),
    ]


def marker_box(item, dbu):
    box = db.DBox()
    for value in item.each_value():
        if value.is_polygon():
            box += value.polygon().bbox()
        elif value.is_edge_pair():
            box += value.edge_pair().bbox()
        elif value.is_edge():
            box += value.edge().bbox()
        elif value.is_box():
            box += value.box()
        elif value.is_path():
            box += value.path().bbox()
    return None if box.empty() else box.to_itype(dbu)


parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("--top", required=True)
parser.add_argument("--macro", action="append", required=True, help="macro cell name, repeated")
parser.add_argument("--work", required=True, help="folder for the clip, the deck's run and the report")
parser.add_argument("--deck", required=True, help="run_drc.py of the kit")
parser.add_argument("--threads", type=int, default=3)
parser.add_argument("--reach", type=float, default=20.0, help="largest gap of a facing pair (um)")
parser.add_argument("--depth", type=float, default=5.0, help="depth of a window into the macro (um)")
parser.add_argument("--outside", type=float, default=5.0, help="reach of an edge window out of the macro (um)")
parser.add_argument("--guard", type=float, default=5.0, help="band around each window where markers are not counted (um)")
args = parser.parse_args()

started = time.time()
for path in (args.gds, args.deck):
    if not os.path.isfile(path):
        fail("no file " + path)
work = Path(args.work)
work.mkdir(parents=True, exist_ok=True)

# MACROS
layout = db.Layout()
try:
    layout.read(args.gds)
except RuntimeError as error:
    fail("{} does not read: {}".format(args.gds, error))
top = layout.cell(args.top)
if top is None:
    fail("no cell {} in {}".format(args.top, args.gds))
dbu = layout.dbu
macros = find_macros(top, set(args.macro))
if not macros:
    fail("no instance of {} under {}".format(", ".join(args.macro), args.top))

# WINDOWS
# Pairs come first so that a marker in a gap is put to its pair, not to an edge window.
depth, outside, guard = (int(round(value / dbu)) for value in (args.depth, args.outside, args.guard))
pairs = facing_windows(macros, int(round(args.reach / dbu)), depth)
windows = [window for window, _ in pairs]
for macro in macros:
    windows += edge_windows(macro, depth, outside)
if not windows:
    fail("no windows")
say("macro_drc: {} macros and {} facing pairs in {}".format(len(macros), len(pairs), args.gds))
for window, gap in pairs:
    say("macro_drc: pair {} gap {:.2f} um".format(window.name, gap * dbu))

# CLIP
# Every window is widened by the guard and the union is copied flat. Shapes cut at the union's
# border give false width, enclosure and via-size markers, all within the guard band. The latch-up
# rule LU.b looks 20 um for a substrate tie, further than the guard, so an LU.b marker in a window
# must be checked by hand before it is believed.
clip_region = db.Region([window.inner.enlarged(guard, guard) for window in windows])
clip_region.merge()
clip = db.Layout()
clip.dbu = dbu
clip_top = clip.create_cell(args.top)
for layer in layout.layer_indexes():
    shapes = db.Region(db.RecursiveShapeIterator(layout, top, layer, clip_region, False)) & clip_region
    if not shapes.is_empty():
        clip_top.shapes(clip.layer(layout.get_info(layer))).insert(shapes)
clip_gds = work / "macro_windows.gds"
clip.write(str(clip_gds))
clipped = time.time()
say("macro_drc: {} windows, clip of {:.0f} um2 written in {:.0f} s".format(
    len(windows), clip_region.area() * dbu * dbu, clipped - started))

# KIT DECK
run_dir = work / "deck"
shutil.rmtree(run_dir, ignore_errors=True)
run_dir.mkdir()
command = [sys.executable, args.deck, "--path", str(clip_gds), "--topcell", args.top, "--run_dir", str(run_dir),
           "--mp", str(args.threads), "--density_thr", "1", "--no_density", "--disable_extra_rules"]
for table in TABLES:
    command += ["--table", table]
with open(work / "deck.log", "w") as log:
    subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)

# The deck's own exit code only tells whether it found markers, so every table's log is checked.
unfinished = []
for table in TABLES:
    table_log = run_dir / "{}_{}_{}.log".format(clip_gds.stem, args.top, table)
    if not table_log.is_file() or "completed in" not in table_log.read_text(errors="replace"):
        unfinished.append(table)
if unfinished:
    fail("tables {} did not finish, see {}".format(" ".join(unfinished), work / "deck.log"))
suffix = "full" if len(TABLES) > 1 else TABLES[0]
report_file = run_dir / "{}_{}_{}.lyrdb".format(clip_gds.stem, args.top, suffix)
results = rdb.ReportDatabase("")
try:
    results.load(str(report_file))
except RuntimeError as error:
    fail("{} does not read: {}".format(report_file, error))
if results.num_items() > 0 and not list(results.each_category()):
    fail("{} has markers but no rules".format(report_file))
checked = time.time()
say("macro_drc: kit deck, {} tables on {} threads, ran in {:.0f} s".format(len(TABLES), args.threads, checked - clipped))

# COUNT
counts = collections.Counter()
guard_markers = 0
for item in results.each_item():
    rule = results.category_by_id(item.category_id()).name()
    box = marker_box(item, dbu)
    if box is None:
        counts[("(no place)", rule)] += 1
        continue
    owner = next((window.name for window in windows if window.inner.touches(box)), None)
    if owner is None:
        guard_markers += 1
    else:
        counts[(owner, rule)] += 1

say()
say("{:<36} {:<20} {:>8}".format("window", "rule", "markers"))
for (name, rule), count in sorted(counts.items()):
    say("{:<36} {:<20} {:>8}".format(name, rule, count))
say()
say("macro_drc: {} markers in the windows, {} in the guard band not counted".format(
    sum(counts.values()), guard_markers))
say("macro_drc: {} in {:.0f} s".format("FAIL" if counts else "PASS", time.time() - started))
(work / "report.txt").write_text("\n".join(report_lines) + "\n")
sys.exit(1 if counts else 0)
