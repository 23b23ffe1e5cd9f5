import argparse
import math
import os
import re
import subprocess
import sys

import odb

UTILIZATION = 0.54
UTILIZATION_TOLERANCE = 0.02
ASPECT = 2.0
ASPECT_TOLERANCE = 0.05
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6"]
PIN_LAYERS = {"M4", "M6"}
LANES = 8
LANE_BITS = 40
CHAINS = 4
CLOCK_CENTRE_TOLERANCE_UM = 2.7

TOP = "murex_djt"
TOP_LAYERS = LAYERS + ["M7"]
TILE_MASTER = "djt_tile"
SRAM_MASTER = "fakeregfile_128x64"
CHANNEL_MIN_UM = 8.0
CHANNEL_MAX_UM = 10.0
TRACK_PERIOD_LAYERS = ["M4", "M5", "M6", "M7"]
JUNCTION_TOLERANCE_UM = 10.0
TOP_SEGMENTS = ([(f"scan_in[{chain}]", f"u_tile0/scan_in[{chain}]") for chain in range(CHAINS)]
                + [(f"u_tile7/scan_out[{chain}]", f"scan_out[{chain}]") for chain in range(CHAINS)]
                + [("scan_in[4]", "scan_out[4]")])
TILE_SEGMENTS = [(f"scan_in[{chain}]", f"scan_out[{chain}]") for chain in range(CHAINS)]
RESET_SYNCHRONISERS = ("u_core_reset_sync.", "u_ring_reset_sync.", "u_ring_reset_core_sync.")
WEST_PORTS = ("cfg_", "clk", "rst_n", "scan_en", "test_mode", "scan_in[")

results = []


def check(name, passed, detail):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'}  {name}: {detail}")


def load(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def settings():
    os.environ.setdefault("PROJECT_DIR", os.getcwd())
    os.environ.setdefault("FLOW_DIR", os.path.join(os.getcwd(), "flow"))
    os.environ.setdefault("LEVEL", "djt_tile")
    os.environ.setdefault("KIT_COPY", os.path.join(os.getcwd(), "build", "kit"))
    os.environ.setdefault("FLOW_HOME", "/opt/orfs/flow")
    os.environ.setdefault("VIEWS_DIR", os.path.join(os.getcwd(), "build", "djt_tile", "views"))
    names = ["floorplan_utilization", "floorplan_aspect", "signal_layers", "clock_layers", "supply_pin_layer",
             "scan_flop_pattern"]
    script = f"source {os.environ['FLOW_DIR']}/settings.tcl\n"
    script += "".join(f"puts [set ::{name}]\n" for name in names)
    lines = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True).stdout.splitlines()
    return dict(zip(names, lines))


def pin_shapes(bterm):
    shapes = []
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            shapes.append((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return shapes


def partner(name):
    if name.startswith("scan_in"):
        return name.replace("scan_in", "scan_out", 1)
    return name.replace("_west", "_east", 1)


def utilization(block):
    area = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if str(master.getType()) == "CORE_WELLTAP":
            continue
        area += master.getWidth() * master.getHeight()
    return area / block.getCoreArea().area()


def check_settings(values):
    check("settings utilization", abs(float(values["floorplan_utilization"]) - UTILIZATION) < 1e-6,
          f"floorplan_utilization {values['floorplan_utilization']}, target {UTILIZATION}")
    check("settings aspect", abs(float(values["floorplan_aspect"]) - ASPECT) < 1e-6,
          f"floorplan_aspect {values['floorplan_aspect']}, target {ASPECT}")
    for key in ("signal_layers", "clock_layers"):
        low, high = values[key].split()
        inside = low in LAYERS and high in LAYERS and LAYERS.index(low) <= LAYERS.index(high)
        check(f"settings {key}", inside, f"{low} to {high}, allowed {LAYERS[0]} to {LAYERS[-1]}")
    check("settings supply pins", values["supply_pin_layer"] == "M6", f"{values['supply_pin_layer']}, target M6")


def check_outline(floorplan, placed):
    value = utilization(floorplan)
    check("utilization at floorplan", abs(value - UTILIZATION) <= UTILIZATION_TOLERANCE,
          f"{value:.3f}, target {UTILIZATION} +- {UTILIZATION_TOLERANCE}")
    die = placed.getDieArea()
    ratio = die.dy() / die.dx()
    check("aspect", abs(ratio - ASPECT) <= ASPECT * ASPECT_TOLERANCE,
          f"{microns(placed, die.dx()):.3f} x {microns(placed, die.dy()):.3f} um, height/width {ratio:.3f}")


def check_pins(block):
    die = block.getDieArea()
    core = block.getCoreArea()
    band = (core.yMax() - core.yMin()) / LANES
    straps = []
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                if not box.isVia() and box.getTechLayer().getName() == "M6":
                    straps.append((box.yMin(), box.yMax()))

    edge_faults, layer_faults, lane_faults, strap_faults, pair_faults = [], [], [], [], []
    west_count = 0
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND") or name == "clk":
            continue
        shapes = pin_shapes(bterm)
        if len(shapes) != 1:
            edge_faults.append(f"{name} has {len(shapes)} shapes")
            continue
        layer, x0, y0, x1, y1 = shapes[0]
        west = "_west" in name or name.startswith("scan_in")
        if west and x0 != die.xMin() or not west and x1 != die.xMax():
            edge_faults.append(name)
        if layer not in PIN_LAYERS:
            layer_faults.append(f"{name} on {layer}")
        if layer == "M6" and any(y0 < top and y1 > bottom for bottom, top in straps):
            strap_faults.append(name)
        match = re.fullmatch(r"trk_west_data\[(\d+)\]", name)
        if match:
            lane = int(match.group(1)) // LANE_BITS
            low = core.yMin() + lane * band
            if not (low <= y0 and y1 <= low + band):
                lane_faults.append(f"{name} outside lane band {lane}")
        if west:
            west_count += 1
            other = block.findBTerm(partner(name))
            if other is None:
                pair_faults.append(f"{name} has no partner")
                continue
            other_shapes = pin_shapes(other)
            if len(other_shapes) != 1 or other_shapes[0][0] != layer or other_shapes[0][2] != y0 \
                    or other_shapes[0][4] != y1:
                pair_faults.append(f"{name} at {microns(block, y0):.3f} um, {other.getName()} elsewhere")

    check("pins on their edges", not edge_faults, f"{len(edge_faults)} misplaced {edge_faults[:4]}")
    check("pin layers", not layer_faults, f"{len(layer_faults)} off M4 and M6 {layer_faults[:4]}")
    check("pins clear of M6 straps", bool(straps) and not strap_faults,
          f"{len(straps)} strap shapes, {len(strap_faults)} pins on them {strap_faults[:4]}")
    check("track lanes in bands", not lane_faults, f"{len(lane_faults)} faults {lane_faults[:4]}")
    check("east pins face west partners", west_count > 0 and not pair_faults,
          f"{west_count} pairs, {len(pair_faults)} apart {pair_faults[:4]}")

    shapes = pin_shapes(block.findBTerm("clk"))
    faults = []
    if len(shapes) != 1:
        faults.append(f"{len(shapes)} shapes")
    else:
        layer, x0, y0, x1, y1 = shapes[0]
        if y1 != die.yMax():
            faults.append("not on the north edge")
        offset = microns(block, abs((x0 + x1) / 2 - (die.xMin() + die.xMax()) / 2))
        if offset > CLOCK_CENTRE_TOLERANCE_UM:
            faults.append(f"{offset:.3f} um off centre")
        if layer not in LAYERS:
            faults.append(f"on {layer}")
    check("clock pin", not faults, ", ".join(faults) or "north edge, centre")


def check_layers(block, layers=LAYERS):
    faults = []
    for net in block.getNets():
        wire = net.getWire()
        if wire is None or net.getSigType() in ("POWER", "GROUND"):
            continue
        shapes = odb.dbWireShapeItr()
        shapes.begin(wire)
        shape = odb.dbShape()
        while shapes.next(shape):
            if shape.getTechLayer().getName() not in layers:
                faults.append(net.getName())
                break
    for bterm in block.getBTerms():
        for layer, *_ in pin_shapes(bterm):
            if layer not in layers and bterm.getSigType() not in ("POWER", "GROUND"):
                faults.append(bterm.getName())
    check("routing layers", not faults, f"{len(faults)} nets or pins above {layers[-1]} {faults[:4]}")


# scan inputs and latch inputs that a net reaches, through buffer trees that repair may have added
def scan_loads(net, regex):
    found, nets = [], [net]
    while nets:
        for iterm in nets.pop().getITerms():
            if not iterm.isInputSignal():
                continue
            master = iterm.getInst().getMaster().getName()
            pin = iterm.getMTerm().getName()
            if regex.fullmatch(master) and pin == "SI" or master.startswith("DLL") and pin == "D":
                found.append(iterm)
            elif master.startswith("BUF") and pin == "A":
                output = iterm.getInst().findITerm("Y").getNet()
                if output is not None:
                    nets.append(output)
    return found


def walk_chain(block, regex, start, seen, faults):
    chain = start
    if "/" in start:
        net = block.findITerm(start).getNet()
    else:
        net = block.findBTerm(start).getNet()
    count, latch = 0, None
    while net is not None and latch is None:
        steps = scan_loads(net, regex)
        if len(steps) != 1:
            if steps:
                faults.append(f"chain {chain} forks at {net.getName()}")
            break
        inst = steps[0].getInst()
        if inst.getMaster().getName().startswith("DLL"):
            latch = inst
        else:
            if inst.getName() in seen:
                faults.append(f"chain {chain} loops at {inst.getName()}")
                break
            seen.add(inst.getName())
            count += 1
            net = inst.findITerm("QN").getNet()
    return count, latch


# ports and block pins that a latch reaches, through buffers
def latch_loads(latch):
    net = latch.findITerm("Q").getNet()
    for _ in range(4):
        ends = [bterm.getName() for bterm in net.getBTerms()]
        ends += [f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}" for iterm in net.getITerms()
                 if iterm.isInputSignal() and iterm.getInst().getMaster().isBlock()]
        if ends:
            return ends
        loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
        if len(loads) != 1 or not loads[0].getInst().getMaster().getName().startswith("BUF"):
            return []
        net = loads[0].getInst().findITerm("Y").getNet()
    return []


# segments: the port or block pin where each chain segment starts and the one it must reach; balanced: groups
# of segments held to equal lengths
def check_scan(block, pattern, segments, balanced, unscanned=()):
    regex = re.compile(pattern.replace("*", ".*"))
    flops = set()
    plain = []
    for inst in block.getInsts():
        name = inst.getMaster().getName()
        if regex.fullmatch(name):
            flops.add(inst.getName())
        elif name.startswith("DFF") and not any(inst.getName().startswith(prefix) for prefix in unscanned):
            plain.append(inst.getName())
    check("scan flops", bool(flops) and not plain, f"{len(flops)} scan flops, {len(plain)} plain {plain[:4]}")

    lengths, faults, seen = {}, [], set()
    for chain, (start, end) in enumerate(segments):
        lengths[chain], latch = walk_chain(block, regex, start, seen, faults)
        if latch is None:
            faults.append(f"chain {chain} ends without a lockup latch")
            continue
        reached = latch_loads(latch)
        if reached != [end]:
            faults.append(f"chain {chain} latch drives {reached}")
    missing = len(flops - seen)
    even = True
    for group in balanced:
        group = [lengths[chain] for chain in group]
        # the stitch deals a pool out in equal bands, so the last band may be short by one flop per band
        even = even and max(group) - min(group) <= max(len(group) - 1, max(group) // 50)
    check("scan chains", not faults and not missing and even,
          f"lengths {list(lengths.values())}, {missing} flops off the chains {faults[:4]}")


def instances(block, master):
    return sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == master),
                  key=lambda inst: (inst.getBBox().yMin(), inst.getBBox().xMin()))


def overlaps(box, x0, y0, x1, y1):
    return box.xMin() < x1 and box.xMax() > x0 and box.yMin() < y1 and box.yMax() > y0


def rows_in(block, x0, y0, x1, y1):
    return [row.getName() for row in block.getRows() if overlaps(row.getBBox(), x0, y0, x1, y1)]


def check_top_settings(values):
    for key in ("signal_layers", "clock_layers"):
        low, high = values[key].split()
        inside = low in TOP_LAYERS and high in TOP_LAYERS and TOP_LAYERS.index(low) <= TOP_LAYERS.index(high)
        check(f"settings {key}", inside, f"{low} to {high}, allowed {TOP_LAYERS[0]} to {TOP_LAYERS[-1]}")
    check("settings supply pins", values["supply_pin_layer"] == "M9", f"{values['supply_pin_layer']}, target M9")


# The die is the bounding rectangle, and the notch is a hard placement blockage in its north-east corner with an
# obstruction on every routing layer.
def check_notch(block):
    die = block.getDieArea()
    notch = None
    for blockage in block.getBlockages():
        box = blockage.getBBox()
        if not blockage.isSoft() and box.xMax() == die.xMax() and box.yMax() == die.yMax():
            notch = box
    if notch is None:
        check("outline is an L", False, "no hard placement blockage in the north-east corner")
        return None
    corner = notch.xMin() > die.xMin() and notch.yMin() > die.yMin()
    check("outline is an L", corner,
          f"die {microns(block, die.dx()):.3f} x {microns(block, die.dy()):.3f} um, notch "
          f"{microns(block, notch.xMax() - notch.xMin()):.3f} x {microns(block, notch.yMax() - notch.yMin()):.3f} um from "
          f"({microns(block, notch.xMin()):.3f}, {microns(block, notch.yMin()):.3f})")

    blocked = set()
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        if box.xMin() <= notch.xMin() and box.yMin() <= notch.yMin() and box.xMax() >= notch.xMax() \
                and box.yMax() >= notch.yMax():
            blocked.add(box.getTechLayer().getName())
    layers = [layer.getName() for layer in block.getDataBase().getTech().getLayers() if layer.getType() == "ROUTING"]
    open_layers = [layer for layer in layers if layer not in blocked]
    area = (notch.xMin(), notch.yMin(), notch.xMax(), notch.yMax())
    rows = rows_in(block, *area)
    cells = [inst.getName() for inst in block.getInsts() if overlaps(inst.getBBox(), *area)]
    check("notch blocked", not open_layers and not rows and not cells,
          f"{len(layers) - len(open_layers)} of {len(layers)} routing layers blocked {open_layers[:4]}, "
          f"{len(rows)} rows, {len(cells)} cells {cells[:4]}")
    return notch


def pin_geometry(inst, name):
    mterm = inst.getMaster().findMTerm(name)
    iterm = inst.findITerm(name)
    layer = mterm.getMPins()[0].getGeometry()[0].getTechLayer().getName()
    box = iterm.getBBox()
    return layer, box.xMin(), box.yMin(), box.xMax(), box.yMax()


# common period of the M4 to M7 tracks, on which the tiles sit
def track_period(block):
    period = 1
    for name in TRACK_PERIOD_LAYERS:
        period = math.lcm(period, block.getDataBase().getTech().findLayer(name).getPitch())
    return period


def check_tile_row(block):
    tiles = sorted(instances(block, TILE_MASTER), key=lambda inst: inst.getBBox().xMin())
    boxes = [tile.getBBox() for tile in tiles]
    one_row = len({box.yMin() for box in boxes}) == 1 and len({tile.getOrient() for tile in tiles}) == 1
    check("tiles in one row", len(tiles) > 1 and one_row,
          f"{len(tiles)} tiles, orientations {sorted({tile.getOrient() for tile in tiles})}, "
          f"bottoms {sorted({microns(block, box.yMin()) for box in boxes})} um")

    low, high = boxes[0].yMin(), boxes[0].yMax()
    logic_edge = max((row.getBBox().xMax() for row in block.getRows()
                      if row.getBBox().xMax() <= boxes[0].xMin() and overlaps(row.getBBox(), 0, low, boxes[0].xMin(), high)),
                     default=None)
    channels = [(boxes[index].xMax(), boxes[index + 1].xMin()) for index in range(len(boxes) - 1)]
    if logic_edge is not None:
        channels.insert(0, (logic_edge, boxes[0].xMin()))
    # Each channel is the narrowest of at least its nominal width that keeps the tiles on the track period.
    widths = [microns(block, right - left) for left, right in channels]
    widest = min(CHANNEL_MIN_UM + microns(block, track_period(block)), CHANNEL_MAX_UM)
    check("channel widths", logic_edge is not None and all(CHANNEL_MIN_UM <= width < widest for width in widths),
          f"top logic to tile 0 {widths[0] if logic_edge is not None else 'none'} um, between tiles "
          f"{min(widths[1:]):.3f} to {max(widths[1:]):.3f} um, allowed {CHANNEL_MIN_UM} to under {widest:.3f} um")
    filled = [name for left, right in channels for name in rows_in(block, left, low, right, high)]
    check("channels without rows", not filled, f"{len(filled)} rows in channels {filled[:4]}")

    east_pins = [mterm.getName() for mterm in tiles[0].getMaster().getMTerms()
                 if "_east" in mterm.getName() or mterm.getName().startswith("scan_out")]
    faults = []
    for west, east in zip(tiles, tiles[1:]):
        for name in east_pins:
            layer, x0, y0, x1, y1 = pin_geometry(west, name)
            other = name.replace("scan_out", "scan_in", 1).replace("_east", "_west", 1)
            other_layer, ox0, oy0, ox1, oy1 = pin_geometry(east, other)
            if x1 != west.getBBox().xMax() or ox0 != east.getBBox().xMin() or (layer, y0, y1) != (other_layer, oy0, oy1):
                faults.append(f"{west.getName()}/{name} and {east.getName()}/{other}")
    check("east pins face west pins", bool(east_pins) and not faults,
          f"{len(east_pins)} pins on each of {len(tiles) - 1} abutments, {len(faults)} apart {faults[:3]}")


# In each row of buffers, pairs face a logic column: the west one mirrored (pins east), the east one upright.
def check_srams(block):
    srams = instances(block, SRAM_MASTER)
    rows = {}
    for sram in srams:
        rows.setdefault(sram.getBBox().yMin(), []).append(sram)
    orient_faults, column_faults = [], []
    for bottom, row in sorted(rows.items()):
        row.sort(key=lambda inst: inst.getBBox().xMin())
        if len(row) % 2:
            orient_faults.append(f"odd row of {len(row)} at {microns(block, bottom):.3f} um")
            continue
        for west, east in zip(row[0::2], row[1::2]):
            for inst, side, orient in ((west, "east", "MY"), (east, "west", "R0")):
                pin = inst.findITerm("rclk").getBBox()
                facing = "west" if pin.xMin() == inst.getBBox().xMin() else "east"
                if inst.getOrient() != orient or facing != side:
                    orient_faults.append(f"{inst.getName()} {inst.getOrient()} pins {facing}")
            left, right = west.getBBox().xMax(), east.getBBox().xMin()
            box = west.getBBox()
            if right <= left or not rows_in(block, left, box.yMin(), right, box.yMax()):
                column_faults.append(f"{west.getName()} and {east.getName()}")
    check("macro orientations", len(srams) == 8 and len(rows) == 2 and not orient_faults,
          f"{len(srams)} buffers in {len(rows)} rows, {len(orient_faults)} misplaced {orient_faults[:3]}")
    check("buffer pins face a logic column", not column_faults and not orient_faults,
          f"{len(column_faults)} pairs without rows between them {column_faults[:3]}")


# Tiles sit on the track period in the south arm. The buffers of both rows stand in the same columns above the
# tile row, the middle two of each row back to back and the two logic columns of a row equally wide. Buffers
# start on whole sites, so back to back leaves less than a site between them.
def check_macro_places(block, notch):
    period = track_period(block)
    site = min(row.getSite().getWidth() for row in block.getRows())
    tiles = instances(block, TILE_MASTER)
    srams = instances(block, SRAM_MASTER)
    tile_top = max(tile.getBBox().yMax() for tile in tiles)
    faults = [f"{inst.getName()} {inst.getPlacementStatus()}" for inst in tiles + srams
              if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER")]
    for tile in tiles:
        box = tile.getBBox()
        if box.xMin() % period or box.yMin() % period:
            faults.append(f"{tile.getName()} off the track period at ({microns(block, box.xMin()):.3f}, "
                          f"{microns(block, box.yMin()):.3f})")
        if box.yMax() > notch.yMin():
            faults.append(f"{tile.getName()} above the south arm")

    rows = {}
    for sram in srams:
        box = sram.getBBox()
        rows.setdefault(box.yMin(), []).append(box)
        if box.yMin() % period or box.xMax() > notch.xMin() or box.yMin() < tile_top:
            faults.append(f"{sram.getName()} at ({microns(block, box.xMin()):.3f}, {microns(block, box.yMin()):.3f}) "
                          f"outside the west arm's upper part or off the track period")
    columns = [sorted(box.xMin() for box in row) for row in rows.values()]
    if len({tuple(column) for column in columns}) != 1:
        faults.append("buffer rows in different columns "
                      f"{[[round(microns(block, x), 3) for x in column] for column in columns]}")
    for row in rows.values():
        row.sort(key=lambda box: box.xMin())
        if len(row) != 4:
            continue
        if not 0 <= row[2].xMin() - row[1].xMax() < site:
            faults.append(f"middle buffers at {microns(block, row[1].yMin()):.3f} um not back to back")
        if row[1].xMin() - row[0].xMax() != row[3].xMin() - row[2].xMax():
            faults.append(f"logic columns at {microns(block, row[1].yMin()):.3f} um of unequal width")
    check("macro places", len(tiles) == 8 and len(srams) == 8 and not faults,
          f"{len(tiles)} tiles and {len(srams)} buffers, track period {microns(block, period):.3f} um, "
          f"{len(faults)} misplaced {faults[:3]}")


def check_top_pins(block, notch):
    die = block.getDieArea()
    last_tile = max(instances(block, TILE_MASTER), key=lambda inst: inst.getBBox().xMin()).getBBox()
    faults, counts = [], {"east": 0, "north": 0, "south": 0, "west": 0}
    clock = None
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        shapes = pin_shapes(bterm)
        if len(shapes) != 1:
            faults.append(f"{name} has {len(shapes)} shapes")
            continue
        layer, x0, y0, x1, y1 = shapes[0]
        if name.startswith("trk_"):
            side, placed = "east", x1 == notch.xMin() and y0 >= notch.yMin() and y1 <= die.yMax()
        elif name.startswith("jet_"):
            side, placed = "north", y1 == die.yMax() and x1 <= notch.xMin()
        elif name.startswith("rjet_") or re.fullmatch(r"scan_out\[[0-3]\]", name):
            side, placed = "south", y0 == die.yMin() and x0 >= last_tile.xMin() and x1 <= last_tile.xMax()
        elif name.startswith(WEST_PORTS) or name == "scan_out[4]":
            side, placed = "west", x0 == die.xMin()
        else:
            faults.append(f"{name} has no planned side")
            continue
        counts[side] += 1
        if not placed:
            faults.append(f"{name} off the {side} side")
        if name == "clk":
            clock = (y0 + y1) / 2
    check("pin sides", not faults, f"{counts}, {len(faults)} misplaced {faults[:4]}")
    offset = None if clock is None else microns(block, abs(clock - notch.yMin()))
    check("clock pin at the junction", offset is not None and offset <= JUNCTION_TOLERANCE_UM,
          f"{offset} um from the south arm's top, limit {JUNCTION_TOLERANCE_UM} um")


# The chains are stitched at global placement, so a floorplan alone is checked without them.
def check_top(values, placed, stitched=True):
    check_top_settings(values)
    notch = check_notch(placed)
    check_tile_row(placed)
    check_srams(placed)
    if notch is not None:
        check_macro_places(placed, notch)
        check_top_pins(placed, notch)
    check_layers(placed, TOP_LAYERS)
    if stitched:
        check_scan(placed, values["scan_flop_pattern"], TOP_SEGMENTS, [range(CHAINS), range(CHAINS, 2 * CHAINS)],
                   RESET_SYNCHRONISERS)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--placed", help="placed database; without it the top is checked at its floorplan")
    arguments = parser.parse_args()

    values = settings()
    if arguments.placed is None and os.environ["LEVEL"] != TOP:
        parser.error("the tile is checked with its placed database")
    floorplan = load(arguments.floorplan)

    if arguments.placed is None:
        check_top(values, floorplan, stitched=False)
    elif os.environ["LEVEL"] == TOP:
        check_top(values, load(arguments.placed))
    else:
        placed = load(arguments.placed)
        check_settings(values)
        check_outline(floorplan, placed)
        check_pins(placed)
        check_layers(placed)
        check_scan(placed, values["scan_flop_pattern"], TILE_SEGMENTS, [range(CHAINS)])

    failed = results.count(False)
    print(f"{len(results) - failed} passed, {failed} failed")
    sys.stdout.flush()
    # openroad's Python prints a traceback for SystemExit
    os._exit(1 if failed else 0)


main()
