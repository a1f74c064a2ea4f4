#!/usr/bin/env python3
"""Flops that the layout added to a level, which must be exactly its spare flops, each with D tied."""

import argparse
import os
import sys

from constant_registers import CheckError, read_liberty, read_netlist
from layout_cells import LayoutError, read_def, read_lef_macros, spare_key


def fail(level, message):
    sys.exit("SPARE FLOPS FAIL %s: %s" % (level, message))


# Flops of a netlist by instance name
# Synthesis names a flop after its register, and the scan swap and resizing keep that name, so
# names pair the two netlists while the cell types differ.
# Fill and taps have no Liberty and are known by their LEF class.
def netlist_flops(path, top, liberty, lef, blocks):
    top, module = read_netlist(path, top)
    physical = {name for name, macro in lef.items() if macro["class"] in ("CORE SPACER", "CORE WELLTAP")}
    unknown = sorted({instance["type"] for instance in module["instances"]
                      if instance["type"] not in liberty and instance["type"] not in blocks | physical})
    if unknown:
        raise CheckError("%s has cells of no Liberty given: %s" % (path, ", ".join(unknown[:5])))
    flops = {instance["name"]: instance for instance in module["instances"]
             if instance["type"] in liberty and liberty[instance["type"]]["ff"]}
    return module, flops


def tie_value(cell):
    """1 or 0 for a cell whose only output is that constant and that has no inputs, else None."""
    pins = cell["pins"].values()
    if any(pin["direction"] == "input" for pin in pins):
        return None
    outputs = [pin for pin in pins if pin["direction"] == "output"]
    if len(outputs) == 1 and outputs[0]["function"] in ("0", "1"):
        return int(outputs[0]["function"])
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--synth", required=True, help="synthesized netlist")
    parser.add_argument("--final", required=True, help="final netlist")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF, for its spare cells")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--block", nargs="*", default=[], help="macros and partitions, which hold no flops here")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    if os.path.exists(args.output):
        os.remove(args.output)
    try:
        liberty = read_liberty(args.liberty)
        lef = read_lef_macros(args.lef)
        layout = read_def(args.def_file, lef)
        _, synth_flops = netlist_flops(args.synth, args.level, liberty, lef, set(args.block))
        final, final_flops = netlist_flops(args.final, args.level, liberty, lef, set(args.block))
        spare_flops = {cell["name"] for cell in layout["cells"]
                       if spare_key(cell["name"]) is not None and cell["master"] in liberty
                       and liberty[cell["master"]]["ff"]}
    except (CheckError, LayoutError, OSError) as error:
        fail(args.level, error)

    # Drivers of the final netlist's nets, with constants and assigns
    driver = {"1'b0": ("constant", 0), "1'b1": ("constant", 1)}
    for port, direction in final["ports"].items():
        if direction == "input":
            for bit in final["port_bits"][port]:
                driver[bit] = ("input port %s" % bit, None)
    for instance in final["instances"]:
        cell = liberty.get(instance["type"])
        if cell is None:
            continue
        for pin, bits in instance["pins"].items():
            if pin in cell["pins"] and cell["pins"][pin]["direction"] == "output":
                for bit in bits:
                    driver[bit] = (instance["name"], tie_value(cell))
    alias = {left: right for left, right in final["aliases"]}

    def d_source(instance):
        bits = instance["pins"].get("D", [])
        if len(bits) != 1:
            return None, "D unconnected"
        net = bits[0]
        for _ in range(len(alias) + 1):
            if net not in alias:
                break
            net = alias[net]
        if net not in driver:
            return None, "D on %s, which nothing in the netlist drives" % net
        name, value = driver[net]
        if value is None:
            return None, "D on %s, driven by %s" % (net, name)
        return value, "D on %s, tied to %d by %s" % (net, value, name)

    added = sorted(set(final_flops) - set(synth_flops))
    lost = sorted(set(synth_flops) - set(final_flops))
    problems = []
    lines = ["Flops of %s's final netlist that its synthesized netlist lacks" % args.level,
             "synthesized %s: %d flops" % (args.synth, len(synth_flops)),
             "final %s: %d flops" % (args.final, len(final_flops)),
             "spare flops in %s: %d" % (args.def_file, len(spare_flops)),
             "synthesized flops missing from the final netlist: %d" % len(lost), ""]
    table = ["%-40s %-22s %s" % ("flop", "cell", "data input")]
    for name in added:
        value, source = d_source(final_flops[name])
        table.append("%-40s %-22s %s" % (name, final_flops[name]["type"], source))
        if name not in spare_flops:
            problems.append("%s is new in the final netlist and no spare flop of the DEF" % name)
        if value is None:
            problems.append("%s has its %s" % (name, source))
    for name in sorted(spare_flops - set(added)):
        problems.append("spare flop %s of the DEF is %s" % (
            name, "also in the synthesized netlist" if name in synth_flops else "not in the final netlist"))
    if not spare_flops:
        problems.append("the DEF holds no spare flops")
    verdict = ["SPARE FLOPS FAIL %s: %s" % (args.level, problem) for problem in problems]
    if not problems:
        verdict.append("SPARE FLOPS PASS %s: the %d flops new in the final netlist are the DEF's spare flops, "
                       "each with D tied" % (args.level, len(added)))
    with open(args.output, "w") as report:
        report.write("\n".join(lines + table + [""] + verdict) + "\n")
    print("\n".join(lines + ["table of the %d new flops in %s" % (len(added), args.output)] + verdict))
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
