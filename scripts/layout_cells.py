"""Cells of a DEF with their masters' sizes from the LEF, shared by the spare scripts."""

import re


class LayoutError(Exception):
    pass


SPARE_CELL = re.compile(r"^spare_(\d+)_(\d+|tiehi|tielo)$")


def read_lef_macros(paths):
    macros = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise LayoutError("cannot read LEF %s: %s" % (path, error.strerror))
        for match in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
            name, body = match.group(1), match.group(2)
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
            kind = re.search(r"^\s*CLASS\s+([^;]+?)\s*;", body, re.M)
            if size is None or kind is None:
                raise LayoutError("%s: macro %s without SIZE or CLASS" % (path, name))
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
                direction = re.search(r"^\s*DIRECTION\s+(\w+)", pin.group(2), re.M)
                pins[pin.group(1)] = direction.group(1) if direction else None
            macros[name] = {"width": float(size.group(1)), "height": float(size.group(2)),
                            "class": " ".join(kind.group(1).split()), "pins": pins}
    if not macros:
        raise LayoutError("no macros in %s" % " ".join(paths))
    return macros


def is_standard_cell(macro):
    """Logic, buffers, flops and ties count, and fill, decaps, taps, blocks and pads do not."""
    kind = macro["class"]
    return kind in ("CORE", "CORE TIEHIGH", "CORE TIELOW", "CORE ANTENNACELL")


def def_statements(path, sections):
    """Yield (section, statement) of the named sections and the header statements."""
    section = None
    pending = ""
    try:
        text = open(path)
    except OSError as error:
        raise LayoutError("cannot read DEF %s: %s" % (path, error.strerror))
    with text:
        for line in text:
            stripped = line.strip()
            if section is None:
                if not stripped or stripped.startswith("#"):
                    continue
                words = stripped.split()
                if words[0] in sections:
                    section = words[0]
                    yield None, stripped
                    continue
                if words[0] == "END" and len(words) == 2 and words[1] == "DESIGN":
                    return
                if words[0] in ("VERSION", "DESIGN", "UNITS", "DIEAREA", "ROW", "DIVIDERCHAR", "BUSBITCHARS"):
                    yield None, stripped
                continue
            if stripped == "END " + section:
                yield "END", section
                section = None
                continue
            pending += " " + stripped
            if pending.rstrip().endswith(";"):
                yield section, pending.strip()
                pending = ""
    if section is not None:
        raise LayoutError("%s ends inside %s" % (path, section))


def read_def(path, lef):
    """Die, rows and placed components of a DEF, in um, with each cell's centre."""
    layout = {"path": path, "die": None, "rows": [], "cells": [], "units": None}
    component = re.compile(r"^-\s+(\S+)\s+(\S+)(.*);$")
    placement = re.compile(r"\+\s*(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
    for section, statement in def_statements(path, ("COMPONENTS",)):
        if section == "END":
            break
        if section is None:
            words = statement.replace("(", " ").replace(")", " ").split()
            if words[0] == "COMPONENTS":
                layout["count"] = int(words[1])
            elif words[0] == "UNITS":
                layout["units"] = float(words[3])
            elif words[0] == "DIEAREA":
                if layout["units"] is None:
                    raise LayoutError("%s: DIEAREA before UNITS" % path)
                numbers = [float(word) / layout["units"] for word in words[1:-1]]
                xs, ys = numbers[0::2], numbers[1::2]
                layout["die"] = (min(xs), min(ys), max(xs), max(ys))
            elif words[0] == "ROW":
                site = words[2]
                x, y = float(words[3]) / layout["units"], float(words[4]) / layout["units"]
                count = int(words[7]) if len(words) > 7 and words[6] == "DO" else 1
                step = float(words[11]) / layout["units"] if len(words) > 11 and words[10] == "STEP" else 0.0
                layout["rows"].append({"site": site, "x": x, "y": y, "count": count, "step": step})
            continue
        match = component.match(statement)
        if match is None:
            raise LayoutError("%s: component statement not understood: %s" % (path, statement[:120]))
        name, master, rest = match.group(1).replace("\\", ""), match.group(2), match.group(3)
        if master not in lef:
            raise LayoutError("%s: %s is a %s, which no LEF given defines" % (path, name, master))
        placed = placement.search(rest)
        if placed is None:
            raise LayoutError("%s: %s is not placed" % (path, name))
        status, x, y, orient = placed.group(1), int(placed.group(2)), int(placed.group(3)), placed.group(4)
        macro = lef[master]
        width, height = macro["width"], macro["height"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        left, bottom = x / layout["units"], y / layout["units"]
        layout["cells"].append({
            "name": name, "master": master, "status": status, "orient": orient,
            "x": left + width / 2, "y": bottom + height / 2,
            "box": (left, bottom, left + width, bottom + height),
            "area": macro["width"] * macro["height"], "class": macro["class"]})
    if layout["die"] is None:
        raise LayoutError("%s has no DIEAREA" % path)
    if not layout["cells"]:
        raise LayoutError("%s has no components" % path)
    if layout.get("count") != len(layout["cells"]):
        raise LayoutError("%s declares %s components and lists %d" % (path, layout.get("count"), len(layout["cells"])))
    return layout


def read_nets(path):
    """Pins of every net of a DEF, as (instance, pin) pairs, with PIN for a port."""
    nets = {}
    section = False
    name = None
    collecting = False
    try:
        text = open(path)
    except OSError as error:
        raise LayoutError("cannot read DEF %s: %s" % (path, error.strerror))
    pair = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    with text:
        for line in text:
            stripped = line.strip()
            if not section:
                if stripped.startswith("NETS "):
                    section = True
                continue
            if stripped == "END NETS":
                return nets
            if stripped.startswith("- "):
                words = stripped.split(None, 2)
                name = words[1].replace("\\", "")
                nets[name] = []
                collecting = True
                stripped = words[2] if len(words) > 2 else ""
            if collecting:
                for instance, pin in pair.findall(stripped.split("+")[0]):
                    nets[name].append((instance.replace("\\", ""), pin))
                if "+" in stripped or ";" in stripped:
                    collecting = False
    raise LayoutError("%s has no complete NETS section" % path)


def read_connections(path):
    """Nets of a DEF by name, and the net of each (instance, pin)."""
    nets = read_nets(path)
    return {"nets": nets, "pins": {pin: net for net, pins in nets.items() for pin in pins}}


# Clock of a flop, traced from its clock pin up through buffers, inverters and clock gates
# to a port
def clock_of(flop, cells, lef, nets):
    """The port whose clock reaches a flop's CLK pin, or None and the reason."""
    net_of = nets["pins"]
    net = net_of.get((flop, "CLK"))
    if net is None:
        return None, "clock pin open"
    for _ in range(100):
        ports = [pin for instance, pin in nets["nets"][net] if instance == "PIN"]
        if ports:
            return ports[0], None
        drivers = [(instance, pin) for instance, pin in nets["nets"][net]
                   if instance in cells and lef[cells[instance]["master"]]["pins"].get(pin) == "OUTPUT"]
        if len(drivers) != 1:
            return None, "clock net %s has %d drivers" % (net, len(drivers))
        instance = drivers[0][0]
        pins = lef[cells[instance]["master"]]["pins"]
        inputs = [pin for pin, direction in pins.items() if direction == "INPUT"]
        source = "CLK" if "CLK" in inputs else (inputs[0] if len(inputs) == 1 else None)
        if source is None or (instance, source) not in net_of:
            return None, "clock net %s comes from %s" % (net, instance)
        net = net_of[(instance, source)]
    return None, "clock of %s not traced in 100 steps" % flop


def spare_key(name):
    """(cluster, cell) of a spare name, or None for other cells. Other spare_ names raise."""
    if not name.startswith("spare_"):
        return None
    match = SPARE_CELL.match(name)
    if match is None:
        raise LayoutError("%s starts with spare_ but is neither spare_K_N nor a cluster's tie cell" % name)
    return int(match.group(1)), match.group(2)


def master_stem(master):
    """The kit's cell name without its library suffix (INVx1 for INVx1_ASAP7_75t_L)."""
    return re.sub(r"_ASAP7_75t_[A-Z]+$", "", master)


def drive_strength(master):
    """Drive from the kit's size suffix: x2 is 2, xp67 is 0.67, x1p5 is 1.5, x6f is 6."""
    match = re.search(r"x(\d*)(?:p(\d+))?[A-Za-z]*$", master_stem(master))
    if match is None or not (match.group(1) or match.group(2)):
        raise LayoutError("%s has no drive suffix" % master)
    whole = int(match.group(1) or 0)
    fraction = float("0." + match.group(2)) if match.group(2) else 0.0
    return whole + fraction
