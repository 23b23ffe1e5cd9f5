import argparse
import fnmatch
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir, "flow"))
from canvas import Picture

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--cells", nargs="+", required=True, help="name patterns of the ECO's cells")
parser.add_argument("--pixels", type=int, default=6000, help="width of the whole die, before the crop")
parser.add_argument("--margin-um", type=float, default=15.0)
arguments = parser.parse_args()

picture = Picture(arguments.odb, arguments.pixels)
black = bytes((0, 0, 0))
grey = bytes((200, 200, 200))
highlight = bytes((230, 0, 160))

# the start's cells in grey, the ECO's on top in colour
found = []
blocks = []
for inst in picture.block.getInsts():
    master = inst.getMaster()
    if master.getName().startswith(("FILLER", "TAPCELL", "DECAP")):
        continue
    if master.isBlock():
        blocks.append(inst)
        continue
    name = inst.getName().replace("\\", "")
    if any(fnmatch.fnmatchcase(name, pattern) for pattern in arguments.cells):
        found.append(inst)
    else:
        picture.fill(inst.getBBox(), grey)
if not found:
    sys.exit("error: no cell matches " + " ".join(arguments.cells))
for inst in blocks:
    picture.fill(inst.getBBox(), bytes((205, 215, 225)))
    picture.outline(inst.getBBox(), black, grow=1)
for inst in found:
    picture.fill(inst.getBBox(), highlight, grow=2)
picture.outline(picture.die, black, grow=1)
picture.signal_pins(bytes((128, 0, 255)))

# crop to the ECO's cells
margin = arguments.margin_um * picture.block.getDbUnitsPerMicron()
boxes = [inst.getBBox() for inst in found]
x0 = max(0, int((min(box.xMin() for box in boxes) - margin - picture.die.xMin()) * picture.scale))
x1 = min(picture.width, int((max(box.xMax() for box in boxes) + margin - picture.die.xMin()) * picture.scale))
y0 = max(0, int((min(box.yMin() for box in boxes) - margin - picture.die.yMin()) * picture.scale))
y1 = min(picture.height, int((max(box.yMax() for box in boxes) + margin - picture.die.yMin()) * picture.scale))
picture.rows = [row[3 * x0:3 * x1] for row in picture.rows[picture.height - y1:picture.height - y0]]
picture.width = x1 - x0
picture.height = y1 - y0
picture.write_png(arguments.out, 9)
print(f"{len(found)} cells of the ECO drawn in {picture.width} x {picture.height} pixels")
