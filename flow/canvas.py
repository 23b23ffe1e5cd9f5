import struct
import zlib

from odb import Rect
from openroad import Design, Tech


class Picture:
    def __init__(self, odb, pixels):
        self.tech = Tech()
        self.design = Design(self.tech)
        self.design.readDb(odb)
        self.block = self.design.getBlock()
        self.die = self.block.getDieArea()
        self.scale = pixels / max(self.die.dx(), self.die.dy())
        self.width = int(self.die.dx() * self.scale) + 1
        self.height = int(self.die.dy() * self.scale) + 1
        self.rows = [bytearray(b"\xff\xff\xff" * self.width) for _ in range(self.height)]

    def fill(self, box, colour, grow=0):
        x0 = max(0, int((box.xMin() - self.die.xMin()) * self.scale) - grow)
        x1 = min(self.width - 1, int((box.xMax() - self.die.xMin()) * self.scale) + grow)
        y0 = max(0, int((box.yMin() - self.die.yMin()) * self.scale) - grow)
        y1 = min(self.height - 1, int((box.yMax() - self.die.yMin()) * self.scale) + grow)
        for y in range(y0, y1 + 1):
            row = self.rows[self.height - 1 - y]
            row[3 * x0:3 * (x1 + 1)] = colour * (x1 - x0 + 1)

    def outline(self, box, colour, grow=0):
        for edge in ((box.xMin(), box.yMin(), box.xMax(), box.yMin()), (box.xMin(), box.yMax(), box.xMax(), box.yMax()),
                     (box.xMin(), box.yMin(), box.xMin(), box.yMax()), (box.xMax(), box.yMin(), box.xMax(), box.yMax())):
            self.fill(Rect(*edge), colour, grow)

    def signal_pins(self, colour):
        for bterm in self.block.getBTerms():
            if bterm.getSigType() in ("POWER", "GROUND"):
                continue
            for bpin in bterm.getBPins():
                for box in bpin.getBoxes():
                    self.fill(box, colour, grow=1)

    def write_png(self, path, level):
        raw = b"".join(b"\x00" + bytes(row) for row in self.rows)
        png = b"\x89PNG\r\n\x1a\n"
        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)
        for kind, data in ((b"IHDR", header), (b"IDAT", zlib.compress(raw, level)), (b"IEND", b"")):
            png += struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))
        with open(path, "wb") as handle:
            handle.write(png)
