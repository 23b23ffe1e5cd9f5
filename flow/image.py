import sys

from canvas import Picture

# about 1600 pixels on the long side
picture = Picture(sys.argv[1], 1600)

# cells by kind
kinds = [
    (("SDFH",), bytes((208, 64, 64))),
    (("DLL", "ICG"), bytes((240, 192, 0))),
    (("BUF", "HB"), bytes((64, 160, 255))),
    (("TAPCELL",), bytes((200, 200, 200))),
    (("_SL",), bytes((96, 208, 96))),
    (("",), bytes((32, 128, 64))),
]
for inst in picture.block.getInsts():
    name = inst.getMaster().getName()
    for patterns, colour in kinds:
        if any(pattern in name for pattern in patterns):
            picture.fill(inst.getBBox(), colour)
            break

# outline and signal pins
picture.outline(picture.die, bytes((0, 0, 0)))
picture.signal_pins(bytes((128, 0, 255)))

picture.write_png(sys.argv[2], 6)
