"""Whether one kit cell can stand in for another, by the functions in their Liberty."""

import itertools

from constant_registers import CheckError, parse_function, variables


def evaluate(tree, values):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return 1 - evaluate(tree[1], values)
    results = [evaluate(child, values) for child in tree[1:]]
    if kind == "and":
        return int(all(results))
    if kind == "or":
        return int(any(results))
    return sum(results) % 2


def substitute(tree, values):
    kind = tree[0]
    if kind == "var":
        return values.get(tree[1], tree)
    if kind == "const":
        return tree
    return (kind,) + tuple(substitute(child, values) for child in tree[1:])


def cell_model(cell):
    """Inputs, clock and the output functions of a Liberty cell, or a reason why it has none.

    A flop's outputs are given as their value after the clock edge, as functions of the data
    inputs, so that flops compare like gates.
    """
    name = cell["name"]
    pins = cell["pins"]
    inputs = sorted(pin for pin, data in pins.items() if data["direction"] == "input")
    outputs = sorted(pin for pin, data in pins.items() if data["direction"] == "output")
    if cell["latch"] or cell["statetable"] or cell["gating"]:
        return {"name": name, "usable": False, "reason": "latch, clock gate or state table"}
    functions = {}
    clock = None
    clocked_on = None
    try:
        if cell["ff"]:
            ff = cell["ff"]
            if "clear" in ff or "preset" in ff:
                return {"name": name, "usable": False, "reason": "flop with asynchronous clear or preset"}
            state, inverse = ff["names"][0], ff["names"][1]
            next_state = parse_function(ff["next_state"], name)
            clocked_on = parse_function(ff["clocked_on"], name)
            clocks = variables(clocked_on)
            if len(clocks) != 1:
                return {"name": name, "usable": False, "reason": "clocked_on %s" % ff["clocked_on"]}
            clock = next(iter(clocks))
            clocked_on = substitute(clocked_on, {clock: ("var", "CLOCK")})
            after = {state: next_state, inverse: ("not", next_state)}
            for pin in outputs:
                if pins[pin]["function"] is None:
                    return {"name": name, "usable": False, "reason": "output %s has no function" % pin}
                functions[pin] = substitute(parse_function(pins[pin]["function"], name), after)
            inputs = [pin for pin in inputs if pin != clock]
        else:
            for pin in outputs:
                if pins[pin]["function"] is None:
                    return {"name": name, "usable": False, "reason": "output %s has no function" % pin}
                functions[pin] = parse_function(pins[pin]["function"], name)
    except CheckError as error:
        return {"name": name, "usable": False, "reason": str(error)}
    for pin, tree in functions.items():
        unknown = variables(tree) - set(inputs)
        if unknown:
            return {"name": name, "usable": False, "reason": "output %s reads %s" % (pin, sorted(unknown))}
    if not functions:
        return {"name": name, "usable": False, "reason": "no outputs"}
    return {"name": name, "usable": True, "inputs": inputs, "functions": functions,
            "clocked_on": clocked_on, "flop": cell["ff"] is not None}


def truth_table(tree, inputs):
    table = 0
    for index, bits in enumerate(itertools.product((0, 1), repeat=len(inputs))):
        if evaluate(tree, dict(zip(inputs, bits))):
            table |= 1 << index
    return table


def covers(spare, needed):
    """The pin map and tied inputs by which spare gives every output of needed, or None.

    Each input of the needed cell goes to its own spare input, and the spare inputs left over
    are tied to a constant.
    """
    if not (spare["usable"] and needed["usable"]) or spare["flop"] != needed["flop"]:
        return None
    if spare["flop"] and spare["clocked_on"] != needed["clocked_on"]:
        return None
    wanted = {pin: truth_table(tree, needed["inputs"]) for pin, tree in needed["functions"].items()}
    if len(needed["inputs"]) > len(spare["inputs"]):
        return None
    for chosen in itertools.permutations(spare["inputs"], len(needed["inputs"])):
        spare_inputs = [pin for pin in spare["inputs"] if pin not in chosen]
        for ties in itertools.product((0, 1), repeat=len(spare_inputs)):
            tied = dict(zip(spare_inputs, ties))
            found = {}
            for pin, table in wanted.items():
                for spare_pin, tree in spare["functions"].items():
                    mapped = substitute(tree, {**{source: ("var", target) for source, target in
                                                  zip(chosen, needed["inputs"])},
                                               **{source: ("const", value) for source, value in tied.items()}})
                    if truth_table(mapped, needed["inputs"]) == table:
                        found[pin] = spare_pin
                        break
                else:
                    break
            if len(found) == len(wanted):
                return {"inputs": dict(zip(needed["inputs"], chosen)), "tied": tied, "outputs": found}
    return None
