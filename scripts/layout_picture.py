import argparse
import struct
import zlib

from odb import Rect
from openroad import Design, Tech

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--pixels", type=int, default=1600)
arguments = parser.parse_args()

tech = Tech()
design = Design(tech)
design.readDb(arguments.odb)
block = design.getBlock()
die = block.getDieArea()

scale = arguments.pixels / max(die.dx(), die.dy())
width = int(die.dx() * scale) + 1
height = int(die.dy() * scale) + 1
pixels = [bytearray(b"\xff\xff\xff" * width) for _ in range(height)]


def fill(box, colour, grow=0):
    x0 = max(0, int((box.xMin() - die.xMin()) * scale) - grow)
    x1 = min(width - 1, int((box.xMax() - die.xMin()) * scale) + grow)
    y0 = max(0, int((box.yMin() - die.yMin()) * scale) - grow)
    y1 = min(height - 1, int((box.yMax() - die.yMin()) * scale) + grow)
    for y in range(y0, y1 + 1):
        row = pixels[height - 1 - y]
        row[3 * x0:3 * (x1 + 1)] = colour * (x1 - x0 + 1)


def outline(box, colour):
    for edge in ((box.xMin(), box.yMin(), box.xMax(), box.yMin()), (box.xMin(), box.yMax(), box.xMax(), box.yMax()),
                 (box.xMin(), box.yMin(), box.xMin(), box.yMax()), (box.xMax(), box.yMin(), box.xMax(), box.yMax())):
        fill(Rect(*edge), colour, grow=1)


black = bytes((0, 0, 0))

# blockages, such as the notch, in grey
for blockage in block.getBlockages():
    fill(blockage.getBBox(), bytes((225, 225, 225)))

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
for inst in block.getInsts():
    master = inst.getMaster()
    name = master.getName()
    if name.startswith(("FILLER", "TAPCELL", "DECAP")):
        continue
    if master.isBlock():
        blocks.append(inst)
        continue
    if any(iterm.isOutputSignal() and iterm.getNet() is not None and iterm.getNet().getSigType() == "CLOCK"
           for iterm in inst.getITerms()):
        fill(inst.getBBox(), clock_colour, grow=1)
        continue
    for patterns, colour in kinds:
        if any(pattern in name for pattern in patterns):
            fill(inst.getBBox(), colour)
            break
for inst in blocks:
    box = inst.getBBox()
    tiles = inst.getMaster().getWidth() * inst.getMaster().getHeight() > 2000e6
    fill(box, bytes((205, 215, 225)) if tiles else bytes((150, 190, 230)))
    outline(box, black)

# die and signal pins
outline(die, black)
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            fill(box, bytes((128, 0, 255)), grow=1)

raw = b"".join(b"\x00" + bytes(row) for row in pixels)
png = b"\x89PNG\r\n\x1a\n"
for kind, data in ((b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)), (b"IDAT", zlib.compress(raw, 9)),
                   (b"IEND", b"")):
    png += struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))
with open(arguments.out, "wb") as handle:
    handle.write(png)
