#!/usr/bin/env python3
"""Cell models from Liberty and scan chain tracing for the flat shift simulation."""

import argparse
import gzip
import re
import sys
from collections import defaultdict


# Liberty reading

def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.functions = {}
        self.state = None
        self.sequential = False


def read_liberty(paths, wanted):
    """Pins, directions, functions and flop state of the wanted cells."""
    cells = {}
    group_pattern = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{")
    attribute_pattern = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')
    for path in paths:
        with open_text(path) as lib:
            stack = []
            cell = None
            pin = None
            for line in lib:
                group = group_pattern.match(line)
                if group:
                    kind, name = group.group(1), group.group(2).strip().strip('"')
                    stack.append(kind)
                    if kind == "cell" and len(stack) == 2:
                        cell = Cell(name) if name in wanted and name not in cells else None
                    elif cell and kind in ("pin", "pg_pin") and len(stack) == 3:
                        pin = name if kind == "pin" else None
                    elif cell and kind == "ff" and len(stack) == 3:
                        cell.state = {"vars": [v.strip() for v in name.split(",")]}
                    elif cell and kind in ("latch", "statetable") and len(stack) == 3:
                        cell.sequential = True
                    line = line[group.end():]
                attribute = attribute_pattern.match(line)
                if cell and attribute:
                    key, value = attribute.group(1), attribute.group(2).strip()
                    if len(stack) == 3 and stack[2] == "pin" and pin:
                        if key == "direction":
                            cell.pins[pin] = value
                        elif key == "function":
                            cell.functions[pin] = value
                    elif len(stack) == 3 and stack[2] == "ff":
                        cell.state[key] = value
                closing = line.count("}") - line.count("{")
                for _ in range(max(closing, 0)):
                    kind = stack.pop()
                    if kind == "cell" and len(stack) == 1 and cell:
                        cells[cell.name] = cell
                        cell = None
                    elif kind == "pin" and len(stack) == 2:
                        pin = None
    return cells


# Boolean functions
# Liberty writes ! or a trailing ' for not, * & or a space for and, + | for or, ^ for xor.

def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            node = ("not", primary())
        elif token == "(":
            node = disjunction()
            take()
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("var", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def exclusive():
        node = primary()
        while peek() == "^":
            take()
            node = ("xor", node, primary())
        return node

    def conjunction():
        node = exclusive()
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, exclusive())
        return node

    def disjunction():
        node = conjunction()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, conjunction())
        return node

    return disjunction()


def to_verilog(node):
    kind = node[0]
    if kind == "var":
        return node[1]
    if kind == "const":
        return "1'b%d" % node[1]
    if kind == "not":
        return "~" + to_verilog(node[1])
    operator = {"and": " & ", "or": " | ", "xor": " ^ "}[kind]
    return "(" + to_verilog(node[1]) + operator + to_verilog(node[2]) + ")"


def evaluate(node, values):
    kind = node[0]
    if kind == "var":
        return values[node[1]]
    if kind == "const":
        return node[1]
    if kind == "not":
        return 1 - evaluate(node[1], values)
    left, right = evaluate(node[1], values), evaluate(node[2], values)
    return {"and": left & right, "or": left | right, "xor": left ^ right}[kind]


# Structural Verilog reading

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bdhoBDHO][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S",
                   re.S)


class Instance:
    def __init__(self, master, name):
        self.master = master
        self.name = name
        self.pins = {}


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.assigns = []


def read_netlists(paths):
    modules = {}
    for path in paths:
        with open(path) as source:
            tokens = [t for t in TOKEN.findall(source.read()) if not t.startswith(("//", "/*"))]
        statements = []
        start = 0
        for index, token in enumerate(tokens):
            if token == ";":
                statements.append(tokens[start:index])
                start = index + 1
        statements.append(tokens[start:])
        module = None
        for statement in statements:
            if not statement:
                continue
            if statement[0] == "endmodule":
                module = None
                statement = statement[1:]
                if not statement:
                    continue
            head = statement[0]
            if head == "module":
                module = Module(statement[1])
                modules[module.name] = module
            elif head in ("input", "output", "inout", "wire"):
                rest = statement[1:]
                width = None
                if rest and rest[0] == "[":
                    width = (int(rest[1]), int(rest[3]))
                    rest = rest[5:]
                for name in rest:
                    if name == ",":
                        continue
                    if width:
                        module.widths[name] = width
                    if head != "wire":
                        module.ports[name] = head
            elif head == "assign":
                equals = statement.index("=")
                module.assigns.append((bits_of(module, statement[1:equals]), bits_of(module, statement[equals + 1:])))
            elif module is not None and len(statement) > 2 and statement[2] == "(":
                instance = Instance(statement[0], statement[1])
                index = 3
                while index < len(statement):
                    if statement[index] == ".":
                        pin = statement[index + 1]
                        depth = 0
                        close = index + 2
                        while True:
                            if statement[close] == "(":
                                depth += 1
                            elif statement[close] == ")":
                                depth -= 1
                                if depth == 0:
                                    break
                            close += 1
                        instance.pins[pin] = bits_of(module, statement[index + 3:close])
                        index = close
                    index += 1
                module.instances.append(instance)
    return modules


def bits_of(module, tokens):
    """Bits of a connection, most significant first; constants as '1'b0' and '1'b1'."""
    tokens = [t for t in tokens if t not in ("{", "}")]
    bits = []
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == ",":
            index += 1
            continue
        if "'" in token:
            size, value = token.split("'")
            base = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]
            number = int(value[1:].replace("_", ""), base)
            bits += ["1'b%d" % ((number >> b) & 1) for b in reversed(range(int(size)))]
            index += 1
            continue
        if index + 1 < len(tokens) and tokens[index + 1] == "[":
            if tokens[index + 3] == ":":
                high, low = int(tokens[index + 2]), int(tokens[index + 4])
                bits += ["%s[%d]" % (token, b) for b in range(high, low - 1, -1 if high >= low else 1)]
                index += 6
            else:
                bits.append("%s[%s]" % (token, tokens[index + 2]))
                index += 4
            continue
        if token in module.widths:
            high, low = module.widths[token]
            bits += ["%s[%d]" % (token, b) for b in range(high, low - 1, -1 if high >= low else 1)]
        else:
            bits.append(token)
        index += 1
    return bits


def port_bits(module, name):
    if name in module.widths:
        high, low = module.widths[name]
        return ["%s[%d]" % (name, b) for b in range(high, low - 1, -1 if high >= low else 1)]
    return [name]


def read_macro_ports(paths):
    """Port directions of the behavioural macro models (ANSI headers)."""
    ports = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"module\s+(\w+)\s*(?:#\s*\(.*?\)\s*)?\((.*?)\);", text, re.S):
            directions = {}
            for port in re.finditer(r"(input|output|inout)\s+(?:wire\s+|reg\s+|logic\s+)?(?:\[[^\]]*\]\s*)?(\w+)",
                                    match.group(2)):
                directions[port.group(2)] = port.group(1)
            ports[match.group(1)] = directions
    return ports


# Cell models

def write_models(cells, used, path):
    lines = ["`timescale 1ns/1ps", ""]
    for name in sorted(used):
        cell = cells.get(name)
        if cell is None:
            lines += ["module %s ();" % name, "endmodule", ""]
            continue
        ports = ", ".join("%s %s" % ("output" if d == "output" else "input", p)
                          for p, d in cell.pins.items() if d in ("input", "output"))
        lines.append("module %s (%s);" % (name, ports))
        # Non-blocking updates keep the shift order with clock buffers of no delay. Only a clean
        # 0 to 1 edge loads the state. An edge through X, as from a clock gate with an unknown
        # enable, makes the state X where the next state differs, since posedge alone would
        # shift such flops as if clocked. The last clock value starts at 0 because a clock that
        # is low from time 0 may give no event before its first edge.
        if cell.state:
            state, complement = cell.state["vars"]
            clock = to_verilog(parse_function(cell.state["clocked_on"]))
            next_state = to_verilog(parse_function(cell.state["next_state"]))
            lines.append("  reg %s;" % state)
            lines.append("  reg last_clock = 1'b0;")
            lines.append("  wire %s = ~%s;" % (complement, state))
            lines.append("  always @(%s) begin" % clock)
            lines.append("    if (last_clock === 1'b0 && %s === 1'b1)" % clock)
            lines.append("      %s <= %s;" % (state, next_state))
            lines.append("    else if (last_clock !== 1'b1 && %s !== 1'b0 && %s !== (%s))" % (clock, state, next_state))
            lines.append("      %s <= 1'bx;" % state)
            lines.append("    last_clock = %s;" % clock)
            lines.append("  end")
        for pin, function in cell.functions.items():
            if cell.pins.get(pin) == "output":
                lines.append("  assign %s = %s;" % (pin, to_verilog(parse_function(function))))
        lines += ["endmodule", ""]
    with open(path, "w") as out:
        out.write("\n".join(lines))


def used_cells(modules, known):
    used = set()
    for module in modules.values():
        for instance in module.instances:
            if instance.master not in modules and instance.master not in known:
                used.add(instance.master)
    return used


def check_cells(modules, cells, used):
    for name in sorted(used - set(cells)):
        if any(i.pins for m in modules.values() for i in m.instances if i.master == name):
            sys.exit("error: no Liberty function for %s" % name)
    for name, cell in cells.items():
        if (cell.sequential and not cell.state) or (cell.state and {"clear", "preset"} & set(cell.state)):
            sys.exit("error: %s is a latch, a state table or a flop with a reset; give it a model file" % name)


# Chain tracing

class Level:
    """Connectivity of one module: loads and drivers of each net bit."""

    def __init__(self, module, directions):
        self.module = module
        self.alias = {}
        for left, right in module.assigns:
            for a, b in zip(left, right):
                self.join(a, b)
        self.loads = defaultdict(list)
        self.drivers = defaultdict(list)
        for instance in module.instances:
            pins = directions(instance.master)
            for pin, bits in instance.pins.items():
                direction = pins.get(pin)
                for position, bit in enumerate(bits):
                    entry = (instance, pin, len(bits) - 1 - position)
                    if direction == "output":
                        self.drivers[self.net(bit)].append(entry)
                    elif direction == "input":
                        self.loads[self.net(bit)].append(entry)
        self.outputs = {}
        self.inputs = {}
        for name, direction in module.ports.items():
            for bit in port_bits(module, name):
                if direction == "output":
                    self.outputs.setdefault(self.net(bit), []).append(bit)
                else:
                    self.inputs[self.net(bit)] = bit

    def net(self, bit):
        while bit in self.alias:
            bit = self.alias[bit]
        return bit

    def join(self, a, b):
        a, b = self.net(a), self.net(b)
        if a != b:
            self.alias[a] = b

    def pin_net(self, instance, pin, index=0):
        bits = instance.pins.get(pin, [])
        return self.net(bits[len(bits) - 1 - index]) if bits else None


class Tracer:
    def __init__(self, modules, cells, macros, top, block, scan_out):
        self.scan_out = scan_out
        self.cells = cells
        self.macros = macros
        self.modules = modules
        self.block = block
        self.levels = {name: Level(modules[name], self.directions) for name in (top, block) if name}
        self.errors = []
        self.block_chains = {}
        self.flop_inversion = {}

    def directions(self, master):
        if master in self.cells:
            return self.cells[master].pins
        if master in self.macros:
            return self.macros[master]
        if master in self.modules:
            return self.modules[master].ports
        return {}

    def through(self, master):
        """Inversion of a buffer or inverter from A to Y, else None."""
        cell = self.cells.get(master)
        if not cell or cell.state or set(cell.pins) != {"A", "Y"}:
            return None
        function = parse_function(cell.functions["Y"])
        low, high = evaluate(function, {"A": 0}), evaluate(function, {"A": 1})
        return None if low == high else low

    def scan_flop(self, master):
        """Inversion from SI to the flop's output pin with SE high, or None if no scan flop."""
        if master in self.flop_inversion:
            return self.flop_inversion[master]
        cell = self.cells.get(master)
        result = None
        if cell and cell.state and {"SI", "SE", "D"} <= set(cell.pins):
            state, complement = cell.state["vars"]
            next_state = parse_function(cell.state["next_state"])
            outputs = [p for p, d in cell.pins.items() if d == "output"]
            samples = []
            for scan_in in (0, 1):
                for data in (0, 1):
                    value = evaluate(next_state, {"SI": scan_in, "SE": 1, "D": data})
                    samples.append((scan_in, data, evaluate(parse_function(cell.functions[outputs[0]]),
                                                            {state: value, complement: 1 - value})))
            if all(out == samples[0][2] ^ scan_in for scan_in, _, out in samples):
                result = (outputs[0], samples[0][2])
        self.flop_inversion[master] = result
        return result

    def scan_sinks(self, level, net, inverted):
        """Scan inputs and output ports that a net reaches through buffers and inverters."""
        sinks = []
        pending = [(net, inverted)]
        seen = set()
        while pending:
            net, inverted = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for port in level.outputs.get(net, []):
                if port.split("[")[0] == self.scan_out:
                    sinks.append(("port", port, inverted))
            for instance, pin, index in level.loads.get(net, []):
                inversion = self.through(instance.master)
                if inversion is not None and pin == "A":
                    pending.append((level.pin_net(instance, "Y"), inverted ^ inversion))
                elif pin == "SI" and self.scan_flop(instance.master):
                    sinks.append(("flop", instance, inverted))
                elif instance.master == self.block and pin == "scan_in":
                    sinks.append(("block", (instance, index), inverted))
        return sinks

    def trace(self, level, start, label):
        """Follow a chain from an input port bit to an output port bit."""
        net = level.net(start)
        length = 0
        inverted = 0
        flops = []
        parts = []
        while True:
            sinks = self.scan_sinks(level, net, inverted)
            if len(sinks) != 1:
                where = flops[-1].name if flops else start
                self.errors.append("%s: %s after %s reaches %d scan inputs or outputs" %
                                   (label, "a fork" if sinks else "a break", where, len(sinks)))
                return None
            kind, target, inverted = sinks[0]
            if kind == "port":
                return {"length": length, "inverted": inverted, "end": target, "flops": flops, "parts": parts}
            if kind == "flop":
                if target in flops:
                    self.errors.append("%s: loops back to %s" % (label, target.name))
                    return None
                output, inversion = self.scan_flop(target.master)
                flops.append(target)
                length += 1
                inverted ^= inversion
                net = level.pin_net(target, output)
                if parts and parts[-1][0] == "flops":
                    parts[-1][1] += 1
                else:
                    parts.append(["flops", 1])
            else:
                instance, index = target
                inner = self.block_chain(index)
                if inner is None:
                    return None
                end_index = int(re.search(r"\[(\d+)\]", inner["end"]).group(1))
                length += inner["length"]
                inverted ^= inner["inverted"]
                flops.append(instance)
                net = level.pin_net(instance, "scan_out", end_index)
                parts.append(["%s/scan_in[%d]" % (instance.name, index), inner["length"]])

    def block_chain(self, index):
        if index not in self.block_chains:
            level = self.levels[self.block]
            self.block_chains[index] = self.trace(level, "scan_in[%d]" % index, "%s scan_in[%d]" % (self.block, index))
        return self.block_chains[index]

    def enable_source(self, level, net):
        """The input port that drives a net through buffers and inverters, with its inversion."""
        inverted = 0
        for _ in range(1000):
            if net in level.inputs:
                return level.inputs[net], inverted
            drivers = level.drivers.get(net, [])
            if not drivers:
                return net, inverted
            if len(drivers) > 1:
                return "several drivers", inverted
            instance, pin, _ = drivers[0]
            inversion = self.through(instance.master)
            if inversion is None:
                return instance.name, inverted
            inverted ^= inversion
            net = level.pin_net(instance, "A")
        return None, inverted

    def check_enables(self, name, enable):
        """Every scan flop's SE, and every block instance's scan_en, from the scan enable port."""
        level = self.levels[name]
        for instance in level.module.instances:
            pin = None
            if self.scan_flop(instance.master):
                pin = "SE"
            elif instance.master == self.block:
                pin = "scan_en"
            if pin:
                source, inverted = self.enable_source(level, level.pin_net(instance, pin))
                if source != enable or inverted:
                    self.errors.append("%s %s: %s comes from %s%s" %
                                       (name, instance.name, pin, source, " inverted" if inverted else ""))

    def unchained(self, name, chains):
        level = self.levels[name]
        on_chain = {flop.name for chain in chains if chain for flop in chain["flops"]}
        return [i.name for i in level.module.instances
                if self.scan_flop(i.master) and i.name not in on_chain]


# Chains as stitched
# The stitcher writes a table for each level: chain, clock, flops of that level, and what the
# last of them feeds (the level's scan output or a partition's scan input).

def read_table(path):
    rows = {}
    with open(path) as table:
        lines = table.read().splitlines()
    if not lines or lines[0].split() != ["chain", "clock", "flops", "next"]:
        sys.exit("error: %s is no chain table" % path)
    for line in lines[1:]:
        fields = line.split()
        if len(fields) != 4 or not fields[0].isdigit() or not fields[2].isdigit():
            sys.exit("error: %s: unparsed line '%s'" % (path, line))
        rows[int(fields[0])] = {"flops": int(fields[2]), "next": fields[3]}
    return rows


def expected_parts(index, top_table, block_table, scan_out):
    """The parts a chain should trace to, and its length."""
    row = top_table[index]
    parts = [["flops", row["flops"]]] if row["flops"] else []
    if row["next"] != "%s[%d]" % (scan_out, index):
        chain = int(re.search(r"\[(\d+)\]$", row["next"]).group(1))
        if block_table is None or chain not in block_table:
            sys.exit("error: chain %d feeds %s, which no block table lists" % (index, row["next"]))
        if block_table[chain]["next"] != "%s[%d]" % (scan_out, chain):
            sys.exit("error: block chain %d ends at %s" % (chain, block_table[chain]["next"]))
        parts.append([row["next"], block_table[chain]["flops"]])
    return parts, sum(count for _, count in parts)


def describe(parts):
    return " then ".join("%d flops" % count if name == "flops" else "%s (%d)" % (name, count)
                         for name, count in parts) or "nothing"


def escape(name):
    return name + " " if name.startswith("\\") else name


def write_include(path, chains, expected, enables, faults):
    with open(path, "w") as out:
        out.write("localparam int CHAIN_COUNT = %d;\n" % len(chains))
        out.write("localparam int CHAIN_LENGTH [CHAIN_COUNT] = '{%s};\n" %
                  ", ".join(str(length) for length, _ in expected))
        out.write("localparam int CHAIN_TRACED [CHAIN_COUNT] = '{%s};\n" %
                  ", ".join(str(c["length"]) if c else "0" for c in chains))
        out.write("localparam bit CHAIN_INVERTS [CHAIN_COUNT] = '{%s};\n" %
                  ", ".join(str(c["inverted"]) if c else "0" for c in chains))
        out.write("localparam int TRACE_FAULTS = %d;\n" % faults)
        out.write("localparam int ENABLE_COUNT = %d;\n" % len(enables))
        out.write("localparam string ENABLE_NAME [ENABLE_COUNT] = '{\n%s};\n" %
                  ",\n".join('  "%s"' % name.replace("\\", "") for _, name in enables))
        out.write("wire [ENABLE_COUNT-1:0] macro_enable;\n")
        for index, (reference, _) in enumerate(enables):
            out.write("assign macro_enable[%d] = %s;\n" % (index, reference))


def write_report(path, chains, expected, enables, left_out, errors):
    with open(path, "w") as report:
        report.write("chain  length  inverts  stitched\n")
        for index, (chain, (_, parts)) in enumerate(zip(chains, expected)):
            if chain:
                report.write("%5d  %6d  %7d  %s\n" % (index, chain["length"], chain["inverted"], parts))
            else:
                report.write("%5d  broken           %s\n" % (index, parts))
        report.write("%d macro enable pins, %d scan flops on no chain, %d faults\n" %
                     (len(enables), len(left_out), len(errors)))
        for name in left_out:
            report.write("not on a chain: %s\n" % name)
        for error in errors:
            report.write("fault: %s\n" % error)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--macro", nargs="*", default=[], help="model files whose modules are not cells")
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", help="a hardened block that the top's chains pass through")
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--enable-pin", nargs="+", default=["ce_in", "we_in", "wen_in", "ren_in"])
    parser.add_argument("--instance", default="dut", help="the top's instance name in the testbench")
    parser.add_argument("--models", required=True, help="cell models to write")
    parser.add_argument("--include", required=True, help="testbench include to write")
    parser.add_argument("--report", required=True)
    parser.add_argument("--stitched", nargs="+", required=True,
                        help="chain tables of the stitcher, the top's first and then the block's")
    arguments = parser.parse_args()
    top_table = read_table(arguments.stitched[0])
    block_table = read_table(arguments.stitched[1]) if len(arguments.stitched) > 1 else None

    modules = read_netlists(arguments.netlist)
    macros = read_macro_ports(arguments.macro)
    used = used_cells(modules, macros)
    cells = read_liberty(arguments.lib, used)
    check_cells(modules, cells, used)
    write_models(cells, used, arguments.models)

    top = modules[arguments.top]
    tracer = Tracer(modules, cells, macros, arguments.top, arguments.block, arguments.scan_out)
    chains = []
    expected = []
    for index in range(arguments.chains):
        chain = tracer.trace(tracer.levels[arguments.top], "%s[%d]" % (arguments.scan_in, index),
                             "chain %d" % index)
        if chain and chain["end"] != "%s[%d]" % (arguments.scan_out, index):
            tracer.errors.append("chain %d ends at %s" % (index, chain["end"]))
            chain = None
        elif chain and chain["length"] == 0:
            tracer.errors.append("chain %d has no flop" % index)
            chain = None
        if index not in top_table:
            sys.exit("error: %s has no chain %d" % (arguments.stitched[0], index))
        parts, length = expected_parts(index, top_table, block_table, arguments.scan_out)
        if chain and chain["parts"] != parts:
            tracer.errors.append("chain %d traces to %s, stitched as %s" %
                                 (index, describe(chain["parts"]), describe(parts)))
        expected.append((length, describe(parts)))
        chains.append(chain)
    for name in (arguments.top, arguments.block):
        if name:
            tracer.check_enables(name, arguments.scan_enable)
    left_out = tracer.unchained(arguments.top, chains)
    if arguments.block:
        left_out += ["%s/%s" % (arguments.block, name) for name in
                     tracer.unchained(arguments.block, list(tracer.block_chains.values()))]

    # Macro enables, by hierarchical path from the testbench's instance
    enables = []
    scopes = [("", top)] + [(escape(i.name) + ".", modules[i.master]) for i in top.instances if i.master in modules]
    for path, module in scopes:
        for instance in module.instances:
            for pin in arguments.enable_pin:
                if instance.master in macros and pin in instance.pins:
                    enables.append(("%s.%s%s.%s" % (arguments.instance, path, escape(instance.name), pin),
                                    "%s%s.%s" % (path, instance.name, pin)))

    # Faults go to the include as well, so that the testbench fails on them
    write_include(arguments.include, chains, expected, enables, len(tracer.errors) + len(left_out))
    write_report(arguments.report, chains, expected, enables, left_out, tracer.errors)
    print(open(arguments.report).read(), end="")


if __name__ == "__main__":
    main()
