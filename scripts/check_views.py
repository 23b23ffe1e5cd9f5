#!/usr/bin/env python3
import argparse
import glob
import re
import sys

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL: {message}")


def expand(name, msb, lsb):
    if msb is None:
        return [name]
    low, high = sorted((int(msb), int(lsb)))
    return [f"{name}[{index}]" for index in range(low, high + 1)]


# netlist
def read_netlist(path, design):
    text = open(path).read()
    module = re.search(r"\bmodule\s+" + re.escape(design) + r"\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not module:
        sys.exit(f"FAIL: no module {design} in {path}")
    ports = {}
    declared = re.finditer(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\\?\S+?)\s*;", module.group(2), re.M)
    for direction, msb, lsb, name in (match.groups() for match in declared):
        for bit in expand(name, msb, lsb):
            ports[bit] = direction
    masters = set(re.findall(r"^\s*(\w+)\s+\\?\S+\s*\(", module.group(2), re.M))
    return ports, masters


def physical_masters(patterns):
    found = set()
    for path in (path for pattern in patterns for path in glob.glob(pattern)):
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", open(path).read(), re.S | re.M):
            if re.search(r"CLASS\s+(CORE\s+(SPACER|WELLTAP|ANTENNACELL)|ENDCAP)", body):
                found.add(name)
    return found


# abstract
def read_lef(path, design):
    macro = {"size": None, "pins": {}, "obstructions": {}, "pin_shapes": []}
    names = []
    pin = None
    section = None
    layer = None
    for line in open(path):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "MACRO":
            names.append(words[1])
        elif words[0] == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN" and section is None:
            pin = words[1]
            macro["pins"][pin] = {"direction": None, "use": "SIGNAL"}
            section = "pin"
        elif words[0] == "OBS":
            section = "obs"
        elif words[0] == "END" and section == "pin" and len(words) > 1 and words[1] == pin:
            section = None
        elif words[0] == "END" and section == "obs" and len(words) == 1:
            section = None
        elif words[0] == "DIRECTION" and section == "pin":
            macro["pins"][pin]["direction"] = words[1]
        elif words[0] == "USE" and section == "pin":
            macro["pins"][pin]["use"] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] in ("RECT", "POLYGON"):
            values = [float(word) for word in words[1:] if word != ";"]
            if words[0] == "POLYGON":
                xs, ys = values[0::2], values[1::2]
                if section == "obs" and layer == "OVERLAP":
                    fail("POLYGON on the OVERLAP layer is not read by this check")
                values = [min(xs), min(ys), max(xs), max(ys)]
            if section == "obs":
                macro["obstructions"].setdefault(layer, []).append(tuple(values))
            elif section == "pin":
                macro["pin_shapes"].append((pin, layer, tuple(values)))
    if names != [design]:
        fail(f"{path}: macros {names}, expected exactly {design}")
    return macro


def union_cells(boxes, width, height):
    xs = sorted({0.0, width} | {box[0] for box in boxes} | {box[2] for box in boxes})
    ys = sorted({0.0, height} | {box[1] for box in boxes} | {box[3] for box in boxes})
    cells = {}
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            inside = any(b[0] <= x0 and x1 <= b[2] and b[1] <= y0 and y1 <= b[3] for b in boxes)
            cells[(x0, y0, x1, y1)] = inside
    return cells


def overlap(box, other):
    return box[0] < other[2] - 1e-6 and box[2] > other[0] + 1e-6 and box[1] < other[3] - 1e-6 and box[3] > other[1] + 1e-6


def check_lef(macro, ports, die, notch):
    width, height = die
    if macro["size"] is None or any(abs(a - b) > 5e-4 for a, b in zip(macro["size"], die)):
        fail(f"LEF SIZE {macro['size']} is not the die {die}")
    # outline from the OVERLAP shapes, or the SIZE rectangle without them
    outline = macro["obstructions"].get("OVERLAP", [(0.0, 0.0, width, height)])
    cells = union_cells(outline, width, height)
    area = sum((c[2] - c[0]) * (c[3] - c[1]) for c, inside in cells.items() if inside)
    expected = width * height - notch[0] * notch[1]
    print(f"lef: size {width:.3f} x {height:.3f} um, outline {area:.1f} um2, die less notch {expected:.1f} um2")
    if abs(area - expected) > 1e-3 * expected:
        fail(f"LEF outline covers {area:.1f} um2, expected {expected:.1f}")
    missing = [c for c, inside in cells.items() if not inside]
    cut = None
    if missing:
        cut = (min(c[0] for c in missing), min(c[1] for c in missing), max(c[2] for c in missing), max(c[3] for c in missing))
        at_corner = (cut[0] < 1e-6) != (abs(cut[2] - width) < 1e-6) and (cut[1] < 1e-6) != (abs(cut[3] - height) < 1e-6)
        size = (cut[2] - cut[0], cut[3] - cut[1])
        if not at_corner or any(abs(a - b) > 5e-4 for a, b in zip(size, notch)):
            fail(f"LEF outline misses {cut}, which is not a corner notch of {notch[0]:.3f} x {notch[1]:.3f} um")
    if cut:
        for layer, boxes in macro["obstructions"].items():
            if layer != "OVERLAP" and any(overlap(box, cut) for box in boxes):
                fail(f"LEF obstruction on {layer} reaches into the notch")
        for pin, layer, box in macro["pin_shapes"]:
            if overlap(box, cut):
                fail(f"LEF pin {pin} on {layer} reaches into the notch")

    # pins against the netlist
    signals = {name: pin for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    supplies = {pin["use"] for pin in macro["pins"].values()} & {"POWER", "GROUND"}
    print(f"lef: {len(signals)} signal pins, supplies {sorted(supplies)}")
    for port in sorted(set(ports) - set(signals)):
        fail(f"LEF has no pin for port {port}")
    for name in sorted(set(signals) - set(ports)):
        fail(f"LEF pin {name} is no port of the netlist")
    for name in sorted(set(signals) & set(ports)):
        if (signals[name]["direction"] or "").lower() != ports[name]:
            fail(f"LEF pin {name} is {signals[name]['direction']}, the netlist has {ports[name]}")
    if supplies != {"POWER", "GROUND"}:
        fail(f"LEF supply pins {sorted(supplies)}, expected POWER and GROUND")


# timing models
def read_liberty(path):
    root = {"type": "root", "args": "", "attributes": {}, "groups": []}
    stack = [root]
    for number, line in enumerate(open(path), 1):
        text = line.strip()
        if not text or text.startswith(("/*", "*")):
            continue
        group = re.match(r"(\w+)\s*\((.*)\)\s*\{$", text)
        simple = re.match(r"(\w+)\s*:\s*(.*?)\s*(;?)$", text)
        if group:
            child = {"type": group.group(1), "args": group.group(2).strip('"'), "attributes": {}, "groups": []}
            stack[-1]["groups"].append(child)
            stack.append(child)
        elif text == "}":
            stack.pop()
        elif simple:
            if not simple.group(3):
                fail(f"{path}:{number}: attribute without its semicolon: {text}")
            stack[-1]["attributes"][simple.group(1)] = simple.group(2).strip('"')
        else:
            stack[-1]["attributes"].setdefault(text.split("(")[0], text)
    if len(stack) != 1:
        fail(f"{path}: {len(stack) - 1} groups left open")
    return root


def liberty_pins(cell):
    pins = {}
    for group in cell["groups"]:
        if group["type"] == "pin":
            pins[group["args"]] = group
        elif group["type"] == "bus":
            pins.update({child["args"]: child for child in group["groups"] if child["type"] == "pin"})
    return pins


def clock_to_output(pin):
    delays = []
    for arc in pin["groups"]:
        if arc["type"] == "timing" and arc["attributes"].get("timing_type") in ("rising_edge", "falling_edge"):
            for table in arc["groups"]:
                if table["type"] in ("cell_rise", "cell_fall"):
                    values = re.search(r'values\s*\(\s*"([^"]*)"', table["attributes"].get("values", ""))
                    delays.append(float(values.group(1).split(",")[0]))
    return max(delays) if delays else None


def check_liberty(path, corner, design, ports, clocks):
    libraries = [group for group in read_liberty(path)["groups"] if group["type"] == "library"]
    cells = [group for library in libraries for group in library["groups"] if group["type"] == "cell"]
    if len(cells) != 1 or cells[0]["args"] != design:
        fail(f"{path}: cells {[cell['args'] for cell in cells]}, expected exactly {design}")
        return {}
    pins = liberty_pins(cells[0])
    for port in sorted(set(ports) - set(pins)):
        fail(f"{corner} Liberty has no pin for port {port}")
    for name in sorted(set(pins) - set(ports)):
        fail(f"{corner} Liberty pin {name} is no port of the netlist")
    for clock in clocks:
        if pins.get(clock, {"attributes": {}})["attributes"].get("clock") != "true":
            fail(f"{corner} Liberty has no clock pin {clock}")
    delays = {name: clock_to_output(pin) for name, pin in pins.items() if ports.get(name) == "output"}
    delays = {name: delay for name, delay in delays.items() if delay is not None}
    if not delays:
        fail(f"{corner} Liberty has no clock-to-output arc")
    else:
        print(f"{corner}: {len(pins)} pins, clock-to-output {min(delays.values()):.1f} to {max(delays.values()):.1f} ps "
              f"over {len(delays)} outputs at the smallest load")
    return delays


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--lib", nargs="+", required=True, help="CORNER=FILE, slowest corner first")
    parser.add_argument("--sdc", required=True, help="constraints that name the clock ports")
    parser.add_argument("--plan", required=True, help="floorplan report with die_um and, for an L, notch_um")
    parser.add_argument("--cell-lef", nargs="+", default=[], help="cell LEFs whose fill, tap and end cells must be absent")
    args = parser.parse_args()

    ports, masters = read_netlist(args.netlist, args.design)
    print(f"netlist: {len(ports)} port bits, {len(masters)} cell types")
    for master in sorted(masters & physical_masters(args.cell_lef)):
        fail(f"netlist still has physical-only cell {master}")

    plan = open(args.plan).read()
    die = tuple(float(value) for value in re.search(r"die_um\s+([\d.]+)\s*x\s*([\d.]+)", plan).groups())
    notch = re.search(r"notch_um\s+([\d.]+)\s*x\s*([\d.]+)", plan)
    notch = tuple(float(value) for value in notch.groups()) if notch else (0.0, 0.0)
    check_lef(read_lef(args.lef, args.design), ports, die, notch)

    clocks = re.findall(r"create_clock\b.*\[get_ports\s+\{?([^\s\]\}]+)", open(args.sdc).read())
    if not clocks:
        fail(f"{args.sdc} creates no clock on a port")
    corners = [entry.split("=", 1) for entry in args.lib]
    delays = {corner: check_liberty(path, corner, args.design, ports, clocks) for corner, path in corners}

    # Each faster corner must be faster on every output, and on the worst one.
    for (slow, slow_delays), (fast, fast_delays) in zip(list(delays.items()), list(delays.items())[1:]):
        slower = [name for name in set(slow_delays) & set(fast_delays) if fast_delays[name] >= slow_delays[name]]
        for name in sorted(slower)[:10]:
            fail(f"{fast} clock-to-output of {name} is {fast_delays[name]:.1f} ps, not below {slow}'s {slow_delays[name]:.1f}")
        if len(slower) > 10:
            fail(f"{len(slower) - 10} more outputs are not faster at {fast} than at {slow}")

    if failures:
        print(f"views of {args.design}: {len(failures)} failures")
        return 1
    print(f"views of {args.design}: ok")
    return 0


if __name__ == "__main__":
    sys.exit(main())
