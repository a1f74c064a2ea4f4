#!/usr/bin/env python3
"""Spare clusters of a level's final layout, their share of its cell area, and the ECO replay."""

import argparse
import csv
import hashlib
import json
import math
import os
import re
import sys
from collections import Counter, defaultdict

from constant_registers import CheckError, read_liberty
from layout_cells import (LayoutError, clock_of, drive_strength, is_standard_cell, master_stem, read_connections,
                          read_def, read_lef_macros, spare_key)
from spare_functions import cell_model, covers


class ReportError(Exception):
    pass


# Replay list
# A line names its place either as x and y, the cell's centre in um, or as an anchor, a
# regular expression on instance names whose matches' mean centre is the place. A flop may
# name its clock port, and then takes only a spare flop of that clock.
def read_replay(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise ReportError("cannot read the replay list %s: %s" % (path, error.strerror))
    body = [(number, line) for number, line in enumerate(lines, 1) if line.strip() and not line.startswith("#")]
    if not body:
        raise ReportError("%s holds no header" % path)
    header = next(csv.reader([body[0][1]]))
    for column in ("eco", "instance", "master"):
        if column not in header:
            raise ReportError("%s: header has no column %s" % (path, column))
    by_place = "x" in header and "y" in header
    by_anchor = "anchor" in header
    if by_place == by_anchor:
        raise ReportError("%s: header needs either x and y or anchor" % path)
    cells = []
    for number, line in body[1:]:
        fields = next(csv.reader([line]))
        if len(fields) != len(header) or any(not field.strip() for field in fields):
            raise ReportError("%s:%d: line not understood: %s" % (path, number, line))
        row = dict(zip(header, (field.strip() for field in fields)))
        cell = {"eco": row["eco"], "instance": row["instance"], "master": row["master"], "line": number,
                "clock": row.get("clock", "-").strip("-")}
        if by_place:
            try:
                cell["x"], cell["y"] = float(row["x"]), float(row["y"])
            except ValueError:
                raise ReportError("%s:%d: place not understood: %s" % (path, number, line))
        else:
            try:
                cell["anchor"] = re.compile(row["anchor"])
            except re.error as error:
                raise ReportError("%s:%d: anchor %r: %s" % (path, number, row["anchor"], error))
        cells.append(cell)
    if not cells:
        raise ReportError("%s lists no cells" % path)
    if len({cell["instance"] for cell in cells}) != len(cells):
        raise ReportError("%s names an instance twice" % path)
    return cells


def place_anchors(cells, layout):
    for cell in cells:
        if "anchor" not in cell:
            continue
        found = [other for other in layout["cells"] if cell["anchor"].fullmatch(other["name"])]
        if not found:
            raise ReportError("anchor %s of %s matches no instance of %s"
                              % (cell["anchor"].pattern, cell["instance"], layout["path"]))
        cell["x"] = sum(other["x"] for other in found) / len(found)
        cell["y"] = sum(other["y"] for other in found) / len(found)
        cell["anchored"] = len(found)


# Maximum matching of replay cells to spares, by augmenting paths
def match(cells, candidates):
    owner = {}

    def augment(index, seen):
        for spare in candidates[index]:
            if spare in seen:
                continue
            seen.add(spare)
            if spare not in owner or augment(owner[spare], seen):
                owner[spare] = index
                return True
        return False

    for index in range(len(cells)):
        augment(index, set())
    return {index: spare for spare, index in owner.items()}


# Sign-off's figures count only where its report lists this DEF among its inputs
def signoff_figures(path, def_file):
    if not path:
        return None, "no sign-off report given"
    with open(def_file, "rb") as data:
        digest = hashlib.sha256(data.read()).hexdigest()
    try:
        report = json.load(open(path))
        figures = report["figures"]
        area, cells = float(figures["cell_area_um2"]), int(figures["placed_cells"])
        inputs = report["inputs"].values()
    except (OSError, ValueError, KeyError, TypeError, AttributeError) as error:
        return None, "sign-off report %s not read (%s)" % (path, error)
    if digest not in inputs:
        return None, "sign-off report %s was made on another DEF" % path
    return (area, cells), None


def number(value, digits=2):
    return "{:,.{}f}".format(value, digits)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--replay", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--signoff-report", help="sign-off's report.json of the same layout, for its cell area")
    parser.add_argument("--share", nargs=2, type=float, default=(1.0, 2.0), metavar=("LOW", "HIGH"),
                        help="spare share of the standard-cell area in percent")
    parser.add_argument("--reach", type=float, default=20.0, help="um from a replay cell's place to its spare")
    args = parser.parse_args()

    if os.path.exists(args.output):
        os.remove(args.output)
    try:
        lef = read_lef_macros(args.lef)
        layout = read_def(args.def_file, lef)
        nets = read_connections(args.def_file)
        replay = read_replay(args.replay)
        place_anchors(replay, layout)
        liberty = read_liberty(args.liberty)
    except (LayoutError, ReportError, CheckError, OSError) as error:
        sys.exit("SPARE REPORT FAIL %s: %s" % (args.level, error))

    problems = []

    # Clusters
    clusters = defaultdict(list)
    try:
        for cell in layout["cells"]:
            key = spare_key(cell["name"])
            if key is not None:
                clusters[key[0]].append((key[1], cell))
    except LayoutError as error:
        sys.exit("SPARE REPORT FAIL %s: %s" % (args.level, error))
    if not clusters:
        sys.exit("SPARE REPORT FAIL %s: %s holds no spare_ cells" % (args.level, args.def_file))
    spares = [cell for members in clusters.values() for _, cell in members]
    for cell in spares:
        if cell["status"] not in ("FIRM", "FIXED"):
            problems.append("%s is %s, not FIRM or FIXED" % (cell["name"], cell["status"]))
        if not is_standard_cell(lef[cell["master"]]):
            problems.append("%s is a %s of class %s" % (cell["name"], cell["master"], lef[cell["master"]]["class"]))
        if cell["master"] not in liberty:
            problems.append("%s is a %s, which no Liberty given defines" % (cell["name"], cell["master"]))
    placed = {cell["name"]: cell for cell in layout["cells"]}
    clocks = defaultdict(Counter)
    spare_clock = {}
    for cell in spares:
        if cell["master"] in liberty and liberty[cell["master"]]["ff"]:
            clock, reason = clock_of(cell["name"], placed, lef, nets)
            if clock is None:
                problems.append("spare flop %s: %s" % (cell["name"], reason))
            else:
                clocks[spare_key(cell["name"])[0]][clock] += 1
                spare_clock[cell["name"]] = clock
    for index, members in sorted(clusters.items()):
        roles = [role for role, _ in members]
        for tie in ("tiehi", "tielo"):
            if tie not in roles:
                problems.append("cluster %d has no spare_%d_%s" % (index, index, tie))
    if problems:
        for problem in problems[:20]:
            print("SPARE REPORT FAIL %s: %s" % (args.level, problem))
        sys.exit("SPARE REPORT FAIL %s: %d problems with the spare cells%s" % (
            args.level, len(problems), ", the first 20 above" if len(problems) > 20 else ""))

    # Areas
    standard = [cell for cell in layout["cells"] if is_standard_cell(lef[cell["master"]])]
    standard_area = sum(cell["area"] for cell in standard)
    spare_area = sum(cell["area"] for cell in spares)
    share = 100.0 * spare_area / standard_area

    # Replay candidates: a spare of a covering function, at least the cell's drive, within reach
    models = {}

    def model_of(master):
        if master not in models:
            models[master] = cell_model(liberty[master]) if master in liberty else None
        return models[master]

    by_name = {cell["name"]: cell for cell in spares}
    pool = [cell for cell in spares if model_of(cell["master"])["usable"] and model_of(cell["master"])["inputs"]]
    cover_cache = {}
    candidates = []
    nearest = []
    for cell in replay:
        if model_of(cell["master"]) is None:
            sys.exit("SPARE REPORT FAIL %s: %s of %s is a %s, which no Liberty given defines"
                     % (args.level, cell["instance"], args.replay, cell["master"]))
        if not model_of(cell["master"])["usable"]:
            sys.exit("SPARE REPORT FAIL %s: %s is a %s, which has no function to replay (%s)"
                     % (args.level, cell["instance"], cell["master"], model_of(cell["master"])["reason"]))
        fitting = []
        for spare in pool:
            if cell["clock"] and spare_clock.get(spare["name"]) != cell["clock"]:
                continue
            pair = (spare["master"], cell["master"])
            if pair not in cover_cache:
                cover = covers(model_of(spare["master"]), model_of(cell["master"]))
                try:
                    strong = drive_strength(spare["master"]) >= drive_strength(cell["master"])
                except LayoutError as error:
                    sys.exit("SPARE REPORT FAIL %s: %s" % (args.level, error))
                cover_cache[pair] = len(cover["tied"]) if cover is not None and strong else None
            if cover_cache[pair] is not None:
                fitting.append((math.hypot(spare["x"] - cell["x"], spare["y"] - cell["y"]), cover_cache[pair],
                                spare["name"]))
        fitting.sort()
        nearest.append(fitting[0] if fitting else None)
        # Spares that need fewer tied inputs and less drive are tried first, to keep the larger gates free
        candidates.append([name for distance, tied, name in
                           sorted(fitting, key=lambda entry: (entry[1], drive_strength(by_name[entry[2]]["master"]),
                                                              entry[0]))
                           if distance <= args.reach])
    assigned = match(replay, candidates)

    # Report
    lines = ["Spare cells of %s (%s)" % (args.level, args.def_file), ""]
    lines.append("%-8s %5s %9s %16s  %-33s  %s" % ("cluster", "cells", "area um2", "centre (um)", "box (um)",
                                                   "flops by clock"))
    for index, members in sorted(clusters.items()):
        cells = [cell for _, cell in members]
        centre_x = sum(cell["x"] for cell in cells) / len(cells)
        centre_y = sum(cell["y"] for cell in cells) / len(cells)
        box = (min(cell["box"][0] for cell in cells), min(cell["box"][1] for cell in cells),
               max(cell["box"][2] for cell in cells), max(cell["box"][3] for cell in cells))
        lines.append("%-8d %5d %9.3f %16s  %-33s  %s" % (
            index, len(cells), sum(cell["area"] for cell in cells), "%.2f, %.2f" % (centre_x, centre_y),
            "%.2f, %.2f to %.2f, %.2f" % box,
            ", ".join("%s %d" % (clock, count) for clock, count in sorted(clocks[index].items())) or "none"))
    lines.append("")
    lines.append("Contents by master, cells in each cluster")
    contents = {index: Counter("%s_%s" % (master_stem(cell["master"]), cell["master"].rsplit("_", 1)[-1])
                               for _, cell in members) for index, members in clusters.items()}
    masters = sorted({master for counts in contents.values() for master in counts})
    groups = defaultdict(list)
    for index in sorted(contents):
        groups[tuple(contents[index].get(master, 0) for master in masters)].append(index)
    for counts, indices in sorted(groups.items(), key=lambda item: item[1][0]):
        lines.append("  clusters %s:" % ", ".join(str(index) for index in indices))
        lines.append("    " + ", ".join("%s %d" % (master, count) for master, count in zip(masters, counts) if count))
    total = Counter(cell["master"] for cell in spares)
    lines.append("  all clusters: " + ", ".join("%s %d" % (master_stem(master), count)
                                                for master, count in sorted(total.items())))
    lines.append("")

    lines.append("%-52s %10s %12s" % ("", "cells", "area um2"))
    lines.append("%-52s %10s %12s" % ("spare cells, %d clusters" % len(clusters), "{:,}".format(len(spares)),
                                      number(spare_area, 3)))
    lines.append("%-52s %10s %12s" % ("standard cells (logic, flops, ties; no fill or taps)",
                                      "{:,}".format(len(standard)), number(standard_area, 3)))
    lines.append("%-52s %10s %12s" % ("standard cells without spares", "{:,}".format(len(standard) - len(spares)),
                                      number(standard_area - spare_area, 3)))
    signoff, reason = signoff_figures(args.signoff_report, args.def_file)
    if signoff is None:
        lines.append("%s, so sign-off's cell area is not compared" % reason)
    else:
        signoff_area, signoff_cells = signoff
        lines.append("%-52s %10s %12s" % ("sign-off cell_area_um2 and placed_cells",
                                          "{:,}".format(signoff_cells), number(signoff_area, 3)))
        lines.append("%-52s %10s %12s" % ("sign-off's figures less the spares", "{:,}".format(signoff_cells - len(spares)),
                                          number(signoff_area - spare_area, 3)))
        lines.append("this report's standard-cell area less sign-off's cell area (%s): %s um2"
                     % (args.signoff_report, number(standard_area - signoff_area, 3)))
    share_ok = args.share[0] <= share <= args.share[1]
    lines.append("spare share of the standard-cell area: %.2f%% (%s %g%% to %g%%)"
                 % (share, "within" if share_ok else "OUTSIDE", args.share[0], args.share[1]))
    lines.append("")

    lines.append("Replay of %s: each cell on a spare of its function or one covering it with inputs tied," % args.replay)
    lines.append("at least its drive, a flop on its clock, within %g um of its place, each spare used once" % args.reach)
    lines.append("%-18s %-44s %-10s %16s  %-16s %-10s %8s" % ("eco", "cell", "master", "place (um)", "spare", "master",
                                                               "dist um"))
    left_over = 0
    for index, cell in enumerate(replay):
        place = "%.2f, %.2f" % (cell["x"], cell["y"])
        if index in assigned:
            spare = by_name[assigned[index]]
            lines.append("%-18s %-44s %-10s %16s  %-16s %-10s %8.2f" % (
                cell["eco"], cell["instance"], master_stem(cell["master"]), place, spare["name"],
                master_stem(spare["master"]), math.hypot(spare["x"] - cell["x"], spare["y"] - cell["y"])))
            continue
        left_over += 1
        if nearest[index] is None:
            reason = "no spare of its function and drive"
        elif candidates[index]:
            reason = "its %d fitting spares within reach went to other cells" % len(candidates[index])
        else:
            reason = "nearest fitting spare %s at %.2f um" % (nearest[index][2], nearest[index][0])
        lines.append("%-18s %-44s %-10s %16s  %-16s %s" % (cell["eco"], cell["instance"], master_stem(cell["master"]),
                                                            place, "LEFT OVER", reason))
    lines.append("")

    failures = []
    if left_over:
        failures.append("%d of %d replay cells left over" % (left_over, len(replay)))
    if not share_ok:
        failures.append("spares are %.2f%% of the standard-cell area, outside %g%% to %g%%"
                        % (share, args.share[0], args.share[1]))
    if failures:
        lines.append("SPARE REPORT FAIL %s: %s" % (args.level, ", ".join(failures)))
    else:
        lines.append("SPARE REPORT PASS %s: %d of %d replay cells on spares, %d spares in %d clusters, %.2f%% of the "
                     "standard-cell area" % (args.level, len(replay), len(replay), len(spares), len(clusters), share))
    with open(args.output, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
