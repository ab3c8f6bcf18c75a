#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# slvt_power.py: sign-off power of SLVT cells and LVT estimate
# ----------------------------------------------------------------------------

import argparse
import collections
import csv
import glob
import gzip
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import vt_by_stage  # noqa: E402

LIB_DIR = "/opt/orfs/flow/platforms/asap7/lib/NLDM"


def read_liberty(path):
    opener = gzip.open if path.endswith(".gz") else open
    text = opener(path, "rt").read()
    cells = {}
    for chunk in re.split(r"\n\s*cell\s*\(", text)[1:]:
        name = chunk.split(")", 1)[0].strip().strip('"')
        leaks = [float(v) for v in re.findall(r"leakage_power\s*\(\s*\)\s*\{\s*value\s*:\s*([-\d.eE+]+)", chunk)]
        values = []
        for block in re.finditer(r"internal_power\s*\(\s*\)\s*\{(.*?)\n\s{6}\}", chunk, re.S):
            for table in re.finditer(r"values\s*\(([^;]*)\)\s*;", block.group(1)):
                values.extend(float(v) for v in re.findall(r"[-\d.]+(?:e[-+]?\d+)?", table.group(1)))
        cells[name] = (sum(leaks) / len(leaks) if leaks else None,
                       sum(values) / len(values) if values else None)
    return cells


def main():
    parser = argparse.ArgumentParser(description="Sign-off power of SLVT cells, and an LVT estimate")
    parser.add_argument("scripts", help="the repository's scripts folder, for power_groups.py")
    parser.add_argument("instances")
    parser.add_argument("def_file")
    parser.add_argument("--hold", nargs="*", default=[])
    parser.add_argument("--corner", default="SS")
    arguments = parser.parse_args()

    sys.path.insert(0, arguments.scripts)
    import cell_classes
    import power_groups

    library = {}
    for vt in ("LVT", "SLVT"):
        for path in glob.glob(os.path.join(LIB_DIR, "asap7sc7p5t_*_%s_%s_nldm_2*.lib*" % (vt, arguments.corner))):
            library.update(read_liberty(path))

    hold = set()
    for path in arguments.hold:
        hold.update(line.strip() for line in open(path) if line.strip())
    components, nets = cell_classes.read_def(arguments.def_file)
    power = {}
    with open(arguments.instances) as table:
        for row in csv.DictReader(table, delimiter="\t"):
            power[row["instance"]] = row

    totals = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    estimate = collections.defaultdict(lambda: [0.0, 0.0, 0.0])
    by_unit = collections.defaultdict(lambda: [0, 0.0, 0.0])
    slvt_logic = []
    missing = set()
    for name, master in components.items():
        label = "hold" if name in hold else cell_classes.classify(name, master)
        if label in ("taps", "end caps", "fill"):
            continue
        group = power_groups.group_of(label, master)
        row = power[name.replace("\\", "")]
        internal, switching, leakage = (float(row[key]) * 1e3 for key in ("internal_w", "switching_w", "leakage_w"))
        vt = "SLVT" if vt_by_stage.SLVT.search(master) else "other"
        entry = totals[(group, vt)]
        entry[0] += 1
        entry[1] += internal
        entry[2] += switching
        entry[3] += leakage
        if vt == "SLVT":
            lvt = vt_by_stage.SLVT.sub("_ASAP7_75t_L", master)
            if lvt not in library or master not in library or None in library[lvt] or None in library[master]:
                missing.add(master)
                ratio_leak = ratio_int = 1.0
            else:
                ratio_leak = library[lvt][0] / library[master][0]
                ratio_int = library[lvt][1] / library[master][1]
            est = estimate[group]
            est[0] += internal * ratio_int
            est[1] += switching
            est[2] += leakage * ratio_leak
            if group == "logic":
                slvt_logic.append((name.replace("\\", ""), internal + switching + leakage,
                                   internal * ratio_int + switching + leakage * ratio_leak))

    print("%-24s %-6s %7s %10s %10s %10s %10s" % ("group", "VT", "cells", "internal", "switching", "leakage", "total mW"))
    for group in power_groups.GROUPS:
        for vt in ("SLVT", "other"):
            cells, internal, switching, leakage = totals[(group, vt)]
            if cells:
                print("%-24s %-6s %7d %10.3f %10.3f %10.3f %10.3f" %
                      (group, vt, cells, internal, switching, leakage, internal + switching + leakage))
    print()
    print("SLVT cells as their LVT twins of the same size, mW (estimate from the %s Liberty)" % arguments.corner)
    print("%-24s %10s %10s %10s %10s %10s" % ("group", "internal", "switching", "leakage", "total", "SLVT less"))
    for group in power_groups.GROUPS:
        if totals[(group, "SLVT")][0]:
            cells, internal, switching, leakage = totals[(group, "SLVT")]
            est = estimate[group]
            print("%-24s %10.3f %10.3f %10.3f %10.3f %10.3f" %
                  (group, est[0], est[1], est[2], sum(est), internal + switching + leakage - sum(est)))
    if missing:
        print("no Liberty twin for %d masters, taken at ratio 1: %s" % (len(missing), ", ".join(sorted(missing)[:5])))

    # The SLVT logic cells by the unit their paths end in
    _, nets_by_name = vt_by_stage.read_def(arguments.def_file, True)
    kinds, directions = vt_by_stage.read_lef(os.path.join(os.environ.get(
        "PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"), "lef"))
    comps = {name.replace("\\", ""): master for name, master in components.items()}
    traced = vt_by_stage.cones(comps, nets_by_name, kinds, directions, [name for name, _, _ in slvt_logic])
    for name, total, est in slvt_logic:
        units = sorted({vt_by_stage.group_unit(group) for group in traced[name][1]})
        unit = units[0] if len(units) == 1 else "several"
        entry = by_unit[unit]
        entry[0] += 1
        entry[1] += total
        entry[2] += est
    print()
    print("SLVT logic cells by the unit their paths end in, mW")
    print("%-24s %7s %10s %12s %10s" % ("unit", "cells", "total", "as LVT, est", "SLVT less"))
    for unit, (cells, total, est) in sorted(by_unit.items(), key=lambda item: -item[1][1]):
        print("%-24s %7d %10.3f %12.3f %10.3f" % (unit, cells, total, est, total - est))


if __name__ == "__main__":
    main()
