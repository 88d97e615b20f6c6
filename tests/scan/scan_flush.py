#!/usr/bin/env python3
# ============================================================================
# scan_flush.py : scan shift simulation and chain description of netlists
# ============================================================================

import argparse
import hashlib
import os
import random
import re
import subprocess
import sys
import time

CELL_MODELS   = "platforms/asap7/verilog/stdcell"
MODEL_FILES   = ["asap7sc7p5t_INVBUF_RVT_TT_201020.v",
                 "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
                 "asap7sc7p5t_AO_RVT_TT_201020.v",
                 "asap7sc7p5t_OA_RVT_TT_201020.v",
                 "asap7sc7p5t_SEQ_RVT_TT_220101.v",
                 "empty.v"]
FLAVOUR       = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
SCAN_FLOP     = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_")
BUFFER        = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_")
INVERTER      = re.compile(r"^INV\w*_ASAP7_75t_")
CLOCK_PERIOD  = 10.0
OUTPUT_DELAY  = 0.1


class CheckError(Exception):
    pass


class Summary:
    def __init__(self):
        self.lines = []

    def say(self, text=""):
        print(text, flush=True)
        self.lines.append(text)

    def write(self, path):
        with open(path, "w") as handle:
            handle.write("\n".join(self.lines) + "\n")


summary = Summary()


# ----------------------------------------------------------------------------
# Structural netlist reader
# ----------------------------------------------------------------------------

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=#])
""", re.VERBOSE | re.DOTALL)


def tokenize(text, path):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise CheckError(f"{path}:{line}: unparsed text {text[position:position + 40]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        value = match.group(kind)
        if kind == "escaped":
            kind, value = "name", value[1:]
        tokens.append((kind, value))
    return tokens


def constant_bits(text):
    match = re.fullmatch(r"(\d*)'[sS]?([bBhHdDoO])([0-9a-fA-FxXzZ_]+)", text)
    width = int(match.group(1)) if match.group(1) else 32
    base = match.group(2).lower()
    digits = match.group(3).replace("_", "").lower()
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join("xxxx" if d == "x" else "zzzz" if d == "z" else format(int(d, 16), "04b") for d in digits)
    elif base == "o":
        bits = "".join(format(int(d, 8), "03b") for d in digits)
    else:
        bits = format(int(digits), "b")
    bits = bits.rjust(width, "0")[-width:]
    return [f"1'b{bit}" for bit in bits]


class Module:
    def __init__(self, name):
        self.name      = name
        self.ports     = []
        self.direction = {}
        self.ranges    = {}
        self.instances = []
        self.assigns   = []

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    def port_bits(self, direction):
        return [bit for port in self.ports if self.direction[port] == direction for bit in self.bits(port)]


class Instance:
    def __init__(self, master, name):
        self.master      = master
        self.name        = name
        self.connections = {}


class Parser:
    def __init__(self, tokens, path):
        self.tokens   = tokens
        self.position = 0
        self.path     = path

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else ("end", "")

    def take(self, value=None):
        token = self.peek()
        if token[0] == "end" or (value is not None and token[1] != value):
            raise CheckError(f"{self.path}: expected {value or 'a token'}, found {token[1]!r} at token {self.position}")
        self.position += 1
        return token[1]

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def expression(self, module):
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        if kind == "constant":
            self.take()
            return constant_bits(value)
        if kind != "name":
            raise CheckError(f"{self.path}: unsupported expression at {value!r}")
        self.take()
        if self.peek()[1] != "[":
            return module.bits(value)
        self.take("[")
        first = int(self.take())
        if self.peek()[1] == ":":
            self.take(":")
            second = int(self.take())
            self.take("]")
            step = -1 if first >= second else 1
            return [f"{value}[{index}]" for index in range(first, second + step, step)]
        self.take("]")
        return [f"{value}[{first}]"]

    def module(self):
        module = Module(self.take())
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                token = self.take()
                if token in ("input", "output", "inout"):
                    raise CheckError(f"{self.path}: ANSI port list of {module.name} is not supported")
                if token != ",":
                    module.ports.append(token)
            self.take(")")
        self.take(";")

        while True:
            keyword = self.take()
            if keyword == "endmodule":
                return module
            if keyword in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                span = self.range() if self.peek()[1] == "[" else None
                while True:
                    name = self.take()
                    if span:
                        module.ranges[name] = span
                    if keyword in ("input", "output", "inout"):
                        module.direction[name] = keyword
                    if self.take() == ";":
                        break
            elif keyword == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise CheckError(f"{self.path}: assign of {len(right)} bits to {len(left)} in {module.name}")
                module.assigns += list(zip(left, right))
            else:
                if self.peek()[1] == "#":
                    raise CheckError(f"{self.path}: parameterized instance of {keyword} in {module.name}")
                instance = Instance(keyword, self.take())
                self.take("(")
                while self.peek()[1] != ")":
                    self.take(".")
                    pin = self.take()
                    self.take("(")
                    bits = [] if self.peek()[1] == ")" else self.expression(module)
                    self.take(")")
                    instance.connections[pin] = bits
                    if self.peek()[1] == ",":
                        self.take(",")
                self.take(")")
                self.take(";")
                module.instances.append(instance)

    def modules(self):
        found = []
        while self.peek()[0] != "end":
            self.take("module")
            found.append(self.module())
        return found


def read_netlist(path):
    if not os.path.isfile(path):
        raise CheckError(f"missing netlist {path}")
    with open(path) as handle:
        return Parser(tokenize(handle.read(), path), path).modules()


# ----------------------------------------------------------------------------
# Cell and macro models
# ----------------------------------------------------------------------------

def model_blocks(text):
    blocks = {}
    for match in re.finditer(r"(?ms)^\s*(module|primitive)\s+(\w+)\b.*?^\s*end\1\b", text):
        blocks.setdefault((match.group(1), match.group(2)), match.group(0).strip())
    return blocks


def model_directions(text):
    directions = {}
    header = re.sub(r"//[^\n]*", "", text)
    for match in re.finditer(r"\b(input|output|inout)\b\s*(?:reg|wire)?\s*(\[[^\]]*\])?\s*([^;()]*?)(?=;|\)|\binput\b|\boutput\b|\binout\b)", header):
        for name in re.findall(r"[A-Za-z_]\w*", match.group(3)):
            if name not in ("reg", "wire"):
                directions[name] = match.group(1)
    return directions


def simulation_model(text, name):
    # Timing checks are the only drivers of the delayed_* nets, so they are
    # replaced by plain connections. Flop outputs get a delay because the
    # clock tree has none in this simulation: without it, a flop clocked a
    # few buffers later would take its neighbour's new state.
    body = re.sub(r"(?s)\bspecify\b.*?\bendspecify\b", "", text)
    body = re.sub(r"^(\s*module\s+)\w+", lambda match: match.group(1) + name, body)
    delayed = sorted(set(re.findall(r"\bdelayed_(\w+)\b", body)))
    connections = "".join(f"\tassign delayed_{signal} = {signal};\n" for signal in delayed)
    body = re.sub(r"\bendmodule\s*$", connections + "endmodule", body)
    if re.search(r"\baltos_dff\b", body):
        body, count = re.subn(r"\bbuf\s*\(", f"buf #({OUTPUT_DELAY}) (", body)
        if count == 0:
            raise CheckError(f"no output stage found in the model of {name}")
    return body


def write_cell_models(masters, model_directory, path):
    blocks = {}
    for file_name in MODEL_FILES:
        model_path = os.path.join(model_directory, file_name)
        if not os.path.isfile(model_path):
            raise CheckError(f"missing cell models {model_path}")
        with open(model_path) as handle:
            for key, text in model_blocks(handle.read()).items():
                blocks.setdefault(key, text)

    directions = {}
    with open(path, "w") as handle:
        handle.write("`timescale 1ns/10ps\n\n")
        for (kind, name), text in sorted(blocks.items()):
            if kind == "primitive":
                handle.write(text + "\n\n")
        for master in sorted(masters):
            base = FLAVOUR.sub("_ASAP7_75t_R", master)
            if ("module", base) not in blocks:
                raise CheckError(f"no Verilog model for cell {master}")
            text = blocks[("module", base)]
            directions[master] = model_directions(text.split(";", 1)[1])
            handle.write(simulation_model(text, master) + "\n\n")
    return directions


def macro_directions(paths):
    directions = {}
    for path in paths:
        if not os.path.isfile(path):
            raise CheckError(f"missing macro model {path}")
        with open(path) as handle:
            for (kind, name), text in model_blocks(handle.read()).items():
                if kind == "module":
                    header = text[:text.index(");") + 1] if ");" in text else text
                    directions[name] = model_directions(header)
    return directions


# ----------------------------------------------------------------------------
# Chain tracing
# ----------------------------------------------------------------------------

class Design:
    def __init__(self, modules, cell_directions):
        self.modules = modules
        self.cells   = cell_directions
        self.drivers = {}
        self.loads   = {}
        for module in modules.values():
            self.drivers[module.name] = self.driver_map(module)

    def pin_direction(self, master, pin):
        base = pin.split("[")[0]
        if master in self.modules:
            return self.modules[master].direction.get(base)
        return self.cells.get(master, {}).get(base)

    def instance_pins(self, instance):
        if instance.master in self.modules:
            callee = self.modules[instance.master]
            for pin, bits in instance.connections.items():
                pin_bits = callee.bits(pin)
                if not bits:
                    continue
                if len(pin_bits) != len(bits):
                    raise CheckError(f"{instance.name}: pin {pin} of {instance.master} takes {len(pin_bits)} bits, given {len(bits)}")
                yield from zip(pin_bits, bits)
        else:
            for pin, bits in instance.connections.items():
                if len(bits) == 1:
                    yield pin, bits[0]
                else:
                    for offset, bit in enumerate(bits):
                        yield f"{pin}[{len(bits) - 1 - offset}]", bit

    def driver_map(self, module):
        drivers = {}
        for instance in module.instances:
            if instance.master not in self.modules and instance.master not in self.cells:
                raise CheckError(f"no model or netlist for {instance.master} ({module.name}/{instance.name})")
            for pin, bit in self.instance_pins(instance):
                direction = self.pin_direction(instance.master, pin)
                if direction is None:
                    raise CheckError(f"{module.name}/{instance.name}: {instance.master} has no pin {pin}")
                if direction == "output":
                    drivers.setdefault(bit, []).append((instance, pin))
        for left, right in module.assigns:
            drivers.setdefault(left, []).append((None, right))
        return drivers

    def connection(self, instance, pin):
        for name, bit in self.instance_pins(instance):
            if name == pin:
                return bit
        raise CheckError(f"{instance.name}: pin {pin} is not connected")

    def trace(self, module, bit, prefix):
        # Walk back from an output port bit to the input port bit that feeds
        # it, through buffers, inverters, scan flops (SI to QN) and child
        # netlists. Returns the path in shift order.
        items = []
        inversions = 0
        seen = set()
        inputs = set(module.port_bits("input"))
        while bit not in inputs:
            if bit in seen:
                raise CheckError(f"{prefix}{bit}: the scan path loops")
            seen.add(bit)
            if bit.startswith("1'b"):
                raise CheckError(f"the scan path in {module.name} is tied to {bit}")
            drivers = self.drivers[module.name].get(bit, [])
            if len(drivers) != 1:
                raise CheckError(f"net {prefix}{bit} has {len(drivers)} drivers")
            instance, pin = drivers[0]
            if instance is None:
                bit = pin
            elif instance.master in self.modules:
                child = self.modules[instance.master]
                entry, child_items, child_inversions = self.trace(child, pin, f"{prefix}{instance.name}/")
                items.append(("segment", instance.name, f"{prefix}{instance.name}", child.name, entry, pin, child_items))
                inversions += child_inversions
                bit = self.connection(instance, entry)
            elif SCAN_FLOP.match(instance.master) and pin == "QN":
                items.append(("flop", instance.name, f"{prefix}{instance.name}"))
                inversions += 1
                bit = self.connection(instance, "SI")
            elif BUFFER.match(instance.master) and pin == "Y":
                bit = self.connection(instance, "A")
            elif INVERTER.match(instance.master) and pin == "Y":
                inversions += 1
                bit = self.connection(instance, "A")
            else:
                raise CheckError(f"the scan path at {prefix}{bit} is driven by {instance.master} {prefix}{instance.name} pin {pin}")
        items.reverse()
        return bit, items, inversions

    def load_map(self, module):
        loads = {}
        for instance in module.instances:
            for pin, bit in self.instance_pins(instance):
                if self.pin_direction(instance.master, pin) == "input":
                    loads.setdefault(bit, []).append((instance, pin))
        for left, right in module.assigns:
            loads.setdefault(right, []).append((None, left))
        return loads

    def scan_input_reach(self, module, bit, prefix, problems, label):
        # Walk forward from a scan input bit through buffers, inverters,
        # assignments and child netlists. In the functional mode the scan
        # input may reach nothing but the SI pins of scan flops, which take
        # it only while their SE pin is high. Returns the SI pins reached.
        if module.name not in self.loads:
            self.loads[module.name] = self.load_map(module)
        outputs = set(module.port_bits("output"))
        reached = 0
        stack = [bit]
        seen = set()
        while stack:
            bit = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            if bit in outputs:
                problems.append(f"{label}: reaches the output {prefix}{bit}")
            for instance, pin in self.loads[module.name].get(bit, []):
                if instance is None:
                    stack.append(pin)
                elif instance.master in self.modules:
                    reached += self.scan_input_reach(self.modules[instance.master], pin,
                                                     f"{prefix}{instance.name}/", problems, label)
                elif SCAN_FLOP.match(instance.master) and pin == "SI":
                    reached += 1
                elif (BUFFER.match(instance.master) or INVERTER.match(instance.master)) and pin == "A":
                    stack.append(self.connection(instance, "Y"))
                else:
                    problems.append(f"{label}: reaches {instance.master} {prefix}{instance.name} pin {pin}")
        return reached

    def enable_source(self, module, bit):
        # Walk back from a bit through buffers and assignments to the input
        # port that drives it; None where anything else drives it
        inputs = set(module.port_bits("input"))
        seen = set()
        while bit not in inputs:
            if bit in seen:
                return None
            seen.add(bit)
            drivers = self.drivers[module.name].get(bit, [])
            if len(drivers) != 1:
                return None
            instance, pin = drivers[0]
            if instance is None:
                bit = pin
            elif BUFFER.match(instance.master) and pin == "Y":
                bit = self.connection(instance, "A")
            else:
                return None
        return bit

    def scan_enables(self, module, enable, problems, checked):
        # Every scan flop's SE pin, and every child netlist's scan enable
        # input, is driven from this module's scan enable port through
        # buffers alone, so that the enable's case value of 0 in the
        # functional mode holds at every SE pin
        if module.name in checked:
            return checked[module.name]
        count = 0
        for instance in module.instances:
            if instance.master in self.modules:
                pins = [(pin, bit) for pin, bit in self.instance_pins(instance) if pin == enable]
                if not pins:
                    problems.append(f"{module.name}/{instance.name}: no {enable} pin connected")
                    continue
                count += self.scan_enables(self.modules[instance.master], enable, problems, checked)
            elif SCAN_FLOP.match(instance.master):
                pins = [(pin, bit) for pin, bit in self.instance_pins(instance) if pin == "SE"]
                count += 1
            else:
                continue
            for pin, bit in pins:
                source = self.enable_source(module, bit)
                if source != enable:
                    problems.append(f"{module.name}/{instance.name} pin {pin} is not driven from the port "
                                    f"{enable} through buffers alone ({bit})")
        checked[module.name] = count
        return count

    def scan_flops(self, module, prefix=""):
        flops = []
        for instance in module.instances:
            if instance.master in self.modules:
                flops += self.scan_flops(self.modules[instance.master], f"{prefix}{instance.name}/")
            elif SCAN_FLOP.match(instance.master):
                flops.append(f"{prefix}{instance.name}")
        return flops


def flatten(items):
    flops = []
    for item in items:
        if item[0] == "flop":
            flops.append(item[2])
        else:
            flops += flatten(item[6])
    return flops


def sta_name(name):
    # The reader drops an escaped identifier's backslash and closing space.
    # OpenSTA instead escapes the brackets, dividers and backslashes in it,
    # which is how the chain reports and timing commands name the instance.
    return re.sub(r"([\[\]/\\])", r"\\\1", name)


def instance_paths(items, prefix=""):
    paths = []
    for item in items:
        if item[0] == "flop":
            paths.append(prefix + sta_name(item[1]))
        else:
            paths += instance_paths(item[6], prefix + sta_name(item[1]) + "/")
    return paths


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def write_description(path, arguments, traced):
    chains = sorted(traced)
    flops = {chain: instance_paths(traced[chain][2]) for chain in chains}
    lines = [f"Scan chains of {arguments.top}",
             "",
             "Generated by tests/scan/scan_flush.py, which traced each chain from its scan",
             "output port back to its scan input port in the netlists below. Do not edit.",
             "",
             "Netlists read (SHA-256):"]
    lines += [f"  {file_digest(netlist)}  {netlist}" for netlist in arguments.netlist]
    if arguments.macro_model:
        lines += ["", "Macro models read for their pin directions:"]
        lines += [f"  {model}" for model in arguments.macro_model]
    lines += ["",
              f"Instances are named by their path from {arguments.top}, with / between levels.",
              "A name that the netlist writes as an escaped identifier is given without its",
              "leading backslash and closing space, and with a backslash before each [, ], /",
              "and \\ in it, as OpenROAD and OpenSTA name the instance.",
              "",
              "Flops are listed in shift order, from the one whose SI pin takes the scan",
              "input to the one that drives the scan output. Each flop shifts from SI to QN",
              "and so inverts the data, as does each inverter between them. A chain with an",
              "odd number of inversions gives the complement of its scan input.",
              "",
              f"{'chain':>5}  {'scan input':<14}  {'scan output':<14}  {'flops':>5}  {'inversions':>10}  inverted"]
    for chain in chains:
        output, entry, _, inversions = traced[chain]
        lines.append(f"{chain:>5}  {entry:<14}  {output:<14}  {len(flops[chain]):>5}  {inversions:>10}  "
                     f"{'yes' if inversions % 2 else 'no'}")
    for chain in chains:
        output, entry, _, _ = traced[chain]
        lines += ["", f"Chain {chain}, {entry} to {output}"]
        lines += [f"{position:>6}  {name}" for position, name in enumerate(flops[chain], 1)]

    # Written whole under another name, so that a failed run leaves no file
    partial = path + ".partial"
    try:
        with open(partial, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        os.replace(partial, path)
    finally:
        if os.path.exists(partial):
            os.remove(partial)
    return sum(len(names) for names in flops.values())


def bit_index(bit, port):
    match = re.fullmatch(re.escape(port) + r"\[(\d+)\]", bit)
    return int(match.group(1)) if match else None


def read_chain_report(path):
    if not os.path.isfile(path):
        raise CheckError(f"missing chain report {path}")
    chains = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 2 or not fields[0].isdigit():
                raise CheckError(f"{path}:{number}: unparsed line {line.strip()!r}")
            chains.setdefault(int(fields[0]), []).append(fields[1].replace("\\", ""))
    if not chains:
        raise CheckError(f"{path}: no chains")
    return chains


def compare_order(label, traced, reported, problems):
    if traced == reported:
        return
    first = next((index for index, (a, b) in enumerate(zip(traced, reported)) if a != b), min(len(traced), len(reported)))
    problems.append(f"{label}: netlist order differs from the chain report at position {first} "
                    f"(netlist {len(traced)} entries, report {len(reported)}; "
                    f"netlist {traced[first] if first < len(traced) else '-'}, "
                    f"report {reported[first] if first < len(reported) else '-'})")


def compare_reports(design, chain, label, module_name, local_chain, items, reports, problems, scan_in, scan_out):
    # The chain's flops and child instances at each level, in shift order,
    # against that level's report; returns the number of flops the reports
    # list for the chain
    listed = 0
    if module_name in reports:
        children = {instance.name for instance in design.modules[module_name].instances
                    if instance.master in design.modules}
        reported = reports[module_name].get(local_chain, [])
        compare_order(label, [item[1] for item in items], reported, problems)
        listed += sum(1 for name in reported if name not in children)

    for item in items:
        if item[0] != "segment":
            continue
        _, _, path, child_name, entry, exit_bit, child_items = item
        entry_chain = bit_index(entry, scan_in)
        if entry_chain is None or entry_chain != bit_index(exit_bit, scan_out):
            problems.append(f"chain {chain}: {path} is entered at {entry} and left at {exit_bit}")
            continue
        listed += compare_reports(design, chain, f"chain {chain}: {path} chain {entry_chain}", child_name,
                                  entry_chain, child_items, reports, problems, scan_in, scan_out)
    return listed


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

def write_bench(path, top, chains, cycles, holds, clock, scan_in, scan_out, pattern_path, output_path):
    lines = ["`timescale 1ns/10ps", "", "module scan_flush_bench;", ""]
    lines.append(f"  reg              {clock} = 1'b0;")
    lines.append(f"  reg  [{chains - 1}:0] scan_data = {chains}'d0;")
    lines.append(f"  wire [{chains - 1}:0] scan_result;")
    lines.append(f"  reg  [{chains - 1}:0] pattern [0:{cycles - 1}];")
    lines.append("  integer          cycle;")
    lines.append("  integer          result_file;")
    lines.append("")

    connections = []
    for port in top.ports:
        direction = top.direction[port]
        width = len(top.bits(port))
        if port == clock:
            connections.append(f".{port}({clock})")
        elif port == scan_in:
            connections.append(f".{port}(scan_data)")
        elif port == scan_out:
            connections.append(f".{port}(scan_result)")
        elif direction == "input":
            # Other inputs held low, which in shift mode reach only the
            # functional D inputs
            value = holds.get(port, 0)
            connections.append(f".{port}({width}'d{value})")
        else:
            connections.append(f".{port}()")
    lines.append(f"  {top.name} dut (")
    lines.append(",\n".join(f"    {connection}" for connection in connections))
    lines.append("  );")
    lines.append("")
    lines.append(f"  always #{CLOCK_PERIOD / 2} {clock} = ~{clock};")
    lines.append("")

    # Scan data changes on the falling edge and scan_out is sampled just
    # before the next rising edge
    lines.append("  initial begin")
    lines.append(f"    $readmemb(\"{pattern_path}\", pattern);")
    lines.append(f"    result_file = $fopen(\"{output_path}\", \"w\");")
    lines.append(f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin")
    lines.append("      scan_data = pattern[cycle];")
    lines.append(f"      #{CLOCK_PERIOD / 2 - 1};")
    lines.append("      $fdisplay(result_file, \"%b\", scan_result);")
    lines.append(f"      @(negedge {clock});")
    lines.append("    end")
    lines.append("    $fclose(result_file);")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def run_tool(command, log_path, timeout):
    started = time.monotonic()
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
        except FileNotFoundError:
            raise CheckError(f"{command[0]} is not installed")
        except subprocess.TimeoutExpired:
            raise CheckError(f"{command[0]} ran past {timeout} s (log {log_path})")
    elapsed = time.monotonic() - started
    with open(log_path) as log:
        text = log.read()
    errors = [line for line in text.splitlines() if re.search(r"\b(error|sorry|fatal)\b", line, re.IGNORECASE)]
    if result.returncode != 0 or errors:
        detail = errors[0] if errors else f"exit status {result.returncode}"
        raise CheckError(f"{command[0]} failed: {detail} (log {log_path})")
    return elapsed


def measure(inputs, outputs, minimum_overlap):
    # Smallest delay and inversion at which scan_out repeats scan_in
    cycles = len(outputs)
    for delay in range(0, cycles - minimum_overlap + 1):
        for parity in (0, 1):
            if all(outputs[k] == str(int(inputs[k - delay]) ^ parity) for k in range(delay, cycles)):
                return delay, parity
    return None


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation through every chain of a netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True, help="netlist file, repeatable")
    parser.add_argument("--chains", action="append", default=[], metavar="MODULE=REPORT",
                        help="chain report of a module's own flops, repeatable")
    parser.add_argument("--macro-model", action="append", default=[])
    parser.add_argument("--work", required=True)
    parser.add_argument("--margin", type=int, default=64)
    parser.add_argument("--limit", type=int, default=1500)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--hold", action="append", default=["scan_en=1", "test_mode=1"], metavar="PORT=VALUE")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--timeout", type=int, default=7200)
    parser.add_argument("--describe", metavar="FILE",
                        help="write the traced chains to FILE, only if every check passes")
    parser.add_argument("--describe-only", action="store_true",
                        help="with --describe, check the netlists alone and simulate no shift")
    arguments = parser.parse_args()
    if arguments.describe_only and not arguments.describe:
        parser.error("--describe-only needs --describe")

    started = time.monotonic()
    result_path = os.path.join(arguments.work, "scan_flush.rpt")
    for path in (result_path, arguments.describe):
        if path and os.path.exists(path):
            os.remove(path)
    problems = []
    traced = {}
    try:
        run(arguments, problems, traced)
    except CheckError as error:
        problems.append(str(error))

    if arguments.describe and not problems:
        try:
            flops = write_description(arguments.describe, arguments, traced)
            summary.say(f"Wrote {len(traced)} chains, {flops} flops, to {arguments.describe}")
        except OSError as error:
            problems.append(f"{arguments.describe}: {error}")

    summary.say()
    for problem in problems:
        summary.say(f"FAIL  {problem}")
    check = "Scan description" if arguments.describe_only else "Scan flush"
    summary.say(f"{check} {arguments.top}: {'FAIL' if problems else 'PASS'}"
                + (f" ({len(problems)} problem{'s' if len(problems) > 1 else ''})" if problems else "")
                + f", {time.monotonic() - started:.0f} s")
    if os.path.isdir(arguments.work):
        summary.write(result_path)
    return 1 if problems else 0


def run(arguments, problems, traced):
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    if arguments.margin < 16:
        raise CheckError("a margin under 16 cycles cannot tell a chain's length")
    os.makedirs(arguments.work, exist_ok=True)
    holds = {}
    for hold in arguments.hold:
        port, value = hold.split("=")
        holds[port] = int(value)

    # Netlists and models
    started = time.monotonic()
    modules = {}
    for path in arguments.netlist:
        for module in read_netlist(path):
            if module.name in modules:
                raise CheckError(f"module {module.name} is defined twice ({path})")
            modules[module.name] = module
    if arguments.top not in modules:
        raise CheckError(f"no module {arguments.top} in the netlists")
    top = modules[arguments.top]

    masters = {instance.master for module in modules.values() for instance in module.instances
               if instance.master not in modules and FLAVOUR.search(instance.master)}
    cell_path = os.path.join(arguments.work, "cells.v")
    directions = write_cell_models(masters, os.path.join(flow_home, CELL_MODELS), cell_path)
    directions.update(macro_directions(arguments.macro_model))
    design = Design(modules, directions)

    reports = {}
    for entry in arguments.chains:
        module_name, path = entry.split("=", 1)
        reports[module_name] = read_chain_report(path)
    for module_name in reports:
        if module_name not in modules:
            raise CheckError(f"chain report given for {module_name}, which no netlist defines")

    for port in (arguments.clock, arguments.scan_in, arguments.scan_out, *holds):
        if port not in top.direction:
            raise CheckError(f"{arguments.top} has no port {port}")
    scan_outputs = top.bits(arguments.scan_out)
    chains = len(scan_outputs)
    if len(top.bits(arguments.scan_in)) != chains:
        raise CheckError(f"{arguments.scan_in} and {arguments.scan_out} differ in width")
    summary.say(f"Read {len(modules)} netlist modules, {len(masters)} cell types, {chains} chains "
                f"in {time.monotonic() - started:.1f} s")

    # Chains from the netlist
    expected = {}
    listed = {}
    on_chains = {}
    for bit in sorted(scan_outputs, key=lambda bit: bit_index(bit, arguments.scan_out)):
        chain = bit_index(bit, arguments.scan_out)
        try:
            entry, items, inversions = design.trace(top, bit, "")
        except CheckError as error:
            problems.append(f"chain {chain}: {error}")
            continue
        flops = flatten(items)
        traced[chain] = (bit, entry, items, inversions)
        expected[chain] = (len(flops), inversions % 2)
        for flop in flops:
            on_chains.setdefault(flop, []).append(chain)
        if bit_index(entry, arguments.scan_in) != chain:
            problems.append(f"chain {chain}: {bit} is fed from {entry}")
        if len(flops) > arguments.limit:
            problems.append(f"chain {chain}: {len(flops)} flops, above the limit of {arguments.limit}")
        listed[chain] = compare_reports(design, chain, f"chain {chain}", top.name, chain, items, reports,
                                        problems, arguments.scan_in, arguments.scan_out)

    if not reports:
        listed = {}

    all_flops = design.scan_flops(top)
    missing = [flop for flop in all_flops if flop not in on_chains]
    repeated = [flop for flop, found in on_chains.items() if len(found) > 1]
    if missing:
        problems.append(f"{len(missing)} of {len(all_flops)} scan flops are on no chain (first {missing[0]})")
    if repeated:
        problems.append(f"{len(repeated)} scan flops are on more than one chain (first {repeated[0]})")

    # Functional-mode isolation of the scan inputs, the proof behind the
    # functional mode's setup exception from the scan inputs: each reaches
    # only SI pins, and every SE pin follows the scan enable, which that
    # mode holds at 0
    reached = 0
    before = len(problems)
    for bit in top.bits(arguments.scan_in):
        reached += design.scan_input_reach(top, bit, "", problems, f"{arguments.top} {bit}")
    reach_problems = len(problems) - before
    enables = design.scan_enables(top, arguments.scan_enable, problems, {})
    enable_problems = len(problems) - before - reach_problems
    summary.say(f"Scan inputs reach {reached} SI pins"
                + (" and nothing else" if not reach_problems else f" and {reach_problems} other pins (FAIL)")
                + f"; {enables} scan flops, "
                + (f"each with SE from {arguments.scan_enable} through buffers alone" if not enable_problems
                   else f"{enable_problems} SE or enable pins not from {arguments.scan_enable} alone (FAIL)"))
    if enables != len(all_flops):
        problems.append(f"{enables} SE pins traced for {len(all_flops)} scan flops")

    if arguments.describe_only:
        summary.say()
        summary.say("Lengths in flops; no shift simulated.")
        summary.say()
        summary.say(f"{'chain':>5}  {'netlist':>7}  {'inverted':>8}  {'report':>6}  result")
        for chain in range(chains):
            length, parity = expected.get(chain, (None, None))
            failed = any(problem.startswith(f"chain {chain}:") for problem in problems)
            summary.say(f"{chain:>5}  {'-' if length is None else length:>7}  {'-' if parity is None else parity:>8}  "
                        f"{'-' if listed.get(chain) is None else listed[chain]:>6}  {'FAIL' if failed else 'pass'}")
        return

    # Pattern
    longest = max([length for length, _ in expected.values()] + [0])
    if len(expected) < chains:
        longest = max(longest, arguments.limit)
    cycles = longest + arguments.margin
    generator = random.Random(arguments.seed)
    streams = [[generator.randint(0, 1) for _ in range(cycles)] for _ in range(chains)]
    pattern_path = os.path.join(arguments.work, "pattern.txt")
    with open(pattern_path, "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(str(streams[chain][cycle]) for chain in reversed(range(chains))) + "\n")

    # Simulation
    bench_path = os.path.join(arguments.work, "bench.v")
    output_path = os.path.join(arguments.work, "scan_out.txt")
    if os.path.exists(output_path):
        os.remove(output_path)
    write_bench(bench_path, top, chains, cycles, holds, arguments.clock, arguments.scan_in,
                arguments.scan_out, os.path.abspath(pattern_path), os.path.abspath(output_path))
    image = os.path.join(arguments.work, "bench.vvp")
    sources = [bench_path, cell_path, *arguments.macro_model, *arguments.netlist]
    compile_time = run_tool(["iverilog", "-g2012", "-s", "scan_flush_bench", "-o", image, *sources],
                            os.path.join(arguments.work, "compile.log"), arguments.timeout)
    simulation_time = run_tool(["vvp", "-n", image], os.path.join(arguments.work, "simulation.log"),
                               arguments.timeout)
    summary.say(f"Compiled in {compile_time:.1f} s, shifted {cycles} cycles in {simulation_time:.1f} s")

    if not os.path.isfile(output_path):
        raise CheckError(f"the simulation wrote no {output_path}")
    with open(output_path) as handle:
        rows = [line.strip().lower() for line in handle if line.strip()]
    if len(rows) != cycles or any(len(row) != chains for row in rows):
        raise CheckError(f"{output_path}: expected {cycles} rows of {chains} bits")

    # Each chain against the netlist
    table = []
    for chain in range(chains):
        outputs = [row[chains - 1 - chain] for row in rows]
        found = measure(streams[chain], outputs, min(arguments.margin, 32))
        length, parity = expected.get(chain, (None, None))
        flushed_from = length if length is not None else (found[0] if found else 0)
        unknown = sum(1 for value in outputs[flushed_from:] if value not in "01")

        if found is None:
            problems.append(f"chain {chain}: scan_out never repeats the shifted pattern")
        elif length is not None and found != (length, parity):
            problems.append(f"chain {chain}: measured {found[0]} flops, inversion {found[1]}; "
                            f"netlist {length} flops, inversion {parity}")
        if found and found[0] > arguments.limit:
            problems.append(f"chain {chain}: measured {found[0]} flops, above the limit of {arguments.limit}")
        if unknown:
            problems.append(f"chain {chain}: {unknown} unknown values on scan_out after the flush")
        table.append((chain, length, parity, listed.get(chain), found, unknown))

    summary.say()
    summary.say("Lengths in flops; the report column counts the flops that the chain reports list.")
    summary.say()
    summary.say(f"{'chain':>5}  {'netlist':>7}  {'inverted':>8}  {'report':>6}  {'measured':>8}  {'inverted':>8}  {'unknown':>7}  result")
    for chain, length, parity, reported, found, unknown in table:
        failed = any(problem.startswith(f"chain {chain}:") for problem in problems)
        summary.say(f"{chain:>5}  {'-' if length is None else length:>7}  {'-' if parity is None else parity:>8}  "
                    f"{'-' if reported is None else reported:>6}  "
                    f"{found[0] if found else '-':>8}  {found[1] if found else '-':>8}  {unknown:>7}  "
                    f"{'FAIL' if failed else 'pass'}")


if __name__ == "__main__":
    sys.exit(main())
