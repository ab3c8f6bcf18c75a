#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# power_groups.py: workload power by cell group
# ----------------------------------------------------------------------------

import argparse
import collections
import csv
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cell_classes  # noqa: E402

GROUPS = [
    "SRAMs",
    "clock tree",
    "clock gates",
    "registers",
    "logic",
    "buffers and inverters",
    "hold cells",
]

BUFFERING = {
    "synthesis: buffers and inverters",
    "transition and load",
    "timing: buffers",
    "scan",
    "port buffers",
}


def group_of(label, master):
    if label == "macros":
        return "SRAMs"
    if label == "clock tree":
        return "clock tree"
    if master.startswith("ICG"):
        return "clock gates"
    if master.startswith(("DFF", "SDF", "DLL", "DHL")):
        return "registers"
    if label == "hold":
        return "hold cells"
    if label in BUFFERING:
        return "buffers and inverters"
    return "logic"


def clock_domains(components, nets):
    # Registers behind each clock gate, and those on the free clock trees
    gate_output = {}
    driver = {}
    clock_pin_net = {}
    for net, pins in nets.items():
        for instance, pin in pins:
            if pin in cell_classes.OUTPUT_PINS:
                driver[net] = instance
            if pin == "GCLK":
                gate_output[net] = instance
            if pin == "CLK":
                clock_pin_net[instance] = net
    input_net = {}
    for net, pins in nets.items():
        for instance, pin in pins:
            if pin == "A" and instance in components and \
                    components[instance].startswith(("BUF", "INV", "CLK")):
                input_net[instance] = net
    domain = {}
    for instance, net in clock_pin_net.items():
        seen = set()
        while net not in gate_output and net in driver and driver[net] in input_net and net not in seen:
            seen.add(net)
            net = input_net[driver[net]]
        domain[instance] = gate_output.get(net, "free")
    return domain


def module_of(name):
    name = name.replace("\\", "")
    parts = name.split(".")
    if len(parts) == 1:
        return "(top)"
    if parts[0].startswith("g_lane["):
        return "g_lane[*]"
    return parts[0]


def main():
    parser = argparse.ArgumentParser(description="Workload power by cell group")
    parser.add_argument("instances", help="instances.tsv of the sign-off power check")
    parser.add_argument("def_file", help="DEF of the same layout")
    parser.add_argument("--hold", nargs="*", default=[],
                        help="files listing the cells that hold repairs added")
    arguments = parser.parse_args()

    hold_cells = set()
    for path in arguments.hold:
        with open(path) as names:
            hold_cells.update(line.strip() for line in names if line.strip())
    components, nets = cell_classes.read_def(arguments.def_file)

    power = {}
    with open(arguments.instances) as table:
        for row in csv.DictReader(table, delimiter="\t"):
            power[row["instance"]] = row
    missing = [name for name in components if name.replace("\\", "") not in power]
    if missing:
        sys.exit("power_groups: %d instances of the DEF have no power row, first %s" %
                 (len(missing), missing[0]))
    if len(power) != len(components):
        sys.exit("power_groups: %d power rows against %d DEF instances" % (len(power), len(components)))

    totals = collections.defaultdict(lambda: [0.0, 0.0, 0.0, 0])
    registers = collections.defaultdict(lambda: [0.0, 0])
    domain = clock_domains(components, nets)
    for name, master in components.items():
        label = "hold" if name in hold_cells else cell_classes.classify(name, master)
        if label in ("taps", "end caps", "fill"):
            continue
        row = power[name.replace("\\", "")]
        values = [float(row["internal_w"]), float(row["switching_w"]), float(row["leakage_w"])]
        group = group_of(label, master)
        for index, value in enumerate(values):
            totals[group][index] += value * 1e3
        totals[group][3] += 1
        if group == "registers":
            gated = "gated" if domain.get(name, "free") != "free" else "free clock"
            key = (module_of(name), gated)
            registers[key][0] += sum(values) * 1e3
            registers[key][1] += 1

    print("%-24s %7s %10s %10s %10s %10s" %
          ("group", "cells", "internal", "switching", "leakage", "total mW"))
    grand = [0.0, 0.0, 0.0, 0]
    for group in GROUPS:
        internal, switching, leakage, count = totals[group]
        print("%-24s %7d %10.3f %10.3f %10.3f %10.3f" %
              (group, count, internal, switching, leakage, internal + switching + leakage))
        grand = [a + b for a, b in zip(grand, totals[group])]
    print("%-24s %7d %10.3f %10.3f %10.3f %10.3f" %
          ("all", grand[3], grand[0], grand[1], grand[2], sum(grand[:3])))

    print()
    print("Registers by unit and clock, mW")
    print("%-24s %-11s %7s %10s %12s" % ("unit", "clock", "cells", "total mW", "uW a cell"))
    for (module, gated), (total, count) in sorted(registers.items(), key=lambda item: -item[1][0]):
        print("%-24s %-11s %7d %10.3f %12.3f" % (module, gated, count, total, 1e3 * total / count))


if __name__ == "__main__":
    main()
