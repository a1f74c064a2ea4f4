#!/usr/bin/env python3
"""Registers of a synthesized netlist whose next state can only be their own state or one constant."""

import argparse
import gzip
import random
import re
import subprocess
import sys
import tempfile
import time
from collections import defaultdict


class CheckError(Exception):
    pass


# Liberty

def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def unquote(value):
    value = value.strip().rstrip(";").strip()
    if value.startswith('"') and value.endswith('"'):
        value = value[1:-1]
    return value.strip()


def read_liberty(paths):
    cells = {}
    group_line = re.compile(r"^\s*([A-Za-z_]\w*)\s*\(([^)]*)\)\s*\{")
    attribute_line = re.compile(r"^\s*([A-Za-z_]\w*)\s*:\s*(.*?)\s*;?\s*$")
    for path in paths:
        stack = []
        cell = pin = None
        in_string = False
        with open_text(path) as text:
            for line in text:
                if in_string:
                    if line.count('"') % 2:
                        in_string = False
                        line = line[line.rindex('"') + 1:]
                    else:
                        continue
                elif line.count('"') % 2:
                    in_string = True
                    line = line[:line.index('"')]
                bare = re.sub(r'"[^"]*"', '""', line) if '"' in line else line
                opened = group_line.match(line)
                if opened:
                    kind, argument = opened.group(1), opened.group(2).strip().strip('"')
                    stack.append(kind)
                    if kind == "cell" and len(stack) == 2:
                        cell = {"name": argument, "area": None, "pins": {}, "ff": None,
                                "latch": False, "statetable": False, "gating": None, "path": path}
                        cells[argument] = cell
                    elif kind == "pin" and cell is not None and len(stack) == 3:
                        pin = {"direction": None, "function": None, "capacitance": None,
                               "clock": False, "gate": None, "state_function": None}
                        cell["pins"][argument] = pin
                    elif kind == "ff" and cell is not None and len(stack) == 3:
                        cell["ff"] = {"names": [name.strip() for name in argument.split(",")]}
                    elif kind in ("latch", "latch_bank", "ff_bank") and cell is not None:
                        cell["latch"] = True
                    elif kind == "statetable" and cell is not None:
                        cell["statetable"] = True
                    bare = bare[bare.index("{") + 1:]
                elif cell is not None and len(stack) >= 2:
                    attribute = attribute_line.match(line)
                    if attribute:
                        name, value = attribute.group(1), attribute.group(2)
                        where = stack[-1]
                        if where == "cell" and len(stack) == 2:
                            if name == "area":
                                cell["area"] = float(unquote(value))
                            elif name == "clock_gating_integrated_cell":
                                cell["gating"] = unquote(value)
                        elif where == "pin" and len(stack) == 3:
                            if name == "direction":
                                pin["direction"] = unquote(value)
                            elif name == "function":
                                pin["function"] = unquote(value)
                            elif name == "state_function":
                                pin["state_function"] = unquote(value)
                            elif name == "capacitance":
                                pin["capacitance"] = float(unquote(value))
                            elif name == "clock":
                                pin["clock"] = unquote(value) == "true"
                            elif name.startswith("clock_gate_") and unquote(value) == "true":
                                pin["gate"] = name[len("clock_gate_"):]
                        elif where == "ff" and len(stack) == 3:
                            cell["ff"][name] = unquote(value)
                closes = bare.count("}") - bare.count("{")
                for _ in range(closes):
                    if not stack:
                        raise CheckError("%s: unbalanced braces" % path)
                    kind = stack.pop()
                    if kind == "cell" and len(stack) == 1:
                        cell = None
                    elif kind == "pin" and len(stack) == 2:
                        pin = None
        if stack:
            raise CheckError("%s: unbalanced braces at the end" % path)
    return cells


# Boolean expressions of Liberty, as nested tuples

def parse_function(text, where):
    tokens = re.findall(r"[A-Za-z_][\w\[\]\.]*|[01]|[!'*&+|^()]|\S", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        token = peek()
        position[0] += 1
        return token

    def primary():
        token = take()
        if token is None:
            raise CheckError("%s: function %r ends early" % (where, text))
        if token == "!":
            return ("not", primary())
        if token == "(":
            inner = disjunction()
            if take() != ")":
                raise CheckError("%s: function %r has an open parenthesis" % (where, text))
            node = inner
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif re.match(r"[A-Za-z_]", token):
            node = ("var", token)
        else:
            raise CheckError("%s: function %r has %r" % (where, text, token))
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def conjunction():
        terms = [primary()]
        while peek() is not None and (peek() in ("*", "&", "!", "(", "0", "1") or re.match(r"[A-Za-z_]", peek())):
            if peek() in ("*", "&"):
                take()
            terms.append(primary())
        return terms[0] if len(terms) == 1 else ("and",) + tuple(terms)

    def exclusive():
        terms = [conjunction()]
        while peek() == "^":
            take()
            terms.append(conjunction())
        return terms[0] if len(terms) == 1 else ("xor",) + tuple(terms)

    def disjunction():
        terms = [exclusive()]
        while peek() in ("+", "|"):
            take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else ("or",) + tuple(terms)

    tree = disjunction()
    if peek() is not None:
        raise CheckError("%s: function %r has %r left over" % (where, text, peek()))
    return tree


def variables(tree):
    if tree[0] == "var":
        return {tree[1]}
    if tree[0] == "const":
        return set()
    found = set()
    for child in tree[1:]:
        found |= variables(child)
    return found


def substitute(tree, values):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return tree
    return (kind,) + tuple(substitute(child, values) for child in tree[1:])


def python_form(tree, names):
    kind = tree[0]
    if kind == "var":
        return names[tree[1]]
    if kind == "const":
        return "mask" if tree[1] else "0"
    if kind == "not":
        return "(mask ^ %s)" % python_form(tree[1], names)
    operator = {"and": " & ", "or": " | ", "xor": " ^ "}[kind]
    return "(" + operator.join(python_form(child, names) for child in tree[1:]) + ")"


def smt_form(tree, names):
    kind = tree[0]
    if kind == "var":
        return names[tree[1]]
    if kind == "const":
        return "true" if tree[1] else "false"
    if kind == "not":
        return "(not %s)" % smt_form(tree[1], names)
    return "(%s %s)" % (kind, " ".join(smt_form(child, names) for child in tree[1:]))


# Cell models

def classify_cells(cells):
    """Turn each Liberty cell into a gate, a flop or a clock gate, or note why it is neither."""
    models = {}
    for name, cell in cells.items():
        where = "%s (%s)" % (name, cell["path"])
        pins = cell["pins"]
        inputs = [pin for pin, data in pins.items() if data["direction"] == "input"]
        outputs = [pin for pin, data in pins.items() if data["direction"] == "output"]
        model = {"name": name, "area": cell["area"], "inputs": inputs, "outputs": outputs, "pins": pins}
        try:
            if cell["gating"]:
                enables = [pin for pin in inputs if pins[pin]["gate"] in ("enable_pin", "test_pin")]
                clocks = [pin for pin in inputs if pins[pin]["gate"] == "clock_pin"]
                gated = [pin for pin in outputs if pins[pin]["gate"] == "out_pin"]
                if not cell["gating"].startswith("latch_posedge") or len(clocks) != 1 or len(gated) != 1 or not enables:
                    raise CheckError("%s: clock gate of style %s not understood" % (where, cell["gating"]))
                model.update(kind="gate_clock", clock=clocks[0], enables=enables, gated=gated[0])
            elif cell["ff"]:
                ff = cell["ff"]
                if "clear" in ff or "preset" in ff:
                    raise CheckError("%s: flop with asynchronous clear or preset" % where)
                state, inverse = ff["names"][0], ff["names"][1]
                next_state = parse_function(ff["next_state"], where)
                clocked_on = parse_function(ff["clocked_on"], where)
                clock_names = variables(clocked_on)
                if len(clock_names) != 1:
                    raise CheckError("%s: clocked_on %r" % (where, ff["clocked_on"]))
                functions = {}
                for pin in outputs:
                    if pins[pin]["function"] is None:
                        raise CheckError("%s: output %s has no function" % (where, pin))
                    tree = parse_function(pins[pin]["function"], where)
                    if not variables(tree) <= {state, inverse}:
                        raise CheckError("%s: output %s depends on more than the state" % (where, pin))
                    functions[pin] = substitute(tree, {state: ("var", "STATE"), inverse: ("not", ("var", "STATE"))})
                if "Q" in functions:
                    logical = functions["Q"]
                elif "QN" in functions:
                    logical = ("not", functions["QN"])
                else:
                    raise CheckError("%s: flop with neither Q nor QN" % where)
                model.update(kind="flop", clock=next(iter(clock_names)),
                             next_state=substitute(next_state, {pin: ("var", pin) for pin in variables(next_state)} |
                                                   {state: ("var", "STATE"), inverse: ("not", ("var", "STATE"))}),
                             functions=functions, logical=logical)
                unknown = variables(model["next_state"]) - set(inputs) - {"STATE"}
                if unknown:
                    raise CheckError("%s: next_state reads %s" % (where, sorted(unknown)))
            elif cell["latch"] or cell["statetable"]:
                raise CheckError("%s: latch or state table outside a clock gate" % where)
            else:
                functions = {}
                for pin in outputs:
                    if pins[pin]["function"] is None:
                        raise CheckError("%s: output %s has no function" % (where, pin))
                    tree = parse_function(pins[pin]["function"], where)
                    unknown = variables(tree) - set(inputs)
                    if unknown:
                        raise CheckError("%s: output %s reads %s" % (where, pin, sorted(unknown)))
                    functions[pin] = tree
                if not functions:
                    raise CheckError("%s: cell without outputs" % where)
                model.update(kind="logic", functions=functions)
        except CheckError as error:
            model = {"name": name, "kind": "unusable", "reason": str(error)}
        models[name] = model
    return models


# Structural Verilog

def verilog_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    pattern = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")
    return pattern.findall(text)


def read_netlist(path, top):
    with open(path) as text:
        tokens = verilog_tokens(text.read())
    position = 0
    modules = {}
    while position < len(tokens):
        if tokens[position] != "module":
            raise CheckError("%s: %r outside a module" % (path, tokens[position]))
        end = tokens.index("endmodule", position) if "endmodule" in tokens[position:] else None
        if end is None:
            raise CheckError("%s: module without endmodule" % path)
        name = tokens[position + 1].lstrip("\\")
        modules[name] = tokens[position + 2:end]
        position = end + 1
    if top is None:
        if len(modules) != 1:
            raise CheckError("%s holds modules %s; name the top" % (path, sorted(modules)))
        top = next(iter(modules))
    if top not in modules:
        raise CheckError("%s has no module %s" % (path, top))
    if len(modules) > 1:
        raise CheckError("%s is hierarchical (%s); only flat netlists are read" % (path, sorted(modules)))
    return top, parse_module(path, modules[top])


def parse_module(path, tokens):
    widths = {}
    ports = {}
    instances = []
    aliases = []
    position = tokens.index(";") + 1

    def statement_end(start):
        return tokens.index(";", start)

    def parse_range(start):
        if tokens[start] != "[":
            return None, start
        close = tokens.index("]", start)
        inner = tokens[start + 1:close]
        if len(inner) != 3 or inner[1] != ":":
            raise CheckError("%s: range %s" % (path, " ".join(inner)))
        return (int(inner[0]), int(inner[2])), close + 1

    def bits_of(name):
        if name not in widths:
            raise CheckError("%s: net %s is not declared" % (path, name))
        span = widths[name]
        if span is None:
            return [name]
        high, low = span
        step = -1 if high >= low else 1
        return ["%s[%d]" % (name, index) for index in range(high, low + step, step)]

    def expression(items):
        if not items:
            return []
        if items[0] == "{":
            if items[-1] != "}":
                raise CheckError("%s: concatenation %s" % (path, " ".join(items)))
            parts, depth, current = [], 0, []
            for item in items[1:-1]:
                if item == "," and depth == 0:
                    parts.append(current)
                    current = []
                    continue
                depth += (item == "{") - (item == "}")
                current.append(item)
            parts.append(current)
            return [bit for part in parts for bit in expression(part)]
        if "'" in items[0] and len(items) == 1:
            size, value = items[0].split("'")
            base, digits = value[0].lower(), value[1:].replace("_", "")
            if re.search(r"[xXzZ]", digits):
                raise CheckError("%s: constant %s with unknown bits" % (path, items[0]))
            number = int(digits, {"b": 2, "h": 16, "d": 10, "o": 8}[base])
            return ["1'b%d" % ((number >> bit) & 1) for bit in range(int(size) - 1, -1, -1)]
        name = items[0].lstrip("\\")
        if len(items) == 1:
            return bits_of(name)
        if items[1] == "[" and items[-1] == "]":
            inner = items[2:-1]
            if len(inner) == 1:
                return ["%s[%s]" % (name, inner[0])]
            if len(inner) == 3 and inner[1] == ":":
                high, low = int(inner[0]), int(inner[2])
                step = -1 if high >= low else 1
                return ["%s[%d]" % (name, index) for index in range(high, low + step, step)]
        raise CheckError("%s: expression %s" % (path, " ".join(items)))

    while position < len(tokens):
        keyword = tokens[position]
        end = statement_end(position)
        if keyword in ("input", "output", "inout", "wire"):
            span, start = parse_range(position + 1)
            for name in tokens[start:end]:
                if name == ",":
                    continue
                name = name.lstrip("\\")
                widths[name] = span
                if keyword != "wire":
                    ports[name] = keyword
        elif keyword == "assign":
            equals = tokens.index("=", position)
            left = expression(tokens[position + 1:equals])
            right = expression(tokens[equals + 1:end])
            if len(left) != len(right):
                raise CheckError("%s: assign of unequal widths" % path)
            aliases.extend(zip(left, right))
        else:
            cell_type = keyword.lstrip("\\")
            start = position + 1
            if tokens[start] == "#":
                raise CheckError("%s: parameters on instance of %s" % (path, cell_type))
            name = tokens[start].lstrip("\\")
            if tokens[start + 1] != "(" or tokens[end - 1] != ")":
                raise CheckError("%s: statement %s %s not understood" % (path, cell_type, name))
            body = tokens[start + 2:end - 1]
            connections = {}
            index = 0
            while index < len(body):
                if body[index] == ",":
                    index += 1
                    continue
                if body[index] != "." or body[index + 2] != "(":
                    raise CheckError("%s: instance %s uses ordered or odd connections" % (path, name))
                pin = body[index + 1].lstrip("\\")
                depth, close = 0, index + 2
                while True:
                    depth += (body[close] == "(") - (body[close] == ")")
                    if depth == 0:
                        break
                    close += 1
                connections[pin] = expression(body[index + 3:close])
                index = close + 1
            instances.append({"type": cell_type, "name": name, "pins": connections})
        position = end + 1
    port_bits = {name: bits_of(name) for name in ports}
    return {"ports": ports, "port_bits": port_bits, "instances": instances, "aliases": aliases}


# Design graph

class Design:
    def __init__(self, module, models, boxes):
        self.instances = module["instances"]
        self.models = models
        self.driver = {}
        self.sinks = defaultdict(list)
        self.box_nets = set()
        self.inputs = []
        self.outputs = set()
        self.flops = []
        self.clock_gates = {}
        self.gates = []
        for name, direction in module["ports"].items():
            for bit in module["port_bits"][name]:
                if direction == "input":
                    self.set_driver(bit, ("port", bit))
                    self.inputs.append(bit)
                elif direction == "output":
                    self.outputs.add(bit)
                else:
                    raise CheckError("inout port %s" % name)
        for bit in ("1'b0", "1'b1"):
            self.driver[bit] = ("const", int(bit[-1]))
        unknown = set()
        for instance in self.instances:
            cell_type = instance["type"]
            if cell_type in boxes:
                for bits in instance["pins"].values():
                    self.box_nets.update(bits)
                instance["kind"] = "box"
                continue
            model = models.get(cell_type)
            if model is None:
                unknown.add(cell_type)
                continue
            if model["kind"] == "unusable":
                raise CheckError("instance %s: %s" % (instance["name"], model["reason"]))
            instance["kind"] = model["kind"]
            instance["model"] = model
            for pin, bits in instance["pins"].items():
                if pin not in model["pins"]:
                    raise CheckError("instance %s: %s has no pin %s" % (instance["name"], cell_type, pin))
                if len(bits) > 1:
                    raise CheckError("instance %s: pin %s takes %d bits" % (instance["name"], pin, len(bits)))
            for pin in model["inputs"]:
                bits = instance["pins"].get(pin)
                if not bits:
                    raise CheckError("instance %s: input %s unconnected" % (instance["name"], pin))
                self.sinks[bits[0]].append((instance, pin))
            for pin in model["outputs"]:
                bits = instance["pins"].get(pin)
                if bits:
                    self.set_driver(bits[0], ("cell", instance, pin))
            if model["kind"] == "flop":
                self.flops.append(instance)
            elif model["kind"] == "gate_clock":
                self.clock_gates[instance["name"]] = instance
            else:
                self.gates.append(instance)
        if unknown:
            raise CheckError("cell types in no Liberty file and not declared as blocks: %s" % ", ".join(sorted(unknown)))
        for left, right in module["aliases"]:
            self.set_driver(left, ("alias", right))
            self.sinks[right].append(({"kind": "alias", "name": left}, None))
        for bit in self.outputs:
            self.sinks[bit].append(({"kind": "port", "name": bit}, None))
        self.free = set()
        self.undriven = set()
        for bit in list(self.sinks):
            if bit not in self.driver:
                (self.free if bit in self.box_nets else self.undriven).add(bit)

    def set_driver(self, bit, driver):
        if bit in self.driver:
            raise CheckError("net %s has more than one driver" % bit)
        self.driver[bit] = driver

    def source_kind(self, bit):
        driver = self.driver.get(bit)
        if driver is None:
            if bit in self.box_nets:
                self.free.add(bit)
                return "free"
            self.undriven.add(bit)
            return "free"
        return driver[0]

    def order(self):
        """Logic gates in topological order, cut at ports, blocks, flops and constants."""
        done = {}
        ordered = []
        for start in self.gates:
            if start["name"] in done:
                continue
            stack = [(start, False)]
            while stack:
                instance, expanded = stack.pop()
                name = instance["name"]
                if expanded:
                    done[name] = True
                    ordered.append(instance)
                    continue
                if done.get(name) is True:
                    continue
                if done.get(name) is False:
                    raise CheckError("combinational loop through %s" % name)
                done[name] = False
                stack.append((instance, True))
                for pin in instance["model"]["inputs"]:
                    bit = instance["pins"][pin][0]
                    driver = self.driver.get(bit)
                    while driver is not None and driver[0] == "alias":
                        driver = self.driver.get(driver[1])
                    if driver is not None and driver[0] == "cell" and driver[1]["kind"] == "logic":
                        if done.get(driver[1]["name"]) is False:
                            raise CheckError("combinational loop through %s" % driver[1]["name"])
                        if driver[1]["name"] not in done:
                            stack.append((driver[1], False))
        return ordered


# Clock enable of a flop, through buffers, inverters and clock gates

def clock_enables(design, instance):
    bit = instance["pins"][instance["model"]["clock"]][0]
    enables = []
    seen = set()
    while True:
        if bit in seen:
            raise CheckError("clock loop at %s" % bit)
        seen.add(bit)
        driver = design.driver.get(bit)
        if driver is None:
            raise CheckError("clock of %s is undriven at %s" % (instance["name"], bit))
        if driver[0] == "port":
            return enables
        if driver[0] == "alias":
            bit = driver[1]
            continue
        if driver[0] != "cell":
            raise CheckError("clock of %s comes from %s" % (instance["name"], driver[0]))
        source, pin = driver[1], driver[2]
        model = source["model"]
        if model["kind"] == "gate_clock" and pin == model["gated"]:
            enables.append([source["pins"][enable][0] for enable in model["enables"]])
            bit = source["pins"][model["clock"]][0]
            continue
        if model["kind"] == "logic" and len(model["inputs"]) == 1:
            tree = model["functions"][pin]
            if tree in (("var", model["inputs"][0]), ("not", ("var", model["inputs"][0]))):
                bit = source["pins"][model["inputs"][0]][0]
                continue
        raise CheckError("clock of %s passes through %s (%s)" % (instance["name"], source["name"], model["name"]))


# Random simulation

def simulate(design, ordered, width, seed, forced):
    mask = (1 << width) - 1
    generator = random.Random(seed)
    values = {"1'b0": 0, "1'b1": mask}
    state = {}
    for flop in design.flops:
        if flop["name"] in forced:
            state[flop["name"]] = mask if forced[flop["name"]] else 0
        else:
            state[flop["name"]] = generator.getrandbits(width)
        for pin, tree in flop["model"]["functions"].items():
            bits = flop["pins"].get(pin)
            if bits:
                values[bits[0]] = state[flop["name"]] if tree == ("var", "STATE") else \
                    eval(python_form(tree, {"STATE": "x"}), {"x": state[flop["name"]], "mask": mask})

    def value(bit):
        if bit in values:
            return values[bit]
        driver = design.driver.get(bit)
        if driver is not None and driver[0] == "alias":
            values[bit] = value(driver[1])
        elif driver is not None and driver[0] == "cell" and driver[1]["kind"] == "gate_clock":
            raise CheckError("gated clock %s reaches a data input" % bit)
        elif driver is not None and driver[0] == "cell":
            raise CheckError("net %s read before its driver %s" % (bit, driver[1]["name"]))
        else:
            design.source_kind(bit)
            values[bit] = generator.getrandbits(width)
        return values[bit]

    compiled = {}
    for instance in ordered:
        model = instance["model"]
        arguments = {pin: value(instance["pins"][pin][0]) for pin in model["inputs"]}
        arguments["mask"] = mask
        for pin, tree in model["functions"].items():
            bits = instance["pins"].get(pin)
            if not bits:
                continue
            key = (model["name"], pin)
            if key not in compiled:
                names = {name: name for name in model["inputs"]}
                compiled[key] = compile(python_form(tree, names), key[0], "eval")
            values[bits[0]] = eval(compiled[key], {}, arguments)
    return values, value, state, mask


def flop_next(flop, value, state, mask):
    model = flop["model"]
    arguments = {pin: value(flop["pins"][pin][0]) for pin in model["inputs"] if pin != model["clock"]}
    arguments["STATE"] = state[flop["name"]]
    arguments["mask"] = mask
    names = {name: name for name in arguments if name != "mask"}
    return eval(python_form(model["next_state"], names), {}, arguments)


# Proof with an SMT solver

def cone(design, roots):
    """Nets and gates behind the roots, down to flop outputs, ports, blocks and constants."""
    gates = {}
    sources = set()
    stack = list(roots)
    seen = set()
    while stack:
        bit = stack.pop()
        if bit in seen:
            continue
        seen.add(bit)
        driver = design.driver.get(bit)
        if driver is None or driver[0] in ("port", "const"):
            sources.add(bit)
        elif driver[0] == "alias":
            gates[bit] = ("alias", driver[1])
            stack.append(driver[1])
        elif driver[1]["kind"] == "logic":
            instance = driver[1]
            gates[bit] = ("cell", instance, driver[2])
            stack.extend(instance["pins"][pin][0] for pin in instance["model"]["inputs"])
        else:
            sources.add(bit)
    return gates, sources


def prove(design, ordered, questions, forced, solver, timeout):
    """Each question is (flop, enables, polarity); answers sat or unsat, anything else is an error."""
    rank = {instance["name"]: index for index, instance in enumerate(ordered)}
    lines = ["(set-option :print-success false)", "(set-logic QF_UF)"]
    for flop, enables, polarity in questions:
        model = flop["model"]
        data_pins = [pin for pin in model["inputs"] if pin != model["clock"]]
        roots = [flop["pins"][pin][0] for pin in data_pins] + [bit for group in enables for bit in group]
        gates, sources = cone(design, roots)
        names = {}

        def name_of(bit):
            if bit not in names:
                names[bit] = "n%d" % len(names)
            return names[bit]

        lines.append("(push 1)")
        lines.append("(declare-const state Bool)")
        for bit in sorted(sources):
            driver = design.driver.get(bit)
            if driver is not None and driver[0] == "const":
                lines.append("(define-fun %s () Bool %s)" % (name_of(bit), "true" if driver[1] else "false"))
                continue
            if driver is not None and driver[0] == "cell" and driver[1] is flop:
                tree = model["functions"][driver[2]]
                lines.append("(define-fun %s () Bool %s)" % (name_of(bit), smt_form(tree, {"STATE": "state"})))
                continue
            if driver is not None and driver[0] == "cell" and driver[1]["name"] in forced:
                tree = driver[1]["model"]["functions"][driver[2]]
                held = "true" if forced[driver[1]["name"]] else "false"
                lines.append("(define-fun %s () Bool %s)" % (name_of(bit), smt_form(tree, {"STATE": held})))
                continue
            if driver is not None and driver[0] == "cell" and driver[1]["kind"] == "gate_clock":
                raise CheckError("gated clock %s reaches the data of %s" % (bit, flop["name"]))
            lines.append("(declare-const %s Bool)" % name_of(bit))

        def depth(item):
            entry = gates[item]
            return rank[entry[1]["name"]] if entry[0] == "cell" else -1

        pending = sorted(gates, key=depth)
        defined = set(sources)
        while pending:
            waiting = []
            for bit in pending:
                entry = gates[bit]
                if entry[0] == "alias":
                    if entry[1] not in defined:
                        waiting.append(bit)
                        continue
                    lines.append("(define-fun %s () Bool %s)" % (name_of(bit), name_of(entry[1])))
                else:
                    instance, pin = entry[1], entry[2]
                    inputs = [instance["pins"][name][0] for name in instance["model"]["inputs"]]
                    if any(item not in defined for item in inputs):
                        waiting.append(bit)
                        continue
                    mapping = {name: name_of(instance["pins"][name][0]) for name in instance["model"]["inputs"]}
                    lines.append("(define-fun %s () Bool %s)" % (
                        name_of(bit), smt_form(instance["model"]["functions"][pin], mapping)))
                defined.add(bit)
            if len(waiting) == len(pending):
                raise CheckError("cone of %s cannot be ordered" % flop["name"])
            pending = waiting
        mapping = {pin: name_of(flop["pins"][pin][0]) for pin in data_pins}
        mapping["STATE"] = "state"
        following = smt_form(model["next_state"], mapping)
        enable = " ".join("(or %s)" % " ".join(name_of(bit) for bit in group) if len(group) > 1 else name_of(group[0])
                          for group in enables) or "true"
        if polarity:
            violation = "(and %s %s (not state))" % (enable, following)
        else:
            violation = "(and %s (not %s) state)" % (enable, following)
        lines.append("(assert %s)" % violation)
        lines.append("(check-sat)")
        lines.append("(pop 1)")
    with tempfile.NamedTemporaryFile("w", suffix=".smt2", delete=False) as query:
        query.write("\n".join(lines) + "\n")
        query_path = query.name
    try:
        result = subprocess.run([solver, "-smt2", "-T:%d" % timeout, query_path],
                                capture_output=True, text=True, timeout=timeout + 60)
    except FileNotFoundError:
        raise CheckError("solver %s not found" % solver)
    except subprocess.TimeoutExpired:
        raise CheckError("solver passed its time limit of %d s" % timeout)
    answers = result.stdout.split()
    if len(answers) != len(questions) or any(answer not in ("sat", "unsat") for answer in answers):
        raise CheckError("solver gave %d answers for %d questions (rc %d): %s %s" % (
            len(answers), len(questions), result.returncode, " ".join(answers[:10]), result.stderr[-500:]))
    return answers


# Report

def split_name(name):
    """Unit, register and bit of a flop name such as u_band.u_merge.result_data[40]."""
    name = name.split("$")[0]
    match = re.match(r"^(.*)\[(\d+)\]$", name)
    register, bit = (match.group(1), int(match.group(2))) if match else (name, None)
    parts = register.split(".")
    first = next((index for index, part in enumerate(parts) if part.startswith("u_")), None)
    if first is None:
        return "(level)", register, bit
    last = first
    while last + 1 < len(parts) - 1 and parts[last + 1].startswith("u_"):
        last += 1
    if last == len(parts) - 1:
        last -= 1
    if last < first:
        return "(level)", register, bit
    return ".".join(parts[:last + 1]), ".".join(parts[last + 1:]), bit


def ranges(numbers):
    numbers = sorted(set(numbers), reverse=True)
    pieces = []
    start = previous = numbers[0]
    for number in numbers[1:] + [None]:
        if number is not None and number == previous - 1:
            previous = number
            continue
        pieces.append("%d" % start if start == previous else "%d:%d" % (start, previous))
        if number is not None:
            start = previous = number
    return ",".join(pieces)


def compress(entries):
    """Merge register bits, then generate indices wherever the rest is alike."""
    shapes = []
    for register, bits in entries.items():
        indices = re.findall(r"\[(\d+)\]", register)
        skeleton = re.sub(r"\[\d+\]", "[]", register)
        shapes.append([skeleton, [{int(index)} for index in indices], bits])
    for position in range(max([len(shape[1]) for shape in shapes] or [0])):
        merged = {}
        for skeleton, indices, bits in shapes:
            if position >= len(indices):
                key = (skeleton, tuple(frozenset(item) for item in indices), bits, None)
                merged[key] = [skeleton, indices, bits]
                continue
            others = tuple(frozenset(item) for number, item in enumerate(indices) if number != position)
            key = (skeleton, others, bits, position)
            if key in merged:
                merged[key][1][position] |= indices[position]
            else:
                merged[key] = [skeleton, [set(item) for item in indices], bits]
        shapes = list(merged.values())
    names = []
    for skeleton, indices, bits in shapes:
        text = skeleton
        for index in indices:
            text = text.replace("[]", "[%s]" % ranges(index), 1)
        names.append(text + bits)
    return sorted(names)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--block", nargs="*", default=[], help="instance types read as black boxes")
    parser.add_argument("--patterns", type=int, default=4096)
    parser.add_argument("--rounds", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--solver", default="z3")
    parser.add_argument("--timeout", type=int, default=1800, help="solver time limit, s")
    parser.add_argument("--output", required=True)
    parser.add_argument("--limit", type=int, help="fail when more flops than this are found")
    args = parser.parse_args()
    started = time.time()
    try:
        models = classify_cells(read_liberty(args.liberty))
        top, module = read_netlist(args.netlist, args.top)
        design = Design(module, models, set(args.block))
        ordered = design.order()
        read_time = time.time() - started

        # Rounds of simulation and proof
        # A flop counts when its next state is its own or one constant while every flop counted in
        # an earlier round holds its constant. That set of states is closed, so a counted flop
        # keeps its constant from its first load once those before it have theirs.
        enables = {flop["name"]: clock_enables(design, flop) for flop in design.flops}
        sources = {}
        for flop in design.flops:
            model = flop["model"]
            roots = [flop["pins"][pin][0] for pin in model["inputs"] if pin != model["clock"]]
            roots += [bit for group in enables[flop["name"]] for bit in group]
            _, leaves = cone(design, roots)
            sources[flop["name"]] = {design.driver[bit][1]["name"] for bit in leaves
                                     if design.driver.get(bit, ("",))[0] == "cell"}
        forced = {}
        found = {}
        rounds = []
        pending = list(design.flops)
        round_number = 0
        while pending:
            round_started = time.time()
            seen = {flop["name"]: [False, False] for flop in pending}
            for pattern_round in range(args.rounds):
                values, value, state, mask = simulate(design, ordered, args.patterns,
                                                      args.seed + 100 * round_number + pattern_round, forced)
                for flop in pending:
                    marks = seen[flop["name"]]
                    if marks[0] and marks[1]:
                        continue
                    enable = mask
                    for group in enables[flop["name"]]:
                        term = 0
                        for bit in group:
                            term |= value(bit)
                        enable &= term
                    following = flop_next(flop, value, state, mask)
                    current = state[flop["name"]]
                    marks[0] |= bool(enable & following & ~current & mask)
                    marks[1] |= bool(enable & ~following & current & mask)
            candidates = [flop for flop in pending if not all(seen[flop["name"]])]
            simulated = time.time() - round_started
            questions = []
            for flop in candidates:
                for polarity in (1, 0):
                    if not seen[flop["name"]][1 - polarity]:
                        questions.append((flop, enables[flop["name"]], polarity))
            answers = prove(design, ordered, questions, forced, args.solver, args.timeout) if questions else []
            for (flop, _, polarity), answer in zip(questions, answers):
                if answer == "sat":
                    seen[flop["name"]][1 - polarity] = True
            new = []
            for flop in candidates:
                can_rise, can_fall = seen[flop["name"]]
                if can_rise and can_fall:
                    continue
                if can_rise or can_fall:
                    stored = 1 if can_rise else 0
                    forced[flop["name"]] = stored
                    held = str(eval(python_form(flop["model"]["logical"], {"STATE": "x"}), {"x": stored, "mask": 1}))
                else:
                    held = "hold"
                found[flop["name"]] = (flop, held, round_number)
                new.append(flop["name"])
            rounds.append((round_number, len(pending), len(pending) - len(candidates), len(questions),
                           answers.count("unsat"), len(new), simulated, time.time() - round_started - simulated))
            # Only flops that read a newly counted one can change their answer
            newly_forced = {name for name in new if name in forced}
            pending = [flop for flop in design.flops if flop["name"] not in found and sources[flop["name"]] & newly_forced]
            round_number += 1
        counted = [(flop, held) for flop, held, _ in found.values()]
        decided_time = time.time() - started - read_time
    except CheckError as error:
        sys.exit("CONSTANT REGISTERS ERROR: %s" % error)

    # Gates whose every output ends only at counted flops
    def feeding(flop_names):
        exclusive = set()
        for instance in reversed(ordered):
            outputs = [instance["pins"][pin][0] for pin in instance["model"]["functions"] if instance["pins"].get(pin)]
            if not outputs:
                continue
            alone = True
            for bit in outputs:
                sinks = design.sinks.get(bit, [])
                if not sinks:
                    alone = False
                for sink, pin in sinks:
                    if sink["kind"] == "flop" and sink["name"] in flop_names:
                        continue
                    if sink["kind"] == "logic" and sink["name"] in exclusive:
                        continue
                    alone = False
                if not alone:
                    break
            if alone:
                exclusive.add(instance["name"])
        return exclusive

    by_unit = defaultdict(list)
    for flop, held in counted:
        unit, register, bit = split_name(flop["name"])
        by_unit[unit].append((flop, held, register, bit))
    gate_area = {instance["name"]: instance["model"]["area"] for instance in ordered}
    no_area = sorted({flop["model"]["name"] for flop, _ in counted if flop["model"]["area"] is None} |
                     {instance["model"]["name"] for instance in ordered if instance["model"]["area"] is None})
    if no_area:
        sys.exit("CONSTANT REGISTERS ERROR: no Liberty area for %s" % ", ".join(no_area))
    rows = []
    for unit in sorted(by_unit):
        members = by_unit[unit]
        registers = defaultdict(list)
        for flop, held, register, bit in members:
            registers[(register, held)].append(bit)
        entries = defaultdict(list)
        for (register, held), bits in registers.items():
            numbers = [bit for bit in bits if bit is not None]
            text = "[%s]" % ranges(numbers) if numbers else ""
            entries[held].append((register, text))
        names = []
        for held in sorted(entries):
            grouped = {}
            for register, text in entries[held]:
                grouped[register] = text
            names.extend("%s = %s" % (name, held) for name in compress(grouped))
        gates = feeding({flop["name"] for flop, _, _, _ in members})
        rows.append({
            "unit": unit, "registers": names, "flops": len(members),
            "area": sum(flop["model"]["area"] for flop, _, _, _ in members),
            "gates": len(gates), "gate_area": sum(gate_area[name] for name in gates),
            "clock": sum(flop["model"]["pins"][flop["model"]["clock"]]["capacitance"] or 0.0
                         for flop, _, _, _ in members)})
    missing_capacitance = sorted({flop["model"]["name"] for flop, _ in counted
                                  if flop["model"]["pins"][flop["model"]["clock"]]["capacitance"] is None})
    if missing_capacitance:
        sys.exit("CONSTANT REGISTERS ERROR: no clock pin capacitance for %s" % ", ".join(missing_capacitance))
    all_gates = feeding({flop["name"] for flop, _ in counted})

    with open(args.output, "w") as report:
        report.write("Constant registers of %s (%s)\n\n" % (top, args.netlist))
        report.write("flops %d, logic cells %d, clock gates %d, blocks %d\n" % (
            len(design.flops), len(design.gates), len(design.clock_gates),
            sum(1 for instance in design.instances if instance.get("kind") == "box")))
        report.write("free nets from blocks %d, undriven nets read %d\n" % (len(design.free), len(design.undriven)))
        report.write("run time: read %.1f s, simulation and proof %.1f s\n\n" % (read_time, decided_time))
        report.write("%5s %8s %10s %10s %8s %8s %8s %8s\n" % (
            "round", "flops", "simulated", "questions", "unsat", "counted", "sim s", "proof s"))
        for entry in rounds:
            report.write("%5d %8d %10d %10d %8d %8d %8.1f %8.1f\n" % entry)
        report.write("\nSimulation drops a flop once it is seen loading both values over the other, "
                     "%d rounds of %d patterns.\n\n" % (args.rounds, args.patterns))
        header = "%-28s %6s %10s %6s %10s %10s  %s\n" % ("unit", "flops", "area um2", "gates", "gate um2",
                                                         "clock fF", "registers (value held)")
        report.write(header)
        report.write("-" * (len(header) + 20) + "\n")
        for row in rows:
            report.write("%-28s %6d %10.4f %6d %10.4f %10.4f  %s\n" % (
                row["unit"], row["flops"], row["area"], row["gates"], row["gate_area"], row["clock"],
                row["registers"][0]))
            for name in row["registers"][1:]:
                report.write("%-28s %6s %10s %6s %10s %10s  %s\n" % ("", "", "", "", "", "", name))
        report.write("-" * (len(header) + 20) + "\n")
        report.write("%-28s %6d %10.4f %6d %10.4f %10.4f\n" % (
            "total", sum(row["flops"] for row in rows), sum(row["area"] for row in rows),
            len(all_gates), sum(gate_area[name] for name in all_gates), sum(row["clock"] for row in rows)))
        report.write("\n%-64s %-24s %6s %6s\n" % ("flop", "cell", "value", "round"))
        for flop, held, round_found in sorted(found.values(), key=lambda entry: entry[0]["name"]):
            report.write("%-64s %-24s %6s %6d\n" % (flop["name"], flop["type"], held, round_found))
        report.write("\nCONSTANT REGISTERS %d flops\n" % len(counted))
    print("CONSTANT REGISTERS %s: %d flops of %d (%.1f s), report %s" % (
        top, len(counted), len(design.flops), time.time() - started, args.output))
    if args.limit is not None:
        if len(counted) > args.limit:
            sys.exit("CONSTANT REGISTERS FAIL %s: %d flops, more than %d" % (top, len(counted), args.limit))
        print("CONSTANT REGISTERS PASS %s: %d flops, at most %d" % (top, len(counted), args.limit))


if __name__ == "__main__":
    main()
