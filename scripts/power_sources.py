#!/usr/bin/env python3
"""Feed points for static IR drop at the top, one VDD and one VSS bump pad every 50 um."""

import argparse
import re
import sys


def read_straps(def_file, layer):
    """Die box and the straps of each supply net on one layer, in um."""
    die = None
    units = None
    straps = {}
    net = None
    in_special = False
    with open(def_file) as text:
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = numbers[:4]
            elif line.startswith("SPECIALNETS"):
                in_special = True
            elif line.startswith("END SPECIALNETS"):
                break
            elif in_special:
                start = re.match(r"\s*- (\S+)", line)
                if start:
                    net = start.group(1)
                    continue
                wire = re.search(
                    r"(?:ROUTED|NEW) %s (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)" % layer, line)
                if wire and net:
                    width, x1, y1, x2, y2 = wire.groups()
                    x2 = x1 if x2 == "*" else x2
                    y2 = y1 if y2 == "*" else y2
                    straps.setdefault(net, []).append(
                        [float(value) for value in (width, x1, y1, x2, y2)])
    if units is None or die is None:
        sys.exit("%s has no UNITS or DIEAREA line" % def_file)
    die = [value / units for value in die]
    for net in straps:
        straps[net] = [[value / units for value in strap] for strap in straps[net]]
    return die, straps


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed or placed DEF of the top")
    parser.add_argument("--layer", default="M9", help="top supply layer")
    parser.add_argument("--power", default="VDD")
    parser.add_argument("--ground", default="VSS")
    parser.add_argument("--pitch", type=float, default=50.0, help="bump pitch of each net, um")
    parser.add_argument("--pad", type=float, default=16.0, help="pad side, um")
    parser.add_argument("--row", type=float, default=25.0, help="centre of the lowest VDD pad row, um")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    die, straps = read_straps(args.def_file, args.layer)
    for net in (args.power, args.ground):
        if not straps.get(net):
            sys.exit("%s has no %s straps of %s" % (args.def_file, args.layer, net))
        if any(strap[1] != strap[3] for strap in straps[net]):
            sys.exit("%s straps of %s are not all vertical" % (args.layer, net))

    # Pad columns
    # The bumps stand in a checkerboard: VDD and VSS pads alternate along x at half the
    # pitch, and each VSS row sits half a pitch above a VDD row, so that every 50 um square
    # holds one of each. A column is centred between a VDD strap and the VSS strap next to
    # it, which puts both straps under the pad. Columns start with the first pair whose pad
    # fits inside the die.
    half = args.pad / 2
    power_x = sorted(strap[1] for strap in straps[args.power])
    ground_x = sorted(strap[1] for strap in straps[args.ground])
    pairs = []
    for x in power_x:
        nearest = min(ground_x, key=lambda other: abs(other - x))
        centre = (x + nearest) / 2
        if abs(nearest - x) < half and die[0] + half <= centre <= die[2] - half:
            pairs.append(centre)
    if len(pairs) < 2:
        sys.exit("fewer than two %s strap pairs fit a %.1f um pad" % (args.layer, args.pad))
    step = pairs[1] - pairs[0]
    if abs(step - args.pitch / 2) > 0.01 or any(abs(b - a - step) > 0.01 for a, b in zip(pairs, pairs[1:])):
        sys.exit("%s strap pairs are not at half the bump pitch (%.3f um found)" % (args.layer, step))

    # Pads, each wholly inside the die
    pads = {args.power: [], args.ground: []}
    for column, x in enumerate(pairs):
        net = args.power if column % 2 == 0 else args.ground
        y = args.row + (0 if net == args.power else args.pitch / 2)
        while y + half <= die[3]:
            if y - half >= die[1]:
                pads[net].append((x, y))
            y += args.pitch

    # Feed points on every strap of the pad's net whose centre line lies under the pad
    sources = {}
    for net, centres in pads.items():
        points = []
        for x, y in centres:
            under = [strap for strap in straps[net]
                     if x - half <= strap[1] <= x + half and min(strap[2], strap[4]) <= y <= max(strap[2], strap[4])]
            if not under:
                sys.exit("the %s pad at (%.3f, %.3f) covers no %s strap" % (net, x, y, args.layer))
            points.extend((strap[1], y) for strap in under)
        sources[net] = points

    with open(args.output, "w") as toml:
        toml.write("# Generated by scripts/power_sources.py from %s; do not edit\n" % args.def_file)
        for net in (args.power, args.ground):
            first = pads[net][0]
            toml.write("# %s: %d pads of %.0f um, centred at x = %.3f + %.0f i, y = %.3f + %.0f j um\n" % (
                net, len(pads[net]), args.pad, first[0], args.pitch, first[1], args.pitch))
        toml.write("\n[power]\n")
        for net in (args.power, args.ground):
            items = ", ".join('["%s", %.3f, %.3f]' % (args.layer, x, y) for x, y in sources[net])
            toml.write("sources.%s = [%s]\n" % (net, items))

    for net in (args.power, args.ground):
        print("%s: %d pads, %d feed points" % (net, len(pads[net]), len(sources[net])))


if __name__ == "__main__":
    main()
