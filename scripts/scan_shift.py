#!/usr/bin/env python3
import argparse
import os
import random
import re
import shutil
import subprocess
import sys
import time

KIT_MODEL_FILES = [
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "empty.v",
]
KIT_SUFFIX = "_ASAP7_75t_R"
CELL_NAME = re.compile(r"^(\w+)_ASAP7_75t_([A-Z]+)$")

CONTROLS = {
    "tile": {"clocks": ["clk"], "resets": ["rst_west_n"], "high": ["scan_en_west", "test_mode_west"]},
    "top": {"clocks": ["clk", "cfg_clk"], "resets": ["rst_n", "cfg_rst_n"], "high": ["scan_en", "test_mode"]},
}
TILE_MODULE = "djt_tile"
TOP_MODULE = "murex_djt"
PERIOD = 10
RESET_CYCLES = 4
SETTLE_CYCLES = 2


class CannotRun(Exception):
    pass


# netlist reading

TOKEN = re.compile(r"\\\S+|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|[A-Za-z_][A-Za-z0-9_$]*|\d+|\S")
SIMPLE_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")


def tokens_of(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def identifier(token):
    # an escaped name that is also a plain name is the same net
    if token.startswith("\\") and SIMPLE_NAME.match(token[1:]):
        return token[1:]
    return token


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.declared = set()
        self.instances = {}
        self.assigns = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def parse_range(toks, at):
    if at < len(toks) and toks[at] == "[":
        msb = int(toks[at + 1])
        lsb = int(toks[at + 3])
        return (msb, lsb), at + 5
    return None, at


def parse_expression(module, toks, at, stop):
    bits = []
    while toks[at] not in stop:
        tok = toks[at]
        if tok == "{":
            inner, at = parse_expression(module, toks, at + 1, ("}",))
            bits += inner
            at += 1
        elif tok == ",":
            at += 1
        elif "'" in tok:
            width, value = tok.split("'")
            base = value[0].lower()
            digits = value[1:].replace("_", "")
            if base == "b" and not re.search(r"[xXzZ?]", digits):
                number = int(digits, 2)
            elif base == "h" and not re.search(r"[xXzZ?]", digits):
                number = int(digits, 16)
            elif base == "d":
                number = int(digits)
            else:
                raise CannotRun(f"{module.name}: unsupported constant {tok}")
            count = int(width) if width else 32
            bits += [f"'{(number >> index) & 1}" for index in range(count - 1, -1, -1)]
            at += 1
        else:
            name = identifier(tok)
            at += 1
            if toks[at] == "[":
                high = int(toks[at + 1])
                if toks[at + 2] == ":":
                    low = int(toks[at + 3])
                    step = -1 if high >= low else 1
                    bits += [f"{name}[{index}]" for index in range(high, low + step, step)]
                    at += 5
                else:
                    bits.append(f"{name}[{high}]")
                    at += 3
            else:
                bits += module.bits(name)
    return bits, at


def read_netlist(path):
    try:
        with open(path) as handle:
            toks = tokens_of(handle.read())
    except OSError as error:
        raise CannotRun(f"cannot read netlist {path}: {error}")
    modules = {}
    module = None
    at = 0
    end = len(toks)
    while at < end:
        tok = toks[at]
        if tok == "module":
            module = Module(identifier(toks[at + 1]))
            modules[module.name] = module
            at += 2
            if toks[at] == "(":
                while toks[at] != ")":
                    if toks[at] not in "(,":
                        module.ports.append(identifier(toks[at]))
                    at += 1
            while toks[at] != ";":
                at += 1
            at += 1
        elif tok == "endmodule":
            module = None
            at += 1
        elif module is None:
            at += 1
        elif tok in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
            at += 1
            while toks[at] in ("wire", "reg", "signed"):
                at += 1
            bus, at = parse_range(toks, at)
            while toks[at] != ";":
                if toks[at] != ",":
                    name = identifier(toks[at])
                    module.declared.add(name)
                    if bus:
                        module.ranges[name] = bus
                    if tok in ("input", "output", "inout"):
                        module.directions[name] = tok
                at += 1
            at += 1
        elif tok == "assign":
            left, at = parse_expression(module, toks, at + 1, ("=",))
            right, at = parse_expression(module, toks, at + 1, (";",))
            if len(left) != len(right):
                raise CannotRun(f"{module.name}: assign of unequal widths")
            module.assigns += list(zip(left, right))
            at += 1
        else:
            master = identifier(tok)
            name = identifier(toks[at + 1])
            at += 2
            if toks[at] != "(":
                raise CannotRun(f"{path}: cannot parse the statement at {master} {name}")
            pins = {}
            at += 1
            while toks[at] != ")":
                if toks[at] == ",":
                    at += 1
                    continue
                if toks[at] != ".":
                    raise CannotRun(f"{path}: only named connections are read ({master} {name})")
                pin = identifier(toks[at + 1])
                bits, at = parse_expression(module, toks, at + 3, (")",))
                pins[pin] = bits
                at += 1
            module.instances[name] = (master, pins)
            at += 2
    return modules


def read_model_ports(text):
    ports = {}
    for match in re.finditer(r"\b(input|output|inout)\b\s*(?:wire|reg|logic)?\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?"
                             r"\s*((?:[A-Za-z_]\w*\s*,?\s*)+?)(?=[;)]|\b(?:input|output|inout)\b)", text):
        width = abs(int(match.group(3)) - int(match.group(4))) + 1 if match.group(2) else 1
        for name in re.findall(r"[A-Za-z_]\w*", match.group(5)):
            ports[name] = (match.group(1), width, match.group(3), match.group(4))
    return ports


# chain reports

def read_report(path):
    segments = {}
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise CannotRun(f"cannot read chain report {path}: {error}")
    for number, line in enumerate(lines, 1):
        if not line.strip():
            continue
        match = re.fullmatch(r"(\S+)\s+(\S+)\s+(\d+) flops", line.strip())
        if not match:
            raise CannotRun(f"{path}:{number}: unparsed line '{line}'")
        start, finish, flops = match.group(1), match.group(2), int(match.group(3))
        if start in segments:
            raise CannotRun(f"{path}:{number}: second segment from {start}")
        segments[start] = (finish, flops)
    if not segments:
        raise CannotRun(f"{path}: no chains")
    return segments


def port_bit(name):
    match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
    if not match:
        raise CannotRun(f"chain end {name} is not a port bit")
    return match.group(1), int(match.group(2))


def expected_chains(level, tile_report, top_report, tiles):
    chains = []
    if level == "tile":
        for start, (finish, flops) in tile_report.items():
            chains.append({"in": start, "out": finish, "flops": flops, "latches": 1})
        return sorted(chains, key=lambda chain: port_bit(chain["in"])[1])

    # a clk chain leaves the top's own flops into tile 0 and comes back out of the last tile
    used = set()
    for start in top_report:
        if "/" in start:
            continue
        flops = 0
        latches = 0
        position = start
        while True:
            if position not in top_report:
                break
            used.add(position)
            finish, count = top_report[position]
            flops += count
            latches += 1
            match = re.fullmatch(r"u_tile0/(scan_in\[\d+\])", finish)
            if not match:
                position = finish
                break
            if match.group(1) not in tile_report:
                raise CannotRun(f"no tile chain from {match.group(1)}")
            tile_out, tile_flops = tile_report[match.group(1)]
            flops += tiles * tile_flops
            latches += tiles
            position = f"u_tile{tiles - 1}/{tile_out}"
            if position not in top_report:
                position = tile_out
                break
        if "/" in position:
            raise CannotRun(f"chain from {start} ends on {position}")
        chains.append({"in": start, "out": position, "flops": flops, "latches": latches})
    unused = set(top_report) - used
    if unused:
        raise CannotRun(f"report segments not on any chain: {sorted(unused)}")
    return sorted(chains, key=lambda chain: port_bit(chain["in"])[1])


# static trace

class Design:
    def __init__(self, module, directions, tile_traces):
        self.module = module
        self.drivers = {}
        self.tile_traces = tile_traces
        for port in module.ports:
            if module.directions.get(port) == "input":
                for bit in module.bits(port):
                    self.add(bit, ("port", port, bit))
        for left, right in module.assigns:
            self.add(left, ("assign", right))
        for name, (master, pins) in module.instances.items():
            ports = directions.get(master)
            if ports is None:
                raise CannotRun(f"no model for {master} ({name})")
            for pin, bits in pins.items():
                if pin not in ports:
                    raise CannotRun(f"{master} has no pin {pin} ({name})")
                if ports[pin][0] != "output":
                    continue
                for index, bit in enumerate(bits):
                    self.add(bit, ("cell", name, pin_bit(ports[pin], pin, index)))

    def add(self, net, driver):
        if not net.startswith("'"):
            self.drivers.setdefault(net, []).append(driver)

    def multiple_drivers(self):
        return sorted(net for net, drivers in self.drivers.items() if len(drivers) > 1)

    def input_net(self, name, pin, directions):
        master, pins = self.module.instances[name]
        base, index = (pin, None) if "[" not in pin else port_bit(pin)
        bits = pins.get(base)
        if bits is None:
            raise CannotRun(f"{name} has no connection on {base}")
        if index is None:
            return bits[0]
        direction, width, msb, lsb = directions[master][base]
        return bits[int(msb) - index] if int(msb) >= int(lsb) else bits[index - int(msb)]

    def trace(self, scan_out, scan_in, directions):
        found = {"flops": 0, "latches": 0, "inverters": 0, "tiles": [], "broken": None}
        net = scan_out
        seen = set()
        while True:
            if net in seen:
                found["broken"] = f"loop at {net}"
                return found
            seen.add(net)
            if net.startswith("'"):
                found["broken"] = f"constant {net[1:]}"
                return found
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                found["broken"] = f"net {net} has {len(drivers)} drivers"
                return found
            driver = drivers[0]
            if driver[0] == "port":
                if driver[2] != scan_in:
                    found["broken"] = f"reaches input {driver[2]}"
                return found
            if driver[0] == "assign":
                net = driver[1]
                continue
            name, pin = driver[1], driver[2]
            master = self.module.instances[name][0]
            cell = CELL_NAME.match(master)
            kind = cell.group(1) if cell else master
            if kind.startswith("SDFH") and pin == "QN":
                found["flops"] += 1
                found["inverters"] += 1
                net = self.input_net(name, "SI", directions)
            elif kind.startswith("DLL") and pin == "Q":
                found["latches"] += 1
                net = self.input_net(name, "D", directions)
            elif re.match(r"(BUF|HB)", kind) and pin == "Y":
                net = self.input_net(name, "A", directions)
            elif re.match(r"(INV|CKINV)", kind) and pin == "Y":
                found["inverters"] += 1
                net = self.input_net(name, "A", directions)
            elif master == TILE_MODULE and pin.startswith("scan_out["):
                inner = self.tile_traces.get(pin)
                if inner is None or inner["broken"]:
                    found["broken"] = f"{name} chain {pin} is broken"
                    return found
                for key in ("flops", "latches", "inverters"):
                    found[key] += inner[key]
                found["tiles"].insert(0, name)
                net = self.input_net(name, "scan_in" + pin[len("scan_out"):], directions)
            else:
                found["broken"] = f"reaches {master} {name}/{pin}"
                return found


def pin_bit(port, pin, index):
    direction, width, msb, lsb = port
    if width == 1 and msb is None:
        return pin
    msb, lsb = int(msb), int(lsb)
    return f"{pin}[{msb - index if msb >= lsb else msb + index}]"


# cell models

MACRO_DEFINE = re.compile(r"^`define\s+(\w+)\(([\w\s,]*)\)[ \t]*\\\n((?:[^\n]*\\\n)*[^\n]*)$", re.M)


def expand_macros(text):
    # The sequential models write each body once, as a macro used for every drive strength.
    macros = {}
    for match in MACRO_DEFINE.finditer(text):
        formals = [name.strip() for name in match.group(2).split(",")]
        macros[match.group(1)] = (formals, re.sub(r"[ \t]*\\\n", "\n", match.group(3)))
    if not macros:
        return text

    def expand(match):
        formals, body = macros[match.group(1)]
        actuals = [value.strip() for value in match.group(2).split(",")]
        for formal, actual in zip(formals, actuals):
            body = re.sub(rf"\b{formal}\b", actual, body)
        return body

    text = MACRO_DEFINE.sub("", text)
    return re.sub(r"`(" + "|".join(macros) + r")\(([^)]*)\)", expand, text)


def prepare_models(kit, sequential, masters, out_path):
    modules = {}
    for path in [os.path.join(kit, name) for name in KIT_MODEL_FILES] + [sequential]:
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            raise CannotRun(f"cannot read cell models {path}: {error}")
        if path == sequential:
            text = expand_macros(text)
        for match in re.finditer(r"^module\s+(\w+).*?^endmodule", text, re.S | re.M):
            if path == sequential or match.group(1) not in modules:
                modules[match.group(1)] = match.group(0)

    chunks = []
    directions = {}
    missing = []
    for master in sorted(masters):
        cell = CELL_NAME.match(master)
        source = modules.get(cell.group(1) + KIT_SUFFIX) if cell else None
        if source is None:
            missing.append(master)
            continue
        if re.search(r"\baltos_\w+\s*\(", source):
            raise CannotRun(f"{master} has only the kit's table model, which races behind a clock tree")
        # The timing checks drive the delayed_ copies of the inputs. They go, so the copies are assigned.
        body = re.sub(r"\bspecify\b.*?\bendspecify\b", "", source, flags=re.S)
        delayed = re.findall(r"\bdelayed_(\w+)", body)
        assigns = "".join(f"\tassign delayed_{pin} = {pin};\n" for pin in dict.fromkeys(delayed))
        body = body.replace(cell.group(1) + KIT_SUFFIX, master, 1)
        body = re.sub(r"\nendmodule$", "\n" + assigns + "endmodule", body)
        chunks.append(body)
        directions[master] = read_model_ports(source)
    if missing:
        raise CannotRun(f"no cell model for {', '.join(missing)}")
    with open(out_path, "w") as handle:
        handle.write("\n\n".join(chunks) + "\n")
    return directions


# bench

def write_bench(path, dut, level, width, cycles):
    controls = CONTROLS[level]
    lines = ["module scan_shift_bench;", ""]
    for name in controls["clocks"] + controls["resets"] + controls["high"]:
        lines.append(f"    reg {name};")
    lines.append(f"    reg [{width - 1}:0] scan_in;")
    lines.append(f"    wire [{width - 1}:0] scan_out;")
    lines.append(f"    reg [{width - 1}:0] pattern [0:{cycles - 1}];")
    lines.append("    integer cycle;")
    lines.append("    integer capture;")
    lines.append("")

    connections = []
    for port in dut.ports:
        direction = dut.directions[port]
        if port in ("scan_in", "scan_out") or port in controls["clocks"] + controls["resets"] + controls["high"]:
            connections.append(f".{port}({port})")
        elif direction == "input":
            connections.append(f".{port}({len(dut.bits(port))}'d0)")
        else:
            connections.append(f".{port}()")
    lines.append(f"    {dut.name} dut (")
    lines.append(",\n".join(f"        {connection}" for connection in connections))
    lines.append("    );")
    lines.append("")

    clocks = " ".join(f"{clock} = 1'b{{0}};" for clock in controls["clocks"])
    resets = " ".join(f"{reset} = 1'b{{0}};" for reset in controls["resets"])
    lines += [
        "    initial begin",
        '        $readmemh("pattern.hex", pattern);',
        '        capture = $fopen("capture.txt", "w");',
        "        " + " ".join(f"{name} = 1'b1;" for name in controls["high"]),
        "        " + clocks.format(0) + " " + resets.format(0),
        f"        scan_in = {width}'d0;",
        f"        repeat ({RESET_CYCLES}) begin",
        f"            #{PERIOD // 2} " + clocks.format(1),
        f"            #{PERIOD // 2} " + clocks.format(0),
        "        end",
        "        " + resets.format(1),
        f"        repeat ({SETTLE_CYCLES}) begin",
        f"            #{PERIOD // 2} " + clocks.format(1),
        f"            #{PERIOD // 2} " + clocks.format(0),
        "        end",
        f"        for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        "            scan_in = pattern[cycle];",
        f"            #{PERIOD // 2 - 1} $fwrite(capture, \"%b\\n\", scan_out);",
        "            #1 " + clocks.format(1),
        f"            #{PERIOD // 2} " + clocks.format(0),
        "        end",
        "        $fclose(capture);",
        "        $finish;",
        "    end",
        "",
        "endmodule",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def legal_copy(path, module, work, label):
    # Verilog keeps instances and nets in one name space, so an instance named like a net stops the compile.
    clashes = sorted(name for name in module.instances if name in module.declared)
    if not clashes:
        return path, clashes
    with open(path) as handle:
        text = handle.read()
    pattern = re.compile(r"^(\s*[\w$\\]\S*\s+)(" + "|".join(map(re.escape, clashes)) + r")(\s*\()", re.M)
    text = pattern.sub(lambda match: match.group(1) + match.group(2) + "_cell" + match.group(3), text)
    copy = os.path.join(work, f"{label}_legal.v")
    with open(copy, "w") as handle:
        handle.write(text)
    return copy, clashes


# running tools

def run(command, log, cwd=None):
    start = time.monotonic()
    with open(log, "w") as handle:
        try:
            process = subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd)
        except OSError as error:
            raise CannotRun(f"cannot start {command[0]}: {error}")
        _, status, usage = os.wait4(process.pid, 0)
        process.returncode = os.waitstatus_to_exitcode(status)
    seconds = time.monotonic() - start
    if process.returncode != 0:
        with open(log) as handle:
            tail = handle.read().splitlines()[-15:]
        raise CannotRun(f"{command[0]} failed (status {process.returncode}), see {log}:\n" + "\n".join(tail))
    return seconds, usage.ru_maxrss / 1024.0 / 1024.0


def export_netlist(database, out_path, work):
    script = os.path.join(work, "export.tcl")
    with open(script, "w") as handle:
        handle.write(f"read_db {{{os.path.abspath(database)}}}\n"
                     "set physical {}\n"
                     "foreach lib [[ord::get_db] getLibs] {\n"
                     "    foreach master [$lib getMasters] {\n"
                     "        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {\n"
                     "            lappend physical [$master getName]\n"
                     "        }\n"
                     "    }\n"
                     "}\n"
                     f"write_verilog -remove_cells $physical {{{os.path.abspath(out_path)}}}\n")
    return run(["openroad", "-no_init", "-no_splash", "-exit", script], os.path.join(work, "export.log"))


def build_verilator(work, sources, threads, seed):
    # the tile is compiled once for its eight instances, not flattened into the top
    control = os.path.join(work, "bench.vlt")
    with open(control, "w") as handle:
        handle.write(f"`verilator_config\nno_inline -module \"{TILE_MODULE}\"\n")
    command = [
        "verilator", "--binary", "--timing", "-j", str(threads), "--build-jobs", str(threads),
        "--timescale", "1ns/1ps", "--top-module", "scan_shift_bench", "-Mdir", "obj",
        "--x-assign", "unique", "--x-initial", "unique", "-O3",
        "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN", "-Wno-TIMESCALEMOD",
        "-MAKEFLAGS", "OPT_FAST=-O1", "-MAKEFLAGS", "OPT_SLOW=-O0", "-MAKEFLAGS", "OPT_GLOBAL=-O1",
        control,
    ] + sources
    build_time, build_memory = run(command, os.path.join(work, "build.log"), cwd=work)
    return build_time, build_memory, ["obj/Vscan_shift_bench", "+verilator+rand+reset+2", f"+verilator+seed+{seed}"]


def build_icarus(work, sources, threads, seed):
    command = ["iverilog", "-g2005", "-s", "scan_shift_bench", "-o", "bench.vvp"] + sources
    build_time, build_memory = run(command, os.path.join(work, "build.log"), cwd=work)
    return build_time, build_memory, ["vvp", "-n", "bench.vvp"]


# comparison

def compare(chain, in_bit, out_bit, pattern, captured):
    length = chain["flops"]
    invert = length % 2
    cycles = len(pattern)
    seen = [line[len(line) - 1 - out_bit] for line in captured]
    window = range(length, cycles)
    unknown = sum(1 for cycle in window if seen[cycle] not in "01")
    mismatches = 0
    for cycle in window:
        expected = ((pattern[cycle - length] >> in_bit) & 1) ^ invert
        if seen[cycle] != str(expected):
            mismatches += 1
    values = {seen[cycle] for cycle in window}
    return {
        "compared": len(window),
        "mismatches": mismatches,
        "unknown": unknown,
        "constant": len(values) < 2,
        "seen": seen,
    }


def best_fit(in_bit, pattern, seen):
    # the delay and polarity that explain the output best, for a failing chain
    cycles = len(pattern)
    if any(value not in "01" for value in seen):
        return None
    source = sum(((pattern[cycle] >> in_bit) & 1) << cycle for cycle in range(cycles))
    output = sum(int(seen[cycle]) << cycle for cycle in range(cycles))
    best = (0.0, 0, 0)
    for delay in range(1, cycles - 64):
        size = cycles - delay
        mask = (1 << size) - 1
        differ = (((output >> delay) ^ source) & mask).bit_count()
        for invert, wrong in ((0, differ), (1, size - differ)):
            agree = 1.0 - wrong / size
            if agree > best[0]:
                best = (agree, delay, invert)
    return best


def main():
    parser = argparse.ArgumentParser(description="Gate-level scan shift (flush) test of the tile or the assembled top.")
    parser.add_argument("--level", choices=("tile", "top"), required=True)
    parser.add_argument("--build", default="build")
    parser.add_argument("--tile", help="tile netlist (default BUILD/djt_tile/eco.v)")
    parser.add_argument("--top", help="top netlist or database (default BUILD/murex_djt/eco.v)")
    parser.add_argument("--tile-chains", help="tile chain report (default BUILD/djt_tile/reports/scan_chains.txt)")
    parser.add_argument("--top-chains", help="top chain report (default BUILD/murex_djt/reports/scan_chains.txt)")
    parser.add_argument("--tile-filter", help="sed script applied to a copy of the tile netlist")
    parser.add_argument("--sram", default="tb/fakeregfile_128x64.v")
    parser.add_argument("--cells", default="tb/asap7_sequential_cells.v", help="models of the sequential cells")
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                      "platforms/asap7/verilog/stdcell"))
    parser.add_argument("--work", help="work folder (default BUILD/scan_shift/LEVEL)")
    parser.add_argument("--simulator", choices=("verilator", "icarus"), default="verilator")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    try:
        failed = check(args)
    except CannotRun as error:
        print(f"error: {error}")
        print("SCAN SHIFT FAIL")
        return 2
    except (IndexError, ValueError, KeyError) as error:
        print(f"error: unreadable input ({type(error).__name__}: {error})")
        print("SCAN SHIFT FAIL")
        return 2
    print("SCAN SHIFT FAIL" if failed else "SCAN SHIFT PASS")
    return 1 if failed else 0


def check(args):
    build = args.build
    tile_path = args.tile or os.path.join(build, "djt_tile/eco.v")
    top_path = args.top or os.path.join(build, "murex_djt/eco.v")
    tile_report_path = args.tile_chains or os.path.join(build, "djt_tile/reports/scan_chains.txt")
    top_report_path = args.top_chains or os.path.join(build, "murex_djt/reports/scan_chains.txt")
    work = os.path.abspath(args.work or os.path.join(build, "scan_shift", args.level))
    for path in [tile_path, tile_report_path, args.sram, args.cells, args.kit, args.tile_filter] + \
            ([top_path, top_report_path] if args.level == "top" else []):
        if path and not os.path.exists(path):
            raise CannotRun(f"missing {path}")
    os.makedirs(work, exist_ok=True)
    started = time.monotonic()

    # netlists
    if args.tile_filter:
        filtered = os.path.join(work, "tile_filtered.v")
        with open(filtered, "w") as handle:
            result = subprocess.run(["sed", "-f", args.tile_filter, tile_path], stdout=handle)
        if result.returncode != 0:
            raise CannotRun(f"sed -f {args.tile_filter} failed")
        tile_path = filtered
    tile_modules = read_netlist(tile_path)
    if TILE_MODULE not in tile_modules:
        raise CannotRun(f"{tile_path} holds no module {TILE_MODULE}")
    tile = tile_modules[TILE_MODULE]
    sources = [os.path.abspath(tile_path)]
    top = None
    if args.level == "top":
        if top_path.endswith(".odb"):
            exported = os.path.join(work, "top_from_db.v")
            seconds, _ = export_netlist(top_path, exported, work)
            print(f"netlist written from {top_path} in {seconds:.0f} s")
            top_path = exported
        top_modules = read_netlist(top_path)
        if TOP_MODULE not in top_modules:
            raise CannotRun(f"{top_path} holds no module {TOP_MODULE}")
        top = top_modules[TOP_MODULE]
        sources.append(os.path.abspath(top_path))
    print(f"tile netlist {tile_path}, {len(tile.instances)} instances")
    if top:
        print(f"top netlist {top_path}, {len(top.instances)} instances")
    for label, module, index in (("tile", tile, 0), ("top", top, 1)):
        if module is None:
            continue
        sources[index], clashes = legal_copy(sources[index], module, work, label)
        if clashes:
            print(f"{label} netlist: {len(clashes)} instances share a net's name, renamed in a copy: "
                  + ", ".join(clashes[:8]))

    # models
    with open(args.sram) as handle:
        sram_ports = read_model_ports(handle.read())
    masters = {master for master, _ in tile.instances.values()}
    if top:
        masters |= {master for master, _ in top.instances.values()}
    masters -= {TILE_MODULE, "fakeregfile_128x64"}
    directions = prepare_models(args.kit, args.cells, masters, os.path.join(work, "cells.v"))
    directions["fakeregfile_128x64"] = sram_ports
    directions[TILE_MODULE] = {
        port: (tile.directions[port], len(tile.bits(port)),
               *(map(str, tile.ranges[port]) if port in tile.ranges else (None, None)))
        for port in tile.ports
    }
    sources = [os.path.join(work, "cells.v"), os.path.abspath(args.sram)] + sources

    # expected chains
    tile_report = read_report(tile_report_path)
    top_report = read_report(top_report_path) if top else {}
    tiles = sum(1 for master, _ in top.instances.values() if master == TILE_MODULE) if top else 0
    if top and tiles == 0:
        raise CannotRun("no tiles in the top")
    chains = expected_chains(args.level, tile_report, top_report, tiles)
    print(f"expected from {tile_report_path}" + (f" and {top_report_path} with {tiles} tiles" if top else ""))

    # static trace
    failed = False
    tile_design = Design(tile, directions, {})
    tile_traces = {}
    for start, (finish, _) in tile_report.items():
        tile_traces[finish] = tile_design.trace(finish, start, directions)
    design = tile_design
    if top:
        design = Design(top, directions, tile_traces)
    for label, current in (("tile", tile_design), ("top", design if top else None)):
        if current is None:
            continue
        shorted = current.multiple_drivers()
        if shorted:
            failed = True
            print(f"{label} netlist: {len(shorted)} nets with more than one driver: {', '.join(shorted[:5])}")
    for chain in chains:
        chain["trace"] = design.trace(chain["out"], chain["in"], directions)

    # pattern
    width = len(design.module.bits("scan_in"))
    if len(design.module.bits("scan_out")) != width:
        raise CannotRun("scan_in and scan_out differ in width")
    longest = max(chain["flops"] for chain in chains)
    cycles = 2 * longest + 64
    generator = random.Random(args.seed)
    pattern = [generator.getrandbits(width) for _ in range(cycles)]
    digits = (width + 3) // 4
    with open(os.path.join(work, "pattern.hex"), "w") as handle:
        handle.write("".join(f"{word:0{digits}x}\n" for word in pattern))
    write_bench(os.path.join(work, "bench.v"), design.module, args.level, width, cycles)
    sources.insert(0, os.path.join(work, "bench.v"))

    # build and run
    if os.path.exists(os.path.join(work, "capture.txt")):
        os.remove(os.path.join(work, "capture.txt"))
    if os.path.isdir(os.path.join(work, "obj")):
        shutil.rmtree(os.path.join(work, "obj"))
    builder = build_verilator if args.simulator == "verilator" else build_icarus
    build_time, build_memory, command = builder(work, sources, args.threads, args.seed)
    run_time, run_memory = run(command, os.path.join(work, "run.log"), cwd=work)
    print(f"{args.simulator}: build {build_time:.0f} s, {build_memory:.1f} GB; "
          f"run {cycles} cycles {run_time:.0f} s, {run_memory:.1f} GB")
    try:
        with open(os.path.join(work, "capture.txt")) as handle:
            captured = handle.read().split()
    except OSError:
        raise CannotRun("the simulation wrote no capture")
    if len(captured) != cycles or any(len(line) != width for line in captured):
        raise CannotRun(f"capture holds {len(captured)} of {cycles} cycles")

    # verdict of each chain
    for index, chain in enumerate(chains):
        name, bit = port_bit(chain["in"])
        out_name, out_bit = port_bit(chain["out"])
        result = compare(chain, bit, out_bit, pattern, captured)
        trace = chain["trace"]
        parity = "odd" if chain["flops"] % 2 else "even"
        problems = []
        if trace["broken"]:
            problems.append(f"trace broken: {trace['broken']}")
        else:
            if trace["flops"] != chain["flops"]:
                problems.append(f"trace finds {trace['flops']} flops")
            if trace["inverters"] % 2 != chain["flops"] % 2:
                problems.append("trace finds the other polarity")
            if trace["latches"] != chain["latches"]:
                problems.append(f"trace finds {trace['latches']} lockup latches")
            if trace["tiles"] and trace["tiles"] != [f"u_tile{k}" for k in range(tiles)]:
                problems.append("tiles out of order: " + " ".join(trace["tiles"]))
        if result["mismatches"]:
            problems.append(f"{result['mismatches']} mismatches")
        if result["unknown"]:
            problems.append(f"{result['unknown']} unknown bits")
        if result["constant"]:
            problems.append("output constant")
        if result["mismatches"] or result["constant"]:
            fit = best_fit(bit, pattern, result["seen"])
            if fit and fit[0] > 0.99:
                problems.append(f"output fits {fit[1]} cycles {'inverted' if fit[2] else 'not inverted'}")
            elif fit:
                problems.append(f"no delay fits (best {fit[0]:.0%} at {fit[1]})")
        tiles_note = f", through {len(trace['tiles'])} tiles" if trace["tiles"] else ""
        print(f"chain {index} {chain['in']} -> {chain['out']}: length {chain['flops']} "
              f"(trace {trace['flops'] if not trace['broken'] else '-'}{tiles_note}), parity {parity}, "
              f"{result['compared']} bits compared, {result['mismatches']} mismatches, "
              + ("fail: " + "; ".join(problems) if problems else "pass"))
        failed = failed or bool(problems)
    print(f"total {time.monotonic() - started:.0f} s")
    return failed


if __name__ == "__main__":
    sys.exit(main())
