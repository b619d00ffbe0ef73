# Widths of the top's channels, between partitions and from partitions to the die edge.
# Run as openroad -python -no_init -no_splash -exit scripts/check_channels.py [--build DIR] [-v]

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout_levels as levels

MAX_UM = 12.0
TOLERANCE_UM = 0.001

parser = argparse.ArgumentParser()
parser.add_argument("--build", default="build")
parser.add_argument("-v", "--verbose", action="store_true")
arguments = parser.parse_args()

try:
    stage, path = levels.newest(arguments.build, "indri_dir")
    block = levels.read_block(path, arguments.build)
except levels.Missing as error:
    levels.report(False, "channels", str(error))
    sys.exit(1)


def box_of(rect):
    return tuple(levels.microns(block, value) for value in (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()))


die = box_of(block.getDieArea())
boxes = {}
for name in levels.PARTITIONS:
    inst = block.findInst(name)
    if inst is None or not inst.isPlaced():
        levels.report(False, "channels", f"partition {name} is missing or unplaced in {path}")
        sys.exit(1)
    boxes[name] = box_of(inst.getBBox())

# Overlapping partitions leave no channel to measure
names = sorted(boxes)
for i, first in enumerate(names):
    for second in names[i + 1:]:
        a, b = boxes[first], boxes[second]
        if a[0] < b[2] - TOLERANCE_UM and b[0] < a[2] - TOLERANCE_UM and a[1] < b[3] - TOLERANCE_UM and b[1] < a[3] - TOLERANCE_UM:
            levels.report(False, "channels", f"{first} and {second} overlap in {path}")
            sys.exit(1)


# The free space is cut into cells on every partition edge, and each rectangle of
# free cells is a candidate. A channel's width is the side of the largest square that
# fits in it, which is the shorter side of some free rectangle, so the widest channel
# is the largest shorter side over all of them.
xs = sorted({die[0], die[2]} | {value for box in boxes.values() for value in (box[0], box[2])})
ys = sorted({die[1], die[3]} | {value for box in boxes.values() for value in (box[1], box[3])})


def free(i, j):
    x = (xs[i] + xs[i + 1]) / 2
    y = (ys[j] + ys[j + 1]) / 2
    return not any(box[0] < x < box[2] and box[1] < y < box[3] for box in boxes.values())


cells = {(i, j): free(i, j) for i in range(len(xs) - 1) for j in range(len(ys) - 1)}
rectangles = []
for i0 in range(len(xs) - 1):
    for i1 in range(i0, len(xs) - 1):
        for j0 in range(len(ys) - 1):
            for j1 in range(j0, len(ys) - 1):
                if all(cells[i, j] for i in range(i0, i1 + 1) for j in range(j0, j1 + 1)):
                    width = xs[i1 + 1] - xs[i0]
                    height = ys[j1 + 1] - ys[j0]
                    rectangles.append((min(width, height), xs[i0], ys[j0], xs[i1 + 1], ys[j1 + 1]))

if not rectangles:
    levels.report(False, "channels", f"the partitions leave no channel in {path}")
    sys.exit(1)

if arguments.verbose:
    maximal = [entry for entry in rectangles
               if not any(other != entry and other[1] <= entry[1] and other[2] <= entry[2] and other[3] >= entry[3]
                          and other[4] >= entry[4] for other in rectangles)]
    for width, x0, y0, x1, y1 in sorted(maximal, reverse=True):
        print(f"  {width:7.3f} um  free x {x0:.2f} to {x1:.2f}, y {y0:.2f} to {y1:.2f}")

widest, x0, y0, x1, y1 = max(rectangles, key=lambda entry: (entry[0], (entry[3] - entry[1]) * (entry[4] - entry[2])))
ok = levels.report(widest <= MAX_UM + TOLERANCE_UM, "channels",
                   f"widest {widest:.2f} um at x {x0:.2f} to {x1:.2f}, y {y0:.2f} to {y1:.2f} "
                   f"(at most {MAX_UM:.0f} um), {os.path.basename(path)}")
sys.exit(0 if ok else 1)
