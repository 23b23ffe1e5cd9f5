"""Cones of a functional ECO, from the resynthesised netlist to edits of the routed database.

A register of the new netlist that the database lacks is new. Its input cones and every cone that its output
reaches, up to the next register, macro or port, are carried into the database as new cells. The leaves of those
cones are the database's own registers, macros and ports, found by name. Any other difference between the two
netlists is left to the equivalence check.
"""

import argparse
import json
import re
import sys

BOUNDARY = re.compile(r"^(DFF|SDF|DLL|DHL|ICG|ASYNC)")
KIT_CELL = re.compile(r"_ASAP7_75t_(L|SL|R)$")


def plain(name):
    return name.replace("\\", "")


def cell_name_tag(name):
    return re.sub(r"[^A-Za-z0-9]+", "_", name).strip("_")


def combinational(cell_type):
    return bool(KIT_CELL.search(cell_type)) and not BOUNDARY.match(cell_type)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="Yosys JSON of the resynthesised design")
    parser.add_argument("--design", required=True)
    parser.add_argument("--instances", required=True, help="instance names of the database, one a line")
    parser.add_argument("--prefix", required=True, help="name prefix of the carried cells and nets")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    module = json.load(open(args.netlist))["modules"][args.design]
    cells = module["cells"]
    existing = {}
    for line in open(args.instances):
        name = line.rstrip("\n")
        if name:
            existing[plain(name)] = name

    # drivers and loads of each bit
    drivers = {}
    loads = {}
    for port, entry in module["ports"].items():
        width = len(entry["bits"])
        for index, bit in enumerate(entry["bits"]):
            label = port if width == 1 else f"{port}[{index}]"
            if entry["direction"] == "input":
                drivers[bit] = ("port", label)
            else:
                loads.setdefault(bit, []).append(("port", label))
    for name, cell in cells.items():
        directions = cell.get("port_directions")
        if directions is None:
            sys.exit(f"error: cell {name} of type {cell['type']} has no pin directions")
        for pin, bits in cell["connections"].items():
            for index, bit in enumerate(bits):
                label = pin if len(bits) == 1 else f"{pin}[{index}]"
                if directions[pin] == "output":
                    drivers[bit] = ("cell", name, label)
                else:
                    loads.setdefault(bit, []).append(("cell", name, label))

    # new registers
    new = sorted(name for name, cell in cells.items()
                 if not combinational(cell["type"]) and plain(name) not in existing)
    for name in new:
        if not BOUNDARY.match(cells[name]["type"]):
            sys.exit(f"error: {name} ({cells[name]['type']}) is a new macro, which an ECO cannot place")
    if not new:
        sys.exit("error: the netlist has no register that the database lacks, so no cone is carried")

    def pins(cell_name, direction):
        cell = cells[cell_name]
        found = []
        for pin, bits in cell["connections"].items():
            if cell["port_directions"][pin] == direction:
                for index, bit in enumerate(bits):
                    found.append((pin if len(bits) == 1 else f"{pin}[{index}]", bit))
        return found

    # combinational cells that a register's output reaches, and the pins where the search stops
    def fanout(name):
        reached = set()
        stops = set()
        frontier = [bit for pin, bit in pins(name, "output")]
        seen = set()
        while frontier:
            bit = frontier.pop()
            if bit in seen:
                continue
            seen.add(bit)
            for load in loads.get(bit, []):
                if load[0] == "port":
                    sys.exit(f"error: a new register reaches output {load[1]}, which this ECO does not rewire")
                _, cell_name, pin = load
                if combinational(cells[cell_name]["type"]):
                    reached.add(cell_name)
                    frontier.extend(bit for pin, bit in pins(cell_name, "output"))
                else:
                    stops.add(("cell", cell_name, pin, bit))
        return reached, stops

    # sinks that the new registers reach, and the registers' own inputs
    sinks = set()
    reached = {}
    for name in new:
        sinks.update(("cell", name, pin, bit) for pin, bit in pins(name, "input"))
        reached[name], stops = fanout(name)
        sinks.update(stops)

    # cones of the sinks
    carried = set()
    leaves = {}
    def cone(bit):
        if isinstance(bit, str):
            leaves[bit] = ("const", bit)
            return
        driver = drivers.get(bit)
        if driver is None:
            sys.exit(f"error: bit {bit} has no driver")
        if driver[0] == "port":
            leaves[bit] = driver
            return
        _, cell_name, pin = driver
        if not combinational(cells[cell_name]["type"]):
            leaves[bit] = driver
            return
        if cell_name in carried:
            return
        carried.add(cell_name)
        cell = cells[cell_name]
        for in_pin, bits in cell["connections"].items():
            if cell["port_directions"][in_pin] == "input":
                for in_bit in bits:
                    cone(in_bit)

    for sink in sinks:
        cone(sink[3])

    # the neighbour of each new register: an existing register that feeds a cone the new one reaches
    def reference(bit):
        if bit in leaves:
            leaf = leaves[bit]
            if leaf[0] == "const":
                return f"const {leaf[1]}"
            if leaf[0] == "port":
                return f"port {{{leaf[1]}}}"
            _, cell_name, pin = leaf
            if cell_name in new:
                return f"new {{{args.prefix}_{cell_name_tag(cell_name)}_{pin.lower()}}}"
            if plain(cell_name) not in existing:
                sys.exit(f"error: leaf {cell_name} is not in the database")
            return f"pin {{{existing[plain(cell_name)]}}} {pin}"
        return f"new {{{args.prefix}_net{bit}}}"

    neighbours = {}
    for name in new:
        candidates = set()
        for cell_name in reached[name]:
            for pin, bit in pins(cell_name, "input"):
                leaf = leaves.get(bit)
                if leaf and leaf[0] == "cell" and leaf[1] not in new and BOUNDARY.match(cells[leaf[1]]["type"]):
                    candidates.add(leaf[1])
        if not candidates:
            sys.exit(f"error: no existing register shares a cone with {name}, so it has no neighbour")
        neighbours[name] = existing[plain(sorted(candidates)[0])]

    with open(args.out, "w") as out:
        for name in new:
            out.write(f"register {{{name}}} {cells[name]['type']} {{{neighbours[name]}}}\n")
        for name in sorted(carried):
            out.write(f"cell {{{args.prefix}_{cell_name_tag(name)}}} {cells[name]['type']}\n")
        for name in sorted(carried):
            cell = cells[name]
            for pin, bits in sorted(cell["connections"].items()):
                out.write(f"connect {{{args.prefix}_{cell_name_tag(name)}}} {pin} {reference(bits[0])}\n")
        for name in new:
            cell = cells[name]
            for pin, bits in sorted(cell["connections"].items()):
                if cell["port_directions"][pin] == "output":
                    target = f"new {{{args.prefix}_{cell_name_tag(name)}_{pin.lower()}}}"
                else:
                    target = reference(bits[0])
                out.write(f"connect {{{name}}} {pin} {target}\n")
        for kind, cell_name, pin, bit in sorted(sinks, key=lambda sink: (sink[1], sink[2])):
            if cell_name in new:
                continue
            out.write(f"reconnect {{{existing[plain(cell_name)]}}} {pin} {reference(bit)}\n")
    print(f"new registers {len(new)}, carried cells {len(carried)}, rewired sinks "
          f"{sum(1 for sink in sinks if sink[1] not in new)}")


if __name__ == "__main__":
    main()
