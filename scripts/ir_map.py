import argparse
import csv
import struct
import sys
import zlib


def fail(text):
    print(f"IR MAP FAIL  {text}")
    sys.exit(1)


def column(header, *names):
    for index, title in enumerate(header):
        if title.strip().lower().startswith(names):
            return index
    fail(f"no column for {names[0]} in the header {header}")


def read_nodes(path, layer):
    try:
        with open(path, newline="") as handle:
            rows = list(csv.reader(handle))
    except OSError as error:
        fail(f"{path}: {error}")
    if len(rows) < 2:
        fail(f"{path}: no nodes")
    header = rows[0]
    at_layer, at_x, at_y, at_v = (column(header, "layer"), column(header, "x"), column(header, "y"),
                                  column(header, "voltage"))
    nodes = []
    for number, row in enumerate(rows[1:], start=2):
        try:
            if row[at_layer].strip() == layer:
                nodes.append((float(row[at_x]), float(row[at_y]), float(row[at_v])))
        except (IndexError, ValueError):
            fail(f"{path}:{number}: cannot read {row}")
    if not nodes:
        fail(f"{path}: no nodes on {layer}")
    return nodes


def colour(fraction):
    # white at no drop, then yellow and red, black at the limit
    fraction = min(max(fraction, 0.0), 1.0)
    if fraction < 1 / 3:
        step = 3 * fraction
        return (255, 255, int(255 * (1 - step)))
    if fraction < 2 / 3:
        step = 3 * fraction - 1
        return (255, int(255 * (1 - step)), 0)
    step = 3 * fraction - 2
    return (int(255 * (1 - step)), 0, 0)


def write_png(path, pixels):
    height, width = len(pixels), len(pixels[0]) // 3
    raw = b"".join(b"\x00" + bytes(row) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--voltages", required=True, help="NET.voltage.csv of a sign-off ir run")
    parser.add_argument("--rail", required=True, choices=("VDD", "VSS"))
    parser.add_argument("--supply", type=float, required=True, help="the supply in volts at the analysed corner")
    parser.add_argument("--limit-pct", type=float, required=True, help="the drop that is drawn black")
    parser.add_argument("--layer", default="M1")
    parser.add_argument("--bin-um", type=float, default=2.0)
    parser.add_argument("--pixels", type=int, default=800, help="about this many pixels on the longer side")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    # the cells draw their current from the lowest layer
    nodes = read_nodes(arguments.voltages, arguments.layer)
    ideal = arguments.supply if arguments.rail == "VDD" else 0.0
    limit = arguments.limit_pct / 100 * arguments.supply
    x0 = min(x for x, _, _ in nodes)
    y0 = min(y for _, y, _ in nodes)
    columns = int((max(x for x, _, _ in nodes) - x0) / arguments.bin_um) + 1
    rows = int((max(y for _, y, _ in nodes) - y0) / arguments.bin_um) + 1

    worst = {}
    for x, y, volts in nodes:
        key = (int((x - x0) / arguments.bin_um), int((y - y0) / arguments.bin_um))
        worst[key] = max(worst.get(key, 0.0), abs(ideal - volts))

    scale = max(1, arguments.pixels // max(columns, rows))
    bar = 6 * scale
    width, height = columns * scale, rows * scale + bar
    grey = (200, 200, 200)
    pixels = [bytearray(grey * width) for _ in range(height)]
    for (column_index, row_index), drop in worst.items():
        red, green, blue = colour(drop / limit)
        for y in range(row_index * scale, (row_index + 1) * scale):
            row = pixels[rows * scale - 1 - y]
            row[3 * column_index * scale:3 * (column_index + 1) * scale] = bytes((red, green, blue)) * scale
    for x in range(width):
        red, green, blue = colour(x / (width - 1))
        for y in range(rows * scale + scale, height):
            pixels[y][3 * x:3 * x + 3] = bytes((red, green, blue))
    write_png(arguments.out, pixels)

    peak = max(worst.values())
    print(f"IR MAP {arguments.rail}: {len(nodes)} nodes on {arguments.layer}, worst {1000 * peak:.2f} mV "
          f"({100 * peak / arguments.supply:.2f}%), scale 0 to {1000 * limit:.1f} mV ({arguments.limit_pct:g}%), "
          f"{columns} x {rows} bins of {arguments.bin_um:g} um, {arguments.out}")


main()
