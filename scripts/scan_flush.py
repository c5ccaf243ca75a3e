#!/usr/bin/env python3
"""Traces the scan chains of a gate netlist and shifts one pattern through all of them at once."""

import argparse
import glob
import os
import random
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CELL_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")

SCAN_FLOP = re.compile(r"^SDF")
FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
LATCH = re.compile(r"^(DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|HB\d|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")

# The kit's flop models get this clock-to-output delay and every other gate
# none. The clock tree then settles before any flop output moves, so that a
# flop late on a buffered clock branch cannot take its neighbour's new value.
CLOCK_TO_Q_NS = "0.01"


class CheckError(Exception):
    pass


# Netlist reader

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+)|(\S)")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []
        self.aliases = {}
        self.drivers = {}
        self.by_name = {}

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def port_bits(self, direction):
        return [bit for port in self.ports if self.directions.get(port) == direction for bit in self.bits(port)]

    def net(self, bit):
        while bit in self.aliases:
            bit = self.aliases[bit]
        return bit


def tokenize(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = []
    for match in TOKEN.finditer(text):
        escaped, word, number, symbol = match.groups()
        if escaped is not None:
            tokens.append(("id", escaped))
        elif word is not None:
            tokens.append(("id", word))
        elif number is not None:
            tokens.append(("num", number))
        else:
            tokens.append(("sym", symbol))
    return tokens


def constant_bits(text):
    size, _, value = text.partition("'")
    if not value:
        width, digits, base = 32, text, "d"
    else:
        width = int(size) if size else 32
        value = value.lstrip("sS")
        base, digits = value[0].lower(), value[1:].replace("_", "")
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(("xxxx" if digit in "xX" else "zzzz" if digit in "zZ?" else format(int(digit, 16), "04b"))
                       for digit in digits)
    elif base == "o":
        bits = "".join(format(int(digit, 8), "03b") for digit in digits)
    else:
        bits = format(int(digits), "b")
    bits = bits.rjust(width, bits[0] if bits[0] in "xz" else "0")[-width:]
    return [f"1'b{bit.lower()}" for bit in bits]


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.path = path
        self.position = 0

    def fail(self, message):
        context = " ".join(text for _, text in self.tokens[max(0, self.position - 6):self.position + 6])
        raise CheckError(f"{self.path}: {message} near '{context}'")

    def peek(self):
        return self.tokens[self.position][1] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        if self.position >= len(self.tokens):
            self.fail("unexpected end of file")
        text = self.tokens[self.position][1]
        if expected is not None and text != expected:
            self.fail(f"expected '{expected}', found '{text}'")
        self.position += 1
        return text

    def identifier(self):
        kind, text = self.tokens[self.position] if self.position < len(self.tokens) else (None, None)
        if kind != "id":
            self.fail("expected a name")
        self.position += 1
        return text

    def number(self):
        text = self.take()
        if not text.isdigit():
            self.fail(f"expected a number, found '{text}'")
        return int(text)

    def range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        msb = self.number()
        self.take(":")
        lsb = self.number()
        self.take("]")
        return msb, lsb

    def expression(self):
        if self.peek() == "{":
            self.take("{")
            parts = [self.expression()]
            while self.peek() == ",":
                self.take(",")
                parts.append(self.expression())
            self.take("}")
            return ("concat", parts)
        kind, text = self.tokens[self.position] if self.position < len(self.tokens) else (None, None)
        if kind == "num":
            self.position += 1
            return ("const", text)
        name = self.identifier()
        if self.peek() == "[":
            self.take("[")
            msb = self.number()
            lsb = msb
            if self.peek() == ":":
                self.take(":")
                lsb = self.number()
            self.take("]")
            return ("select", name, msb, lsb)
        return ("name", name)

    def modules(self):
        modules = {}
        while self.position < len(self.tokens):
            self.take("module")
            module = Module(self.identifier())
            self.header(module)
            while self.peek() != "endmodule":
                self.statement(module)
            self.take("endmodule")
            modules[module.name] = module
        return modules

    def header(self, module):
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                module.ports.append(self.identifier())
                if self.peek() == ",":
                    self.take(",")
            self.take(")")
        self.take(";")

    def statement(self, module):
        word = self.peek()
        if word in ("input", "output", "inout", "wire"):
            self.take()
            width = self.range()
            while True:
                name = self.identifier()
                if word != "wire":
                    module.directions[name] = word
                if width:
                    module.ranges[name] = width
                if self.peek() != ",":
                    break
                self.take(",")
            self.take(";")
        elif word == "assign":
            self.take()
            target = self.expression()
            self.take("=")
            module.assigns.append((target, self.expression()))
            self.take(";")
        elif word is not None and self.tokens[self.position][0] == "id":
            cell = self.identifier()
            if self.peek() == "#":
                self.fail("parameters on an instance are not handled")
            name = self.identifier()
            self.take("(")
            pins = {}
            while self.peek() != ")":
                if self.peek() != ".":
                    self.fail("only named pin connections are handled")
                self.take(".")
                pin = self.identifier()
                self.take("(")
                pins[pin] = None if self.peek() == ")" else self.expression()
                self.take(")")
                if self.peek() == ",":
                    self.take(",")
            self.take(")")
            self.take(";")
            module.instances.append([cell, name, pins])
        else:
            self.fail(f"unparsed statement starting '{word}'")


def expand(module, expression):
    kind = expression[0]
    if kind == "concat":
        return [bit for part in expression[1] for bit in expand(module, part)]
    if kind == "const":
        return constant_bits(expression[1])
    if kind == "name":
        return module.bits(expression[1])
    _, name, msb, lsb = expression
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def read_netlists(paths):
    modules = {}
    for path in paths:
        if not os.path.isfile(path):
            raise CheckError(f"netlist {path} not found")
        with open(path) as handle:
            text = handle.read()
        found = Parser(tokenize(text), path).modules()
        if not found:
            raise CheckError(f"{path}: no module")
        modules.update(found)
    return modules


# Cell models

def read_models(paths):
    """Module texts, port directions and primitives of the behavioural models."""
    texts, directions, primitives = {}, {}, {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^\s*primitive\s+(\w+).*?^\s*endprimitive\b", text, re.M | re.S):
            primitives.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"^\s*module\s+(\w+).*?^\s*endmodule\b", text, re.M | re.S):
            name = match.group(1)
            texts[name] = match.group(0)
            ports = {}
            for declaration in re.finditer(r"^\s*(input|output|inout)\b([^;]*);", match.group(0), re.M):
                names = re.sub(r"\[[^\]]*\]|\b(reg|wire|logic)\b", " ", declaration.group(2))
                for port in re.findall(r"[A-Za-z_]\w*", names):
                    ports[port] = declaration.group(1)
            directions[name] = ports
    return texts, directions, primitives


def library_name(cell):
    return re.sub(r"_ASAP7_75t_(L|SL|R)$", "_ASAP7_75t_R", cell)


def kit_models():
    paths = sorted(glob.glob(os.path.join(CELL_DIR, "asap7sc7p5t_*.v")))
    if not paths:
        raise CheckError(f"no ASAP7 cell models under {CELL_DIR}")
    return read_models(paths)


def strip_timing(text):
    """Drops the timing section and the timing checks' delayed inputs.

    Icarus skips specify blocks but still evaluates the gates that feed only
    their conditions, about fifteen per scan flop, half of the run time.
    """
    function, marker, _ = text.partition("// Timing")
    if not marker:
        return text
    function = re.sub(r"\bdelayed_(\w+)", r"\1", function)
    return function + "endmodule"


# Two-state flop and clock gate models for Verilator
# From the kit's table primitives Verilator writes ten times the code, 280 MB
# of C++ for the top.
TWO_STATE = {
    "SDFH": """module {cell} (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;
  always @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule""",
    "DFFHQN": """module {cell} (QN, D, CLK);
  output reg QN;
  input D, CLK;
  always @(posedge CLK) QN <= ~D;
endmodule""",
    "ICG": """module {cell} (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg open;
  always_latch if (!CLK) open = ENA | SE;
  assign GCLK = CLK & open;
endmodule""",
}


def write_cell_models(cells, path, kit, two_state=False):
    """Writes a model for each cell used, renamed per Vt from the kit's RVT model."""
    texts, _, primitives = kit
    lines = ["`timescale 1ns/10ps"]
    missing = []
    for cell in sorted(cells):
        if PHYSICAL.match(cell):
            lines.append(f"module {cell};\nendmodule")
            continue
        family = re.match(r"[A-Z]*", cell).group(0)
        if two_state and family in TWO_STATE:
            lines.append(TWO_STATE[family].format(cell=cell))
            continue
        source = texts.get(library_name(cell))
        if source is None:
            missing.append(cell)
            continue
        text = re.sub(r"^(\s*module\s+)\w+", lambda match: match.group(1) + cell, source, count=1)
        text = strip_timing(text)
        if two_state and "altos_" in text:
            raise CheckError(f"no two-state model of {cell}")
        if "altos_dff" in text:
            text, count = re.subn(r"\bbuf\s*\(\s*(QN?)\s*,", rf"buf #{CLOCK_TO_Q_NS} (\1,", text)
            if count != 1:
                raise CheckError(f"cell model {cell}: no single output buffer for the clock-to-output delay")
        lines.append("`celldefine\n" + text + "\n`endcelldefine")
    if missing:
        raise CheckError(f"no model for cells {' '.join(missing[:10])}")
    if not two_state:
        lines.extend(primitives.values())
    with open(path, "w") as handle:
        handle.write("\n\n".join(lines) + "\n")


def cell_directions(cell, kit, modules, macros):
    if cell in modules:
        return modules[cell].directions
    if cell in macros:
        return macros[cell]
    if PHYSICAL.match(cell):
        return {}
    ports = kit[1].get(library_name(cell))
    if ports is None:
        raise CheckError(f"no model for cell {cell}")
    return ports


# Connectivity

def connect(modules, kit, macros):
    for module in modules.values():
        for target, source in module.assigns:
            targets, sources = expand(module, target), expand(module, source)
            if len(targets) != len(sources):
                raise CheckError(f"{module.name}: assign of {len(sources)} bits to {len(targets)}")
            for left, right in zip(targets, sources):
                if left != right:
                    module.aliases[left] = right
        for bit in module.port_bits("input"):
            module.drivers[module.net(bit)] = ("port", bit)
        for instance in module.instances:
            cell, name, pins = instance
            directions = cell_directions(cell, kit, modules, macros)
            for pin, expression in list(pins.items()):
                if pin not in directions:
                    raise CheckError(f"{module.name}: {cell} {name} has no pin {pin}")
                bits = [] if expression is None else [module.net(bit) for bit in expand(module, expression)]
                pins[pin] = bits
                if directions[pin] != "output":
                    continue
                for index, bit in enumerate(bits):
                    if bit.startswith("1'b"):
                        continue
                    if bit in module.drivers:
                        raise CheckError(f"{module.name}: net {bit} has two drivers")
                    module.drivers[bit] = (name, pin, index)
        module.by_name = {instance[1]: instance for instance in module.instances}


def single(pins, pin, where):
    bits = pins.get(pin) or []
    if len(bits) != 1:
        raise CheckError(f"{where}: pin {pin} is not connected")
    return bits[0]


def block_pin(block, pins, bit, where):
    """Net on the instance pin of a block port bit."""
    for port in block.ports:
        if bit in block.bits(port):
            connected = pins.get(port) or []
            if len(connected) != len(block.bits(port)):
                raise CheckError(f"{where}: port {port} is not fully connected")
            return connected[block.bits(port).index(bit)]
    raise CheckError(f"{where}: no port bit {bit}")


def used_modules(modules, top):
    used = [top]
    for name in used:
        for cell, _, _ in modules[name].instances:
            if cell in modules and cell not in used:
                used.append(cell)
    return used


def trace_back(modules, module, bit, segments):
    """Follows a net back through flops, buffers and blocks to an input port.

    Returns the flops in shift order, the inversion parity and the port.
    """
    key = (module.name, bit)
    if key in segments:
        return segments[key]
    net = module.net(bit)
    flops = []
    parity = 0
    seen = set()
    while True:
        driver = module.drivers.get(net)
        if driver is None:
            raise CheckError(f"{module.name}: net {net} has no driver")
        if driver[0] == "port":
            break
        if net in seen:
            raise CheckError(f"{module.name}: chain loops at net {net}")
        seen.add(net)
        name, pin, index = driver
        cell, _, pins = module.by_name[name]
        where = f"{module.name}/{name} ({cell})"
        if cell in modules:
            block = modules[cell]
            inner, inner_parity, inner_port = trace_back(modules, block, block.bits(pin)[index], segments)
            flops.extend(f"{name}/{flop}" for flop in reversed(inner))
            parity ^= inner_parity
            net = block_pin(block, pins, inner_port, where)
        elif SCAN_FLOP.match(cell):
            flops.append(name)
            parity ^= pin == "QN"
            net = single(pins, "SI", where)
        elif BUFFER.match(cell):
            net = single(pins, "A", where)
        elif INVERTER.match(cell):
            parity ^= 1
            net = single(pins, "A", where)
        else:
            raise CheckError(f"chain stops at {where} pin {pin}")
    flops.reverse()
    segments[key] = (flops, parity, driver[1])
    return segments[key]


def find_cells(modules, module, pattern, prefix=""):
    names = []
    for cell, name, _ in module.instances:
        if cell in modules:
            names.extend(find_cells(modules, modules[cell], pattern, f"{prefix}{name}/"))
        elif pattern.match(cell):
            names.append(prefix + name)
    return names


def check_scan_enables(modules, top):
    """Every scan flop, clock gate and block has its SE on scan_en, not inverted."""
    checked = 0
    for module in (modules[name] for name in used_modules(modules, top)):
        for cell, name, pins in module.instances:
            if SCAN_FLOP.match(cell) or CLOCK_GATE.match(cell):
                pin = "SE"
            elif cell in modules and "scan_en" in modules[cell].directions:
                pin = "scan_en"
            else:
                continue
            where = f"{module.name}/{name} ({cell})"
            net = single(pins, pin, where)
            parity = 0
            for _ in range(64):
                driver = module.drivers.get(net)
                if driver is None:
                    raise CheckError(f"{where}: {pin} net {net} has no driver")
                if driver[0] == "port":
                    break
                source_cell, _, source_pins = module.by_name[driver[0]]
                if INVERTER.match(source_cell):
                    parity ^= 1
                elif not BUFFER.match(source_cell):
                    raise CheckError(f"{where}: {pin} comes from {source_cell} {driver[0]}, not from scan_en")
                net = single(source_pins, "A", driver[0])
            if driver[0] != "port" or driver[1] != "scan_en" or parity:
                raise CheckError(f"{where}: {pin} is not on scan_en")
            checked += 1
    return checked


def trace_chains(modules, top):
    module = modules[top]
    outputs = module.bits("scan_out")
    inputs = module.bits("scan_in")
    if module.directions.get("scan_out") != "output" or module.directions.get("scan_in") != "input":
        raise CheckError(f"{top} has no scan_in and scan_out ports")
    if len(outputs) != len(inputs):
        raise CheckError(f"{top}: {len(inputs)} scan inputs but {len(outputs)} scan outputs")

    chains = []
    segments = {}
    for index, (scan_in, scan_out) in enumerate(zip(reversed(inputs), reversed(outputs))):
        try:
            flops, parity, port = trace_back(modules, module, scan_out, segments)
        except CheckError as error:
            raise CheckError(f"chain {index} does not reach {scan_out}: {error}")
        if port != scan_in:
            raise CheckError(f"chain {index}: {scan_out} traces back to {port}, not to {scan_in}")
        if not flops:
            raise CheckError(f"chain {index}: no flop between {scan_in} and {scan_out}")
        chains.append({"index": index, "flops": flops, "parity": parity})
    return chains


# Shift simulation

def run_tool(command, log, timeout):
    """Runs one simulator step, failing on a non-zero exit or a time-out."""
    started = time.time()
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CheckError(f"{command[0]} timed out after {timeout} s, see {log}")
    except FileNotFoundError:
        raise CheckError(f"{command[0]} not found")
    print(f"{os.path.basename(command[0])}: {time.time() - started:.0f} s, log {log}")
    if result.returncode != 0:
        with open(log) as handle:
            tail = handle.read()[-2000:]
        raise CheckError(f"{command[0]} failed (exit {result.returncode}), see {log}:\n{tail}")


def simulate(chains, args, modules, kit, macros):
    os.makedirs(args.out, exist_ok=True)
    cells = set()
    for name in used_modules(modules, args.top):
        cells.update(cell for cell, _, _ in modules[name].instances if cell not in modules and cell not in macros)
    cell_file = os.path.join(args.out, "cells.v")
    write_cell_models(cells, cell_file, kit, two_state=args.simulator == "verilator")

    longest = max(len(chain["flops"]) for chain in chains)
    cycles = 2 * longest + 64
    generator = random.Random(args.seed)
    pattern = [[generator.randint(0, 1) for _ in chains] for _ in range(cycles)]
    pattern_file = os.path.join(args.out, "pattern.mem")
    with open(pattern_file, "w") as handle:
        for row in pattern:
            handle.write("".join(str(bit) for bit in reversed(row)) + "\n")

    trace_file = os.path.join(args.out, "scan_out.trace")
    if os.path.exists(trace_file):
        os.remove(trace_file)
    sources = [os.path.join(ROOT, "tb/scan_flush_tb.sv"), *args.netlist, *args.model, cell_file]
    plusargs = [f"+pattern={pattern_file}", f"+trace={trace_file}"]
    if args.simulator == "icarus":
        binary = os.path.join(args.out, "scan_flush.vvp")
        build = ["iverilog", "-g2012", "-o", binary, "-s", "scan_flush_tb",
                 f"-Pscan_flush_tb.CHAINS={len(chains)}", f"-Pscan_flush_tb.CYCLES={cycles}",
                 f"-DDUT={args.top}", *sources]
        run = ["vvp", "-n", binary, *plusargs]
    else:
        # Each hardened block is compiled once, not once per instance.
        config = os.path.join(args.out, "blocks.vlt")
        with open(config, "w") as handle:
            handle.write("`verilator_config\n")
            for name in used_modules(modules, args.top)[1:]:
                handle.write(f'no_inline -module "{name}"\n')
        objects = os.path.join(args.out, "obj_dir")
        build = ["verilator", "--binary", "-j", str(args.jobs), "--Mdir", objects,
                 "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", "scan_flush_tb",
                 f"-GCHAINS={len(chains)}", f"-GCYCLES={cycles}", f"+define+DUT={args.top}", config, *sources]
        run = [os.path.join(objects, "Vscan_flush_tb"), *plusargs]
    run_tool(build, os.path.join(args.out, "build.log"), args.timeout)
    run_tool(run, os.path.join(args.out, "run.log"), args.timeout)

    if not os.path.exists(trace_file):
        raise CheckError(f"the simulation wrote no {trace_file}")
    with open(trace_file) as handle:
        rows = handle.read().split()
    if len(rows) != cycles or any(len(row) != len(chains) for row in rows):
        raise CheckError(f"{trace_file}: {len(rows)} rows of scan_out, {cycles} expected")

    # Compare
    # Row k is sampled at the k-th falling edge, just before pattern bit k is
    # driven, so on a chain of L flops it holds pattern bit k - L.
    results = []
    for chain in chains:
        index, length, parity = chain["index"], len(chain["flops"]), chain["parity"]
        misses = []
        for cycle in range(length, cycles):
            expected = str(pattern[cycle - length][index] ^ parity)
            seen = rows[cycle][len(chains) - 1 - index]
            if seen != expected:
                misses.append((cycle, expected, seen))
        results.append((cycles - length, misses))
    return cycles, results


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="module under test")
    parser.add_argument("--netlist", action="append", required=True,
                        help="gate netlist, the top's and then those of its hardened blocks")
    parser.add_argument("--model", action="append", default=[], help="behavioural model of a macro")
    parser.add_argument("--out", required=True, help="folder for the generated files")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--simulator", choices=("verilator", "icarus"), default="verilator")
    parser.add_argument("--jobs", type=int, default=4, help="Verilator threads and compile jobs")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each simulator step")
    args = parser.parse_args()

    started = time.time()
    try:
        for path in args.model:
            if not os.path.isfile(path):
                raise CheckError(f"model {path} not found")
        kit = kit_models()
        _, macros, _ = read_models(args.model)
        modules = read_netlists(args.netlist)
        if args.top not in modules:
            raise CheckError(f"no module {args.top} in {' '.join(args.netlist)}")
        connect(modules, kit, macros)

        # Chains
        chains = trace_chains(modules, args.top)
        flops = find_cells(modules, modules[args.top], FLOP)
        scan_flops = set(find_cells(modules, modules[args.top], SCAN_FLOP))
        latches = find_cells(modules, modules[args.top], LATCH)
        enables = check_scan_enables(modules, args.top)
        print(f"{args.top} from {' '.join(args.netlist)}")
        print(f"{len(flops)} flops, {len(scan_flops)} of them scan flops, {len(latches)} latches, "
              f"{enables} scan enable pins on scan_en")
        blocks = {name for cell, name, _ in modules[args.top].instances if cell in modules}
        for chain in chains:
            inside = {}
            for flop in chain["flops"]:
                head = flop.split("/", 1)[0]
                if head in blocks:
                    inside[head] = inside.get(head, 0) + 1
            print(f"chain {chain['index']}: {len(chain['flops'])} flops, "
                  f"{'inverting' if chain['parity'] else 'not inverting'}"
                  + "".join(f", {count} in {name}" for name, count in inside.items()))

        chained = [flop for chain in chains for flop in chain["flops"]]
        if len(set(chained)) != len(chained):
            raise CheckError(f"{len(chained) - len(set(chained))} flops are in more than one chain")
        unchained = sorted(set(flops) - set(chained))
        if unchained:
            raise CheckError(f"{len(unchained)} flops are in no chain: {' '.join(unchained[:10])}")

        # Shift
        cycles, results = simulate(chains, args, modules, kit, macros)
        compared = sum(bits for bits, _ in results)
        failed = False
        for chain, (bits, misses) in zip(chains, results):
            print(f"chain {chain['index']}: {bits} bits compared, {len(misses)} wrong")
            for cycle, expected, seen in misses[:5]:
                print(f"  cycle {cycle}: scan_out {seen}, expected {expected}")
            failed |= bool(misses)
        print(f"{len(chains)} chains, {len(chained)} flops, {cycles} shift cycles, {compared} bits compared, "
              f"{time.time() - started:.0f} s")
        if failed:
            print("SCAN FLUSH FAIL")
            return 1
    except (CheckError, OSError) as error:
        print(f"error: {error}")
        print("SCAN FLUSH FAIL")
        return 1
    print("SCAN FLUSH PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
