#!/usr/bin/env python3
"""Copy of a DEF without the spare clusters that have a cell within a radius of some replay cells."""

import argparse
import csv
import math
import re
import sys

from layout_cells import LayoutError, spare_key


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--replay", required=True, help="replay list with x and y")
    parser.add_argument("--near", required=True, help="regular expression on the replay list's instances")
    parser.add_argument("--radius", type=float, required=True, help="um from the mean place of those cells")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    rows = [line for line in open(args.replay).read().splitlines() if line.strip() and not line.startswith("#")]
    places = [(float(row["x"]), float(row["y"])) for row in csv.DictReader(rows)
              if re.fullmatch(args.near, row["instance"])]
    if not places:
        sys.exit("SPARE CASE FAIL: no cell of %s matches %s" % (args.replay, args.near))
    centre_x = sum(x for x, _ in places) / len(places)
    centre_y = sum(y for _, y in places) / len(places)

    # Clusters to drop, by their cells' placement points
    # A cell's point is its lower-left corner, at most a cell's width from its centre, so the
    # radius is taken at 2 um more to be sure that no cell within it stays.
    units = None
    drop = set()
    component = re.compile(r"^\s*-\s+(\S+)\s+\S+\s.*\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(args.def_file) as text:
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            match = component.match(line)
            if match is None or not match.group(1).startswith("spare_"):
                continue
            try:
                cluster = spare_key(match.group(1))[0]
            except LayoutError as error:
                sys.exit("SPARE CASE FAIL: %s" % error)
            x, y = int(match.group(2)) / units, int(match.group(3)) / units
            if math.hypot(x - centre_x, y - centre_y) <= args.radius + 2.0:
                drop.add(cluster)
    if not drop:
        sys.exit("SPARE CASE FAIL: no spare cluster within %g um of %.2f, %.2f" % (args.radius, centre_x, centre_y))

    kept = []
    removed = 0
    section = False
    with open(args.def_file) as text:
        for line in text:
            if line.startswith("COMPONENTS "):
                section = True
            elif line.startswith("END COMPONENTS"):
                section = False
            elif section:
                match = component.match(line)
                if match and match.group(1).startswith("spare_") and spare_key(match.group(1))[0] in drop:
                    removed += 1
                    continue
            kept.append(line)
    for index, line in enumerate(kept):
        if line.startswith("COMPONENTS "):
            kept[index] = "COMPONENTS %d ;\n" % (int(line.split()[1]) - removed)
            break
    with open(args.output, "w") as output:
        output.writelines(kept)
    print("SPARE CASE: %d clusters (%s) and their %d cells dropped within %g um of %.2f, %.2f"
          % (len(drop), ", ".join(str(cluster) for cluster in sorted(drop)), removed, args.radius, centre_x, centre_y))


if __name__ == "__main__":
    main()
