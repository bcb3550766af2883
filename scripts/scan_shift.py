#!/usr/bin/env python3
"""Scan shift check of a level's netlist: chain file, netlist path, simulation bench and verdict.

scripts/scan_shift.sh runs it in two steps:

  scan_shift.py prepare ...   reads the level's chain file and netlist (and at the top the lane's), checks that the
                              chain file lists every chain that flow/<level>/config.mk gives the level, follows each
                              chain in the netlist from scan_out back to scan_in (counting the inversions), and writes
                              the bench, its stimulus and a plan for the verdict
  scan_shift.py judge ...     reads the scan_out samples of the simulation runs and gives one line per chain and a
                              summary; exit status 1 on any failure

A chain passes when, in every run, scan_out[K] equals scan_in[K] delayed by exactly the chain file's length, inverted
when the netlist path holds an odd number of inversions (one per SDFH flop and one per inverter), from the first
clock at which the first pattern bit can arrive to the last sample.

Unknown values are judged two ways. The two Verilator runs differ only in the random initial state of the netlist
(Verilator is two-state and gives every uninitialized variable a value from the seed), so a sample that depends on
the initial state differs between the runs, or from the expected value, and fails the chain; the check also fails if
the runs' first samples, which show the initial state, are the same. The Icarus run is four-state and uses the
platform's own models of the flops and clock gates, so an unknown value there shows as x and fails the chain.
"""

import argparse
import json
import os
import random
import re
import sys


class CheckError(Exception):
    """A problem that stops the whole check."""


# Netlist reading
#
# The netlists are flat structural Verilog written by OpenROAD (or Yosys): port and wire declarations, assign
# statements between single bits and cell instances with named connections.

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,:=#;]|\S")
MODULE = re.compile(r"\bmodule\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)(.*?)\bendmodule\b", re.S)
COMMENTS = re.compile(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)|`[^\n]*", re.S)


def plain_name(token):
    """An identifier as the database knows it: escaped identifiers lose their backslash."""
    return token[1:] if token.startswith("\\") else token


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.width = {}
        self.low = {}
        self.instances = {}
        self.assigns = []


def split_statements(tokens):
    statement = []
    for token in tokens:
        if token == ";":
            if statement:
                yield statement
            statement = []
        else:
            statement.append(token)
    if statement:
        yield statement


def parse_range(tokens, position):
    """[MSB:LSB] at tokens[position]; returns (width, low, next position)."""
    if position < len(tokens) and tokens[position] == "[":
        msb = int(tokens[position + 1])
        lsb = int(tokens[position + 3])
        if tokens[position + 2] != ":" or tokens[position + 4] != "]":
            raise CheckError("unparsed range " + " ".join(tokens[position:position + 5]))
        return abs(msb - lsb) + 1, min(msb, lsb), position + 5
    return 1, None, position


def parse_modules(text, source, ports_only=False):
    """All modules of a structural Verilog file; with ports_only, only their ports (for behavioral models)."""
    text = COMMENTS.sub(" ", text)
    modules = {}
    for match in MODULE.finditer(text):
        module = Module(plain_name(match.group(1)))
        tokens = TOKEN.findall(match.group(2))
        statements = split_statements(tokens)
        header = next(statements, [])
        ansi = any(token in ("input", "output", "inout") for token in header)
        if ansi:
            parse_declarations(module, header[1:-1], source)
        for statement in statements:
            keyword = statement[0]
            if keyword in ("input", "output", "inout"):
                parse_declarations(module, statement, source)
            elif ports_only:
                continue
            elif keyword in ("wire", "reg", "logic", "tri"):
                parse_declarations(module, statement, source)
            elif keyword == "assign":
                parse_assign(module, statement, source)
            elif keyword in ("timeunit", "timeprecision", "supply0", "supply1", "specify", "endspecify"):
                continue
            else:
                parse_instance(module, statement, source)
        modules[module.name] = module
    return modules


def parse_declarations(module, tokens, source):
    """input/output/wire declarations, one statement or an ANSI header; a range holds until the next keyword."""
    position = 0
    direction = None
    width, low = 1, None
    while position < len(tokens):
        token = tokens[position]
        if token in ("input", "output", "inout"):
            direction = token
            width, low = 1, None
            position += 1
        elif token in ("wire", "reg", "logic", "signed", "tri", ","):
            position += 1
        elif token == "[":
            width, low, position = parse_range(tokens, position)
        else:
            name = plain_name(token)
            position += 1
            module.width[name] = width
            module.low[name] = low
            if direction is not None:
                if name not in module.direction:
                    module.ports.append(name)
                module.direction[name] = direction


def bits_of(module, tokens, source):
    """Bits of an expression, most significant first: names, bit and part selects, constants, concatenations."""
    bits = []
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token in ("{", "}", ","):
            position += 1
            continue
        constant = re.fullmatch(r"(\d+)'([bBhHdDoO])([0-9a-fA-FxXzZ_]+)", token)
        if constant:
            bits.extend("const:" + digit for digit in constant_bits(constant, source))
            position += 1
            continue
        name = plain_name(token)
        position += 1
        if position < len(tokens) and tokens[position] == "[":
            if tokens[position + 2] == "]":
                bits.append(f"{name}[{int(tokens[position + 1])}]")
                position += 3
            elif tokens[position + 2] == ":" and tokens[position + 4] == "]":
                msb = int(tokens[position + 1])
                lsb = int(tokens[position + 3])
                step = -1 if msb >= lsb else 1
                bits.extend(f"{name}[{index}]" for index in range(msb, lsb + step, step))
                position += 5
            else:
                raise CheckError(f"{source}: unparsed select after {name}")
        elif module.width.get(name, 1) > 1 or module.low.get(name) is not None:
            low = module.low.get(name) or 0
            width = module.width[name]
            bits.extend(f"{name}[{index}]" for index in range(low + width - 1, low - 1, -1))
        else:
            bits.append(name)
    return bits


def constant_bits(constant, source):
    """Bits of a sized constant, most significant first, as 0, 1, x or z."""
    width = int(constant.group(1))
    base = constant.group(2).lower()
    digits = constant.group(3).replace("_", "").lower()
    if base == "d":
        if not digits.isdigit():
            raise CheckError(f"{source}: unparsed constant {constant.group(0)}")
        text = bin(int(digits))[2:]
    else:
        size = {"b": 1, "o": 3, "h": 4}[base]
        text = ""
        for digit in digits:
            if digit in "xz":
                text += digit * size
            else:
                text += format(int(digit, 16), f"0{size}b")
    return text.rjust(width, "0")[-width:]


def parse_assign(module, tokens, source):
    if "=" not in tokens:
        raise CheckError(f"{source}: unparsed assign {' '.join(tokens)}")
    equal = tokens.index("=")
    left = bits_of(module, tokens[1:equal], source)
    right = bits_of(module, tokens[equal + 1:], source)
    if len(left) != len(right):
        raise CheckError(f"{source}: assign of {len(right)} bits to {len(left)} bits")
    module.assigns.extend(zip(left, right))


def parse_instance(module, tokens, source):
    """CELL [#(...)] NAME ( .PIN(EXPR), ... )"""
    cell = plain_name(tokens[0])
    position = 1
    if tokens[position] == "#":
        depth = 0
        position += 1
        while True:
            if tokens[position] == "(":
                depth += 1
            elif tokens[position] == ")":
                depth -= 1
                if depth == 0:
                    position += 1
                    break
            position += 1
    name = plain_name(tokens[position])
    position += 1
    if tokens[position] != "(" or tokens[-1] != ")":
        raise CheckError(f"{source}: unparsed statement {' '.join(tokens[:8])}")
    body = tokens[position + 1:-1]
    pins = {}
    index = 0
    while index < len(body):
        if body[index] == ",":
            index += 1
            continue
        if body[index] != "." or body[index + 2] != "(":
            raise CheckError(f"{source}: instance {name}: positional or unparsed connection")
        pin = plain_name(body[index + 1])
        depth = 0
        end = index + 2
        while True:
            if body[end] == "(":
                depth += 1
            elif body[end] == ")":
                depth -= 1
                if depth == 0:
                    break
            end += 1
        pins[pin] = bits_of(module, body[index + 3:end], source)
        index = end + 1
    module.instances[name] = (cell, pins)


def read_verilog(path, ports_only=False):
    if not os.path.isfile(path):
        raise CheckError(f"missing file {path}")
    with open(path, encoding="utf-8", errors="replace") as handle:
        return parse_modules(handle.read(), path, ports_only)


# Cell pins
#
# Output pins of the platform's cells are read from its Verilog models; the sequential cells that the project
# models itself (scripts/scan_shift_cells.sv) are listed here.

OWN_CELL_OUTPUTS = {"SDFH": {"QN"}, "DFFHQN": {"QN"}, "ICG": {"GCLK"}}
VT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")


class Library:
    def __init__(self):
        self.outputs = {}
        self.inputs = {}

    def read_platform(self, paths):
        port_line = re.compile(r"^\s*(input|output)\s+([^;]+);", re.M)
        for path in paths:
            with open(path, encoding="utf-8", errors="replace") as handle:
                text = handle.read()
            for match in re.finditer(r"\bmodule\s+(\w+)\s*\(.*?\);(.*?)\bendmodule", text, re.S):
                base = VT_SUFFIX.sub("", match.group(1))
                outputs = set()
                inputs = set()
                for declaration in port_line.finditer(match.group(2)):
                    names = {name.strip() for name in declaration.group(2).split(",")}
                    (outputs if declaration.group(1) == "output" else inputs).update(names)
                self.outputs[base] = outputs
                self.inputs[base] = inputs

    def add_module(self, module):
        self.outputs[module.name] = {port for port in module.ports if module.direction[port] == "output"}
        self.inputs[module.name] = {port for port in module.ports if module.direction[port] != "output"}

    def output_pins(self, cell):
        base = VT_SUFFIX.sub("", cell)
        for prefix, pins in OWN_CELL_OUTPUTS.items():
            if re.fullmatch(prefix + r"x\d+", base):
                return pins
        if base in self.outputs:
            return self.outputs[base]
        if cell in self.outputs:
            return self.outputs[cell]
        return None


def cell_kind(cell):
    base = VT_SUFFIX.sub("", cell)
    for kind in ("SDFH", "DFFHQN", "BUF", "INV", "HB", "ICG", "TIELO", "TIEHI"):
        if base.startswith(kind):
            return kind
    return base


# Netlist graph


class Graph:
    """Drivers of a module's nets, with assign statements merged."""

    def __init__(self, module, library, source):
        self.module = module
        self.source = source
        self.parent = {}
        for left, right in module.assigns:
            self.union(left, right)
        self.drivers = {}
        self.loads = {}
        self.unknown_cells = set()
        for name, (cell, pins) in module.instances.items():
            outputs = library.output_pins(cell)
            if outputs is None:
                self.unknown_cells.add(cell)
                outputs = set()
            for pin, bits in pins.items():
                for index, bit in enumerate(reversed(bits)):
                    pin_bit = pin if len(bits) == 1 else f"{pin}[{index}]"
                    net = self.find(bit)
                    if pin in outputs:
                        self.drivers.setdefault(net, []).append((name, pin_bit))
                    else:
                        self.loads.setdefault(net, []).append((name, pin_bit))
        self.input_ports = {}
        for port in module.ports:
            if module.direction[port] != "input":
                continue
            for bit in self.port_bits(port):
                self.input_ports.setdefault(self.find(bit), []).append(bit)

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(bit, bit) != root:
            self.parent[bit], bit = root, self.parent[bit]
        return root

    def union(self, left, right):
        left = self.find(left)
        right = self.find(right)
        if left != right:
            # Constants stay roots, so a tied net is known by its constant
            if left.startswith("const:"):
                left, right = right, left
            self.parent[left] = right

    def port_bits(self, port):
        width = self.module.width.get(port, 1)
        low = self.module.low.get(port)
        if low is None:
            return [port]
        return [f"{port}[{index}]" for index in range(low, low + width)]

    def pin_net(self, instance, pin_bit):
        cell, pins = self.module.instances[instance]
        match = re.fullmatch(r"(.+)\[(\d+)\]", pin_bit)
        if pin_bit in pins:
            bits = pins[pin_bit]
            if not bits:
                return None
            if len(bits) != 1:
                raise CheckError(f"{self.source}: {instance}/{pin_bit} is {len(bits)} bits")
            return self.find(bits[0])
        if match and match.group(1) in pins:
            bits = pins[match.group(1)]
            index = int(match.group(2))
            if index >= len(bits):
                return None
            return self.find(bits[len(bits) - 1 - index])
        return None


class Path:
    def __init__(self):
        self.flops = []
        self.inversions = 0
        self.buffers = 0
        self.inverters = 0
        self.lanes = []
        self.error = None


def trace_chain(graph, scan_in, scan_out, lane_paths=None):
    """Follow a chain from its scan_out port back to scan_in through buffers, inverters and SDFH flops (and, at the
    top, through the lane macros' own chains). Returns the path from scan_in to scan_out."""
    path = Path()
    flops = []
    net = graph.find(scan_out)
    seen = set()
    while True:
        if net in seen:
            path.error = f"loop at net {net}"
            return path
        seen.add(net)
        if net.startswith("const:"):
            path.error = f"tied to {net[6:]}"
            return path
        if net in graph.input_ports:
            ports = graph.input_ports[net]
            if scan_in in ports:
                break
            path.error = f"reaches input {ports[0]}, not {scan_in}"
            return path
        drivers = graph.drivers.get(net, [])
        if not drivers:
            path.error = f"net {net} has no driver"
            return path
        if len(drivers) > 1:
            path.error = f"net {net} has {len(drivers)} drivers"
            return path
        instance, pin = drivers[0]
        cell = graph.module.instances[instance][0]
        kind = cell_kind(cell)
        if kind in ("BUF", "HB"):
            path.buffers += 1
            source = graph.pin_net(instance, "A")
        elif kind == "INV":
            path.inverters += 1
            path.inversions += 1
            source = graph.pin_net(instance, "A")
        elif kind == "SDFH" and pin == "QN":
            path.inversions += 1
            flops.append(instance)
            source = graph.pin_net(instance, "SI")
        elif lane_paths is not None and cell in lane_paths and re.fullmatch(r"scan_out\[\d+\]", pin):
            index = int(re.search(r"\d+", pin).group())
            inner = lane_paths[cell].get(index)
            if inner is None or inner.error:
                path.error = f"{instance}: lane chain {index} has no path"
                return path
            path.inversions += inner.inversions
            path.buffers += inner.buffers
            path.inverters += inner.inverters
            flops.extend(f"{instance}/{flop}" for flop in reversed(inner.flops))
            path.lanes.append((instance, index))
            source = graph.pin_net(instance, f"scan_in[{index}]")
        else:
            path.error = f"{instance} ({cell}) pin {pin} is on the path"
            return path
        if source is None:
            path.error = f"{instance} ({cell}) has no input net on the path"
            return path
        net = source
    path.flops = list(reversed(flops))
    return path


# Chain file


def database_name(text):
    """An instance name of a report as the netlist writes it: without the backslashes before brackets."""
    return text.replace("\\[", "[").replace("\\]", "]")


def read_config_chains(config_path):
    """SCAN_CHAINS and SCAN_MAX_LENGTH of a level's config.mk."""
    if not os.path.isfile(config_path):
        raise CheckError(f"missing file {config_path}")
    settings = {}
    with open(config_path, encoding="utf-8") as handle:
        for line in handle:
            match = re.match(r"\s*export\s+(SCAN_CHAINS|SCAN_MAX_LENGTH)\s*=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    if "SCAN_CHAINS" not in settings or "SCAN_MAX_LENGTH" not in settings:
        raise CheckError(f"{config_path}: no SCAN_CHAINS or SCAN_MAX_LENGTH")
    domains = {}
    for word in settings["SCAN_CHAINS"].split():
        match = re.fullmatch(r"(\w+):(\d+)-(\d+)", word)
        if not match:
            raise CheckError(f"{config_path}: SCAN_CHAINS word {word} is not DOMAIN:FIRST-LAST")
        for index in range(int(match.group(2)), int(match.group(3)) + 1):
            domains[index] = match.group(1)
    return domains, int(settings["SCAN_MAX_LENGTH"])


def read_chain_file(path):
    """{index: (domain, length, [flops])} and a list of problems."""
    if not os.path.isfile(path):
        raise CheckError(f"missing file {path}")
    chains = {}
    problems = []
    current = None
    with open(path, encoding="utf-8") as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            match = re.fullmatch(r"chain\s+scan_in\[(\d+)\]\s+scan_out\[(\d+)\]\s+(\w+)\s+(\d+)", text)
            if match:
                index = int(match.group(1))
                if int(match.group(2)) != index:
                    problems.append(f"line {number}: scan_in[{index}] ends at scan_out[{match.group(2)}]")
                if index in chains:
                    problems.append(f"line {number}: chain {index} listed twice")
                current = index
                chains[index] = (match.group(3), int(match.group(4)), [])
                continue
            if line[:1].isspace() and current is not None and len(text.split()) == 1:
                # The database escapes the brackets of bus bits inside a name; the netlist does not
                chains[current][2].append(database_name(text))
                continue
            raise CheckError(f"{path} line {number}: unparsed line '{text}'")
    for index, (domain, length, flops) in chains.items():
        if len(flops) != length:
            problems.append(f"chain {index}: {length} flops announced, {len(flops)} listed")
    return chains, problems


def check_chain_file(chains, problems, domains, max_length, label):
    """Problems of a chain file against the level's configuration, by chain index (None for the file as a whole)."""
    found = {}
    for problem in problems:
        match = re.match(r"chain (\d+):", problem)
        found.setdefault(int(match.group(1)) if match else None, []).append(f"{label}: {problem}")
    for index, domain in domains.items():
        if index not in chains:
            found.setdefault(index, []).append(f"{label}: chain {index} missing from the chain file")
        elif chains[index][0] != domain:
            found.setdefault(index, []).append(f"{label}: chain {index} is in domain {chains[index][0]}, not {domain}")
        elif chains[index][1] > max_length:
            found.setdefault(index, []).append(f"{label}: chain {index} is {chains[index][1]} long, over {max_length}")
    for index in chains:
        if index not in domains:
            found.setdefault(None, []).append(f"{label}: chain {index} is not in the level's SCAN_CHAINS")
    owner = {}
    for index, (_, _, flops) in chains.items():
        for flop in flops:
            if flop in owner:
                found.setdefault(index, []).append(f"{label}: {flop} is also in chain {owner[flop]}")
            owner[flop] = index
    return found


def read_excluded(path):
    if not os.path.isfile(path):
        raise CheckError(f"missing file {path}")
    names = set()
    with open(path, encoding="utf-8") as handle:
        for line in handle:
            text = line.strip()
            if text and not text.startswith("#"):
                names.add(database_name(text))
    return names


def check_flop_coverage(graph, paths, excluded, label):
    """Every SDFH flop of the netlist on one chain, every plain flop listed as excluded."""
    problems = []
    on_chain = set()
    for path in paths.values():
        on_chain.update(flop for flop in path.flops if "/" not in flop)
    scan = []
    plain = []
    for name, (cell, _) in graph.module.instances.items():
        kind = cell_kind(cell)
        if kind == "SDFH":
            scan.append(name)
        elif kind == "DFFHQN" or re.match(r"(DFF|DHL|DLL|SDFL)", VT_SUFFIX.sub("", cell)):
            plain.append(name)
    missing = [name for name in scan if name not in on_chain]
    if missing:
        problems.append(f"{label}: {len(missing)} scan flops on no chain, first {missing[0]}")
    unlisted = [name for name in plain if name not in excluded]
    if unlisted:
        problems.append(f"{label}: {len(unlisted)} plain flops not in scan_excluded.txt, first {unlisted[0]}")
    listed_on_chain = [name for name in excluded if name in on_chain]
    if listed_on_chain:
        problems.append(f"{label}: {len(listed_on_chain)} excluded flops on a chain, first {listed_on_chain[0]}")
    return problems, len(scan), len(plain)


# Bench


def write_bench(module, cycles, work):
    """The bench: scan_mode and scan_en high, scan_clk at 10 ns, every other input low except resets (high, as
    resets are active low), the stimulus from a file, and one line of scan_out samples a clock, in binary."""
    width = module.width["scan_in"]
    lines = [
        "// Scan shift bench, written by scripts/scan_shift.py for this run",
        "`timescale 1ns/1ps",
        "module scan_shift_bench;",
        f"  localparam int CYCLES = {cycles};",
        f"  logic [{width - 1}:0] stimulus [CYCLES];",
        "  string samples_file;",
        "  integer samples;",
    ]
    connections = []
    for port in module.ports:
        direction = module.direction[port]
        port_width = module.width.get(port, 1)
        low = module.low.get(port)
        declared = f"[{low + port_width - 1}:{low}] " if low is not None else ""
        if direction == "output":
            lines.append(f"  wire {declared}{port};")
        elif port in ("scan_mode", "scan_en"):
            lines.append(f"  logic {declared}{port} = 1'b1;")
        elif port == "scan_clk" or port == "scan_in":
            lines.append(f"  logic {declared}{port} = '0;")
        elif re.search(r"rst_n", port):
            lines.append(f"  logic {declared}{port} = '1;")
        else:
            lines.append(f"  logic {declared}{port} = '0;")
        connections.append(f"    .{port}({port})")
    lines.append(f"  {module.name} u_dut (")
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines += [
        "  initial begin",
        "    if (!$value$plusargs(\"samples=%s\", samples_file))",
        "      $fatal(1, \"no +samples=FILE\");",
        f"    $readmemh(\"{os.path.join(work, 'stimulus.hex')}\", stimulus);",
        "    samples = $fopen(samples_file, \"w\");",
        "    if (samples == 0)",
        "      $fatal(1, \"cannot write %s\", samples_file);",
        "    #20;",
        "    for (int cycle = 0; cycle < CYCLES; cycle++) begin",
        "      scan_in = stimulus[cycle];",
        "      #4;",
        "      $fwrite(samples, \"%b\\n\", scan_out);",
        "      #1;",
        "      scan_clk = 1'b1;",
        "      #5;",
        "      scan_clk = 1'b0;",
        "    end",
        "    $fclose(samples);",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    with open(os.path.join(work, "scan_shift_bench.sv"), "w", encoding="utf-8") as handle:
        handle.write("\n".join(lines) + "\n")


def write_stimulus(width, cycles, seed, work):
    """One pseudo-random bit a chain a clock, fixed by the seed, so every run shifts the same patterns."""
    generator = random.Random(seed)
    words = [generator.getrandbits(width) for _ in range(cycles)]
    digits = (width + 3) // 4
    with open(os.path.join(work, "stimulus.hex"), "w", encoding="utf-8") as handle:
        for word in words:
            handle.write(f"{word:0{digits}x}\n")
    return words


# Steps


def prepare(arguments):
    level = arguments.level
    work = os.path.abspath(arguments.work)
    library = Library()
    library.read_platform(arguments.cell_models)
    for path in arguments.macro_models:
        for module in read_verilog(path, ports_only=True).values():
            library.add_module(module)

    domains, max_length = read_config_chains(arguments.config)
    chains, problems = read_chain_file(arguments.chains)
    chain_problems = check_chain_file(chains, problems, domains, max_length, f"{level} chain file")
    excluded = read_excluded(arguments.excluded)

    modules = read_verilog(arguments.netlist)
    if level not in modules:
        raise CheckError(f"{arguments.netlist}: no module {level}")
    top = modules[level]
    for port in ("scan_in", "scan_out", "scan_en", "scan_mode", "scan_clk"):
        if port not in top.direction:
            raise CheckError(f"{arguments.netlist}: module {level} has no port {port}")

    lane_paths = None
    lane_chains = {}
    expected = dict(domains)
    sources = {index: "own" for index in domains}
    if level == "tracker":
        lane_domains, lane_max = read_config_chains(arguments.lane_config)
        lane_chains, lane_problems = read_chain_file(arguments.lane_chains)
        lane_found = check_chain_file(lane_chains, lane_problems, lane_domains, lane_max, "lane chain file")
        lane_modules = read_verilog(arguments.lane_netlist)
        if "lane" not in lane_modules:
            raise CheckError(f"{arguments.lane_netlist}: no module lane")
        lane = lane_modules["lane"]
        library.add_module(lane)
        lane_graph = Graph(lane, library, arguments.lane_netlist)
        if lane_graph.unknown_cells:
            raise CheckError(f"{arguments.lane_netlist}: cells without a model: {sorted(lane_graph.unknown_cells)}")
        lane_traces = {
            index: trace_chain(lane_graph, f"scan_in[{index}]", f"scan_out[{index}]") for index in lane_domains
        }
        lane_paths = {"lane": lane_traces}
        lane_count = min(domains) // len(lane_domains)
        for lane_index in range(lane_count):
            for chain in lane_domains:
                index = lane_index * len(lane_domains) + chain
                expected[index] = lane_domains[chain]
                sources[index] = (f"u_lane{lane_index}", chain)
                for problem in lane_found.get(chain, []):
                    chain_problems.setdefault(index, []).append(problem)
        for problem in lane_found.get(None, []):
            chain_problems.setdefault(None, []).append(problem)

    graph = Graph(top, library, arguments.netlist)
    if graph.unknown_cells:
        raise CheckError(f"{arguments.netlist}: cells without a model: {sorted(graph.unknown_cells)}")
    width = top.width["scan_in"]
    if top.width["scan_out"] != width or width != len(expected) or sorted(expected) != list(range(width)):
        raise CheckError(f"{arguments.netlist}: scan ports are {width} bits, the level has {len(expected)} chains")

    plan = {"level": level, "netlist": arguments.netlist, "chain_file": arguments.chains, "chains": [],
            "problems": list(chain_problems.get(None, []))}
    paths = {}
    for index in sorted(expected):
        path = trace_chain(graph, f"scan_in[{index}]", f"scan_out[{index}]", lane_paths)
        paths[index] = path
        source = sources[index]
        reasons = list(chain_problems.get(index, []))
        if source == "own":
            domain, length, listed = chains.get(index, (expected[index], None, []))
        else:
            instance, lane_chain = source
            domain, length, lane_listed = lane_chains.get(lane_chain, (expected[index], None, []))
            listed = [f"{instance}/{flop}" for flop in lane_listed]
            if not path.error and path.lanes != [(instance, lane_chain)]:
                reasons.append(f"netlist: the path runs through {path.lanes}, "
                               f"not {instance} chain {lane_chain}")
        if path.error:
            reasons.append(f"netlist: {path.error}")
        elif length is not None and path.flops != listed:
            position = next((i for i, (a, b) in enumerate(zip(path.flops, listed)) if a != b),
                            min(len(path.flops), len(listed)))
            reasons.append(f"netlist: {len(path.flops)} flops on the path against {len(listed)} in the chain file, "
                           f"first difference at position {position}")
        plan["chains"].append({
            "index": index,
            "domain": domain,
            "length": length,
            "netlist_flops": len(path.flops),
            "inversions": None if path.error else path.inversions,
            "buffers": path.buffers,
            "inverters": path.inverters,
            "reasons": reasons,
        })

    coverage, scan_count, plain_count = check_flop_coverage(
        graph, {k: p for k, p in paths.items() if sources[k] == "own"}, excluded, level)
    plan["problems"] += coverage
    plan["scan_flops"] = scan_count
    plan["plain_flops"] = plain_count
    lengths = [chain["length"] or 0 for chain in plan["chains"]] + [chain["netlist_flops"] for chain in plan["chains"]]
    cycles = max(lengths) + 64 + 16
    plan["cycles"] = cycles
    plan["seed"] = arguments.seed
    os.makedirs(work, exist_ok=True)
    words = write_stimulus(width, cycles, arguments.seed, work)
    plan["stimulus"] = [f"{word:x}" for word in words]
    write_bench(top, cycles, work)
    with open(os.path.join(work, "plan.json"), "w", encoding="utf-8") as handle:
        json.dump(plan, handle)
    print(f"scan shift: {level}: {len(expected)} chains, {scan_count} scan flops, {plain_count} plain flops, "
          f"{cycles} clocks")
    return 0


def read_samples(path, width, cycles):
    """scan_out samples, one binary line a clock, most significant bit first; unknown bits (x or z, which only a
    four-state simulator shows) are kept as -1."""
    if not os.path.isfile(path):
        raise CheckError(f"missing samples {path}")
    samples = []
    values = {"0": 0, "1": 1, "x": -1, "z": -1}
    with open(path, encoding="utf-8") as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip().lower()
            if len(text) != width or not re.fullmatch(r"[01xz]+", text):
                raise CheckError(f"{path} line {number}: unparsed sample '{text}'")
            samples.append([values[digit] for digit in reversed(text)])
    if len(samples) != cycles:
        raise CheckError(f"{path}: {len(samples)} samples, {cycles} expected")
    return samples


def find_shift(inputs, outputs, window):
    """Every (delay, polarity) under which outputs equal the delayed inputs for at least `window` samples."""
    found = []
    cycles = len(inputs)
    for delay in range(0, cycles - window + 1):
        for polarity in (0, 1):
            if all(outputs[t] == inputs[t - delay] ^ polarity for t in range(delay, cycles)):
                found.append((delay, polarity))
    return found


def judge(arguments):
    with open(arguments.plan, encoding="utf-8") as handle:
        plan = json.load(handle)
    cycles = plan["cycles"]
    words = [int(word, 16) for word in plan["stimulus"]]
    width = len(plan["chains"])
    runs = [read_samples(path, width, cycles) for path in arguments.samples]
    two_state_runs = len(runs)
    runs += [read_samples(path, width, cycles) for path in arguments.four_state_samples]
    failures = 0
    differing_before_fill = False
    print(f"scan shift: {plan['level']}: netlist {plan['netlist']}")
    for chain in plan["chains"]:
        index = chain["index"]
        inputs = [(word >> index) & 1 for word in words]
        reasons = list(chain["reasons"])
        length = chain["length"]
        expected_polarity = None if chain["inversions"] is None else chain["inversions"] % 2
        results = []
        unknown = False
        # Unknown values count from the clock at which the longer of the listed chain and the netlist path is full
        filled = max(length or 0, chain["netlist_flops"])
        for run in runs:
            outputs = [sample[index] for sample in run]
            if any(bit < 0 for bit in outputs[filled:]):
                unknown = True
            results.append(find_shift(inputs, outputs, 64))
        if unknown:
            reasons.append("unknown value on scan_out after the chain is filled")
        if two_state_runs > 1 and length:
            early = [[sample[index] for sample in run[:length]] for run in runs[:two_state_runs]]
            if any(values != early[0] for values in early[1:]):
                differing_before_fill = True
        if any(result != results[0] for result in results[1:]):
            reasons.append(f"runs disagree: {results}")
        found = results[0]
        if not found:
            found_text = "none"
            polarity_text = "none"
            reasons.append("scan_out is not a delayed copy of scan_in")
        elif len(found) > 1:
            found_text = ",".join(str(delay) for delay, _ in found)
            polarity_text = "ambiguous"
            reasons.append("more than one delay fits")
        else:
            delay, polarity = found[0]
            found_text = str(delay)
            polarity_text = "inverted" if polarity else "true"
            if length is not None and delay != length:
                reasons.append(f"shifts in {delay} clocks, the chain file says {length}")
            if expected_polarity is None:
                reasons.append("polarity cannot be judged without a netlist path")
            elif polarity != expected_polarity:
                reasons.append(f"polarity {polarity_text}, the path holds {chain['inversions']} inversions")
        verdict = "FAIL" if reasons else "PASS"
        failures += bool(reasons)
        inversions = "unknown" if chain["inversions"] is None else chain["inversions"]
        listed = "missing" if length is None else length
        print(f"{verdict} chain {index} scan_in[{index}] -> scan_out[{index}] {chain['domain']}: "
              f"length {found_text} (chain file {listed}, netlist path {chain['netlist_flops']} flops), "
              f"polarity {polarity_text} (inversions {inversions}, inverters {chain['inverters']}, "
              f"buffers {chain['buffers']})" + ("; " + "; ".join(reasons) if reasons else ""))
    problems = list(plan["problems"])
    if two_state_runs < 2:
        problems.append("fewer than two two-state runs, unknown values cannot be judged")
    elif not differing_before_fill:
        problems.append("the runs' initial states did not differ, unknown values cannot be judged")
    for problem in problems:
        print(f"FAIL {problem}")
    passed = width - failures
    print(f"scan shift: {plan['level']}: {plan['scan_flops']} scan flops in {width} chains, {cycles} clocks, "
          f"{two_state_runs} two-state runs, {len(runs) - two_state_runs} four-state runs")
    print(f"{passed} passed, {failures + len(problems)} failed")
    return 1 if failures or problems else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    steps = parser.add_subparsers(dest="step", required=True)
    step = steps.add_parser("prepare")
    step.add_argument("--level", required=True, choices=["lane", "tracker"])
    step.add_argument("--netlist", required=True)
    step.add_argument("--chains", required=True)
    step.add_argument("--excluded", required=True)
    step.add_argument("--config", required=True)
    step.add_argument("--lane-netlist")
    step.add_argument("--lane-chains")
    step.add_argument("--lane-config")
    step.add_argument("--cell-models", nargs="+", required=True)
    step.add_argument("--macro-models", nargs="*", default=[])
    step.add_argument("--seed", type=int, default=1)
    step.add_argument("--work", required=True)
    step = steps.add_parser("judge")
    step.add_argument("--plan", required=True)
    step.add_argument("--samples", nargs="+", required=True, help="samples of the two-state (Verilator) runs")
    step.add_argument("--four-state-samples", nargs="*", default=[], help="samples of the four-state (Icarus) run")
    arguments = parser.parse_args()
    try:
        if arguments.step == "prepare":
            return prepare(arguments)
        return judge(arguments)
    except CheckError as error:
        print(f"FAIL scan shift: {error}")
        print("0 passed, 1 failed")
        return 1


if __name__ == "__main__":
    sys.exit(main())
