#!/usr/bin/env python3
"""Find the nets that the partition disable ECO taps or splits in the routed top netlist.

Net and gate names of a synthesized netlist carry no meaning, so each point is found by its
logic function over named registers, computed from the cells' Liberty functions, and must be
unique. The result is a Tcl file of names for the ECO stage."""

import argparse
import gzip
import itertools
import re
import sys

import numpy


OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN"}


def read_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = [match for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text)]
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            for pin in re.finditer(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?function\s*:\s*\"([^\"]+)\"", body):
                functions.setdefault(match.group(1), {})[pin.group(1)] = pin.group(2)
    return functions


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    instances = {}
    for match in re.finditer(r"^\s*([A-Za-z0-9_]+)\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.M | re.S):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        pins = dict(re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", body))
        instances[name.strip().lstrip("\\")] = (cell, {pin: net.strip() for pin, net in pins.items()})
    if not instances:
        sys.exit(f"ECO POINTS ERROR: no instances read from {path}")
    return instances


class Netlist:
    def __init__(self, instances, functions):
        self.instances = instances
        self.functions = functions
        self.driver = {}
        self.loads = {}
        for name, (cell, pins) in instances.items():
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def register(self, name):
        return re.sub(r"\$.*", "", name)

    def is_register(self, cell):
        return cell.startswith(("DFF", "SDF", "DHL", "DLL"))

    def output(self, instance, pin="QN"):
        return self.instances[instance][1][pin]

    def find_register(self, pattern):
        found = [name for name, (cell, _) in self.instances.items()
                 if self.is_register(cell) and re.fullmatch(pattern, self.register(name))]
        if len(found) != 1:
            sys.exit(f"ECO POINTS ERROR: {len(found)} registers match {pattern}")
        return found[0]

    def support(self, net, limit, seen=None):
        """Registers (by QN net) in the cone of a net, or None past the limit."""
        seen = set() if seen is None else seen
        if net in seen:
            return set()
        seen.add(net)
        if net not in self.driver:
            return None
        name, pin = self.driver[net]
        cell, pins = self.instances[name]
        if self.is_register(cell):
            return {net}
        if cell not in self.functions or pin not in self.functions[cell]:
            return None
        result = set()
        for input_pin, input_net in pins.items():
            if input_pin in OUTPUT_PINS:
                continue
            inner = self.support(input_net, limit, seen)
            if inner is None:
                return None
            result |= inner
            if len(result) > limit:
                return None
        return result

    def evaluate(self, net, values, cache):
        if net in values:
            return values[net]
        if net in cache:
            return cache[net]
        name, pin = self.driver[net]
        cell, pins = self.instances[name]
        inputs = {input_pin: self.evaluate(input_net, values, cache)
                  for input_pin, input_net in pins.items() if input_pin not in OUTPUT_PINS}
        result = liberty_eval(self.functions[cell][pin], inputs)
        cache[net] = result
        return result

    def cone(self, net, depth):
        """Nets in the fan-in of a net, to a depth in gates, registers excluded."""
        nets = [net]
        frontier = [net]
        for _ in range(depth):
            following = []
            for item in frontier:
                if item not in self.driver:
                    continue
                cell, pins = self.instances[self.driver[item][0]]
                if self.is_register(cell):
                    continue
                for input_pin, input_net in pins.items():
                    if input_pin not in OUTPUT_PINS and input_net not in nets:
                        nets.append(input_net)
                        following.append(input_net)
            frontier = following
        return nets

    def fanout(self, nets, depth):
        """Nets driven by gates in the fan-out of some nets, registers excluded."""
        found = []
        frontier = list(nets)
        for _ in range(depth):
            following = []
            for item in frontier:
                for name, _ in self.loads.get(item, []):
                    cell, pins = self.instances[name]
                    if self.is_register(cell):
                        continue
                    for pin, net in pins.items():
                        if pin in OUTPUT_PINS and net not in found and net not in nets:
                            found.append(net)
                            following.append(net)
            frontier = following
        return found


def liberty_eval(expression, inputs):
    tokens = re.findall(r"[A-Za-z_]\w*|[()!*+^']|\s+|.", expression)
    position = 0

    def peek():
        nonlocal position
        while position < len(tokens) and tokens[position].isspace():
            position += 1
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        token = peek()
        position += 1
        return token

    def primary():
        token = take()
        if token == "!":
            return ~primary()
        if token == "(":
            value = disjunction()
            if take() != ")":
                raise ValueError(expression)
        elif token in inputs:
            value = inputs[token]
        elif token in ("0", "1"):
            value = numpy.full_like(next(iter(inputs.values())), token == "1")
        else:
            raise ValueError(f"{expression}: {token}")
        while peek() == "'":
            take()
            value = ~value
        return value

    def conjunction():
        value = primary()
        while True:
            token = peek()
            if token == "*":
                take()
                value = value & primary()
            elif token is not None and (token in inputs or token in "!("):
                value = value & primary()
            else:
                return value

    def exclusive():
        value = conjunction()
        while peek() == "^":
            take()
            value = value ^ conjunction()
        return value

    def disjunction():
        value = exclusive()
        while peek() == "+":
            take()
            value = value | exclusive()
        return value

    return disjunction()


def truth_table(netlist, net, registers):
    """Value of a net for every combination of the registers' Q (QN nets given)."""
    count = len(registers)
    rows = numpy.arange(1 << count, dtype=numpy.uint32)
    values = {}
    for bit, qn_net in enumerate(registers):
        values[qn_net] = ((rows >> bit) & 1) == 0
    return netlist.evaluate(net, values, {}), rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    netlist = Netlist(read_netlist(arguments.netlist), read_functions(arguments.liberty))
    points = []

    # Slot choice: the net that gives each slot's free term, ~busy & credit, or its inverse
    for slot in range(4):
        busy = netlist.find_register(rf"u_band\.u_gather\.g_slot\[{slot}\]\.u_slot\.busy")
        reserved = [netlist.find_register(rf"u_band\.u_merge\.g_queue\[{slot}\]\.u_queue\.reserved\[{bit}\]")
                    for bit in range(3)]
        registers = [netlist.output(busy)] + [netlist.output(name) for name in reserved]
        rows = numpy.arange(16)
        q = [((rows >> bit) & 1) == 1 for bit in range(4)]
        free = ~q[0] & (~q[3] | q[1] | q[2])
        matches = {}
        for net in netlist.fanout(registers, 4):
            support = netlist.support(net, 4)
            if support is None or not support <= set(registers):
                continue
            table, _ = truth_table(netlist, net, registers)
            if numpy.array_equal(table, free):
                matches[net] = "free"
            elif numpy.array_equal(table, ~free):
                matches[net] = "not_free"
        roots = [net for net in matches
                 if not any(input_net in matches for pin, input_net in
                            netlist.instances[netlist.driver[net][0]][1].items() if pin not in OUTPUT_PINS)]
        if len(roots) != 1:
            sys.exit(f"ECO POINTS ERROR: slot {slot} has {len(roots)} nets that start its free term: {roots}")
        print(f"slot {slot}: {roots[0]} gives {matches[roots[0]]} ({len(matches)} nets carry the term)")
        points.append(("slot_free_net", slot, roots[0]))
        points.append(("slot_free_polarity", slot, matches[roots[0]]))

    # Configuration write to the low addresses, and both polarities of the decoder's reset, in
    # the enable cone of the swath_lines register's clock gate
    gate = "u_decoder.u_swath_lines_gate.u_cell"
    if gate not in netlist.instances:
        sys.exit(f"ECO POINTS ERROR: no instance {gate}")
    record = lambda bit: netlist.output(netlist.find_register(rf"u_decoder\.record\[{bit}\]"))
    register = lambda pattern: netlist.output(netlist.find_register(pattern))
    reset = register(r"u_core_reset_sync\.rst_n")
    held = register(r"u_decoder\.record_held")
    taken = register(r"u_decoder\.taken_last")
    head = register(r"u_band\.u_issue\.head_valid")
    count = [register(rf"u_band\.u_issue\.count\[{bit}\]") for bit in range(4)]
    credits = [register(rf"u_mapper\.credit_count\[{bit}\]") for bit in range(3)]
    slots = [register(rf"u_band\.u_gather\.g_slot\[{slot}\]\.u_slot\.busy") for slot in range(4)]
    opcode = [record(bit) for bit in range(60, 64)]
    address = [record(bit) for bit in (58, 59)]
    drain = [held, taken, head] + count + credits + slots + opcode + address
    config_low = None
    reset_true = None
    reset_false = None
    for net in netlist.cone(netlist.instances[gate][1]["ENA"], 12):
        support = netlist.support(net, len(drain))
        if support is None:
            continue
        if support == {reset}:
            table, rows = truth_table(netlist, net, [reset])
            if numpy.array_equal(table, rows == 1):
                reset_true = reset_true or net
            elif numpy.array_equal(table, rows == 0):
                reset_false = reset_false or net
            continue
        if not support <= set(drain) or len(support) < len(drain) - 2:
            continue
        table, rows = truth_table(netlist, net, drain)
        bit = lambda qn_net: ((rows >> drain.index(qn_net)) & 1) == 1
        drained = ~bit(head) & ~bit(taken)
        for item in count + credits + slots:
            drained &= ~bit(item)
        expected = bit(held) & drained & bit(opcode[0]) & bit(opcode[1]) & ~bit(opcode[2]) & ~bit(opcode[3])
        expected &= ~bit(address[0]) & ~bit(address[1])
        if numpy.array_equal(table, expected):
            config_low = config_low or net
    for label, net in (("configuration write to 0x00-0x3F", config_low), ("core reset", reset_true),
                       ("inverted core reset", reset_false)):
        if net is None:
            sys.exit(f"ECO POINTS ERROR: no net carries the {label} in the cone of {gate}")
    print(f"configuration write to addresses 0x00 to 0x3F: {config_low}")
    print(f"core reset: {reset_true}, inverted: {reset_false}")
    points += [("config_low_net", None, config_low), ("reset_net", None, reset_true),
               ("reset_n_net", None, reset_false)]

    with open(arguments.output, "w") as handle:
        handle.write("# Generated by scripts/eco_points.py from the routed release 1.3 netlist\n")
        for key, index, value in points:
            name = key if index is None else f"{key}({index})"
            handle.write(f"set eco_point({name}) {{{value}}}\n" if index is None else
                         f"set eco_point({key},{index}) {{{value}}}\n")
    print(f"ECO POINTS: {len(points)} written to {arguments.output}")


if __name__ == "__main__":
    main()
