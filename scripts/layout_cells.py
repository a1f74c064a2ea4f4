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
            macros[name] = {"width": float(size.group(1)), "height": float(size.group(2)),
                            "class": " ".join(kind.group(1).split())}
    if not macros:
        raise LayoutError("no macros in %s" % " ".join(paths))
    return macros


def is_standard_cell(macro):
    """Logic, buffers, flops and ties count; fill, decaps, taps, blocks and pads do not."""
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


def spare_key(name):
    """(cluster, cell) of a spare name, None for other cells; other spare_ names raise."""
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
