import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--top", required=True)
parser.add_argument("--move", required=True, help="instance name of the macro to move")
parser.add_argument("--to", required=True, help="instance name of the macro it must abut")
args = parser.parse_args()

layout = db.Layout()
layout.read(args.source)
top = layout.cell(args.top)
if top is None:
    sys.exit("macro_abut: no cell {} in {}".format(args.top, args.source))
instances = {str(instance.property(1)): instance for instance in top.each_inst() if instance.property(1)}
for name in (args.move, args.to):
    if name not in instances:
        sys.exit("macro_abut: no instance {} in {}".format(name, args.source))

# SHIFT
# The bounding boxes are made to touch along the axis on which the two macros overlap.
moving, fixed = instances[args.move].bbox(), instances[args.to].bbox()
if moving.bottom < fixed.top and fixed.bottom < moving.top:
    shift = db.Vector(fixed.right - moving.left if moving.left > fixed.left else fixed.left - moving.right, 0)
elif moving.left < fixed.right and fixed.left < moving.right:
    shift = db.Vector(0, fixed.top - moving.bottom if moving.bottom > fixed.bottom else fixed.bottom - moving.top)
else:
    sys.exit("macro_abut: {} and {} do not face each other".format(args.move, args.to))
instances[args.move].transform(db.Trans(shift))

layout.write(args.target)
print("macro_abut: moved {} by ({:.3f}, {:.3f}) um to abut {}".format(
    args.move, shift.x * layout.dbu, shift.y * layout.dbu, args.to))
