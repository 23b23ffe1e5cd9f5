import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir, "flow"))
from canvas import Picture

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--pixels", type=int, default=1600)
arguments = parser.parse_args()

picture = Picture(arguments.odb, arguments.pixels)
black = bytes((0, 0, 0))

# blockages, such as the notch, in grey
for blockage in picture.block.getBlockages():
    picture.fill(blockage.getBBox(), bytes((225, 225, 225)))

# Fill, taps and decaps hold no logic and would hide the cells, so they are left out. Hardened blocks and
# memories are drawn as outlined boxes.
kinds = [
    (("SDFH", "DFF", "DLL"), bytes((208, 64, 64))),
    (("ICG",), bytes((240, 176, 0))),
    (("HB",), bytes((150, 90, 200))),
    (("BUF", "INV"), bytes((64, 150, 255))),
    (("",), bytes((60, 170, 90))),
]
# clock buffers and gates, drawn a little larger to show the tree
clock_colour = bytes((255, 120, 0))
blocks = []
for inst in picture.block.getInsts():
    master = inst.getMaster()
    name = master.getName()
    if name.startswith(("FILLER", "TAPCELL", "DECAP")):
        continue
    if master.isBlock():
        blocks.append(inst)
        continue
    if any(iterm.isOutputSignal() and iterm.getNet() is not None and iterm.getNet().getSigType() == "CLOCK"
           for iterm in inst.getITerms()):
        picture.fill(inst.getBBox(), clock_colour, grow=1)
        continue
    for patterns, colour in kinds:
        if any(pattern in name for pattern in patterns):
            picture.fill(inst.getBBox(), colour)
            break
for inst in blocks:
    box = inst.getBBox()
    tiles = inst.getMaster().getWidth() * inst.getMaster().getHeight() > 2000e6
    picture.fill(box, bytes((205, 215, 225)) if tiles else bytes((150, 190, 230)))
    picture.outline(box, black, grow=1)

# die and signal pins
picture.outline(picture.die, black, grow=1)
picture.signal_pins(bytes((128, 0, 255)))

picture.write_png(arguments.out, 9)
