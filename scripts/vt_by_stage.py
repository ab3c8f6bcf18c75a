#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# vt_by_stage.py: SLVT cells by stage, class, unit and path
# ----------------------------------------------------------------------------

import argparse
import collections
import glob
import json
import os
import re
import sys

SLVT = re.compile(r"_ASAP7_75t_SL$")
LVT = re.compile(r"_ASAP7_75t_L$")

UNITS = ["u_west_if", "u_list_buffer", "u_setup", "g_lane*", "u_tile_ctrl",
         "u_east_if", "u_reg_block", "u_perf_counters"]
CLASSES = ["buffers/inverters", "logic", "hold delay cells", "flops", "clock-tree cells"]

# Names that the layout's repair steps give the cells they add
REPAIR_NAME = re.compile(r"^(load_slew|max_cap|max_length|wire|split|rebuffer|remap|clone|hold|"
                         r"input|output|scan_enable_buffer|scan_out_buffer|scan_out_gate|tie|"
                         r"clkbuf|clkload|clkinv)")
CLOCK_NAME = re.compile(r"^(clkbuf|clkload|clkinv)")
SYNTH_NAME = re.compile(r"^_\d+_$")
FLOP_MASTER = re.compile(r"^(DFF|SDF|DLL|DHL|ASYNC)")
LEF_FILES = ["asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
             "asap7sc7p5t_28_R_1x_220121a.lef", "fakeram_256x128.lef", "fakeregfile_64x64.lef"]


def read_lef(lef_dir):
    """Class and pin directions of each master in the kit's LEF files."""
    kinds, directions = {}, {}
    paths = [os.path.join(lef_dir, name) for name in LEF_FILES if os.path.isfile(os.path.join(lef_dir, name))]
    if not paths:
        paths = glob.glob(os.path.join(lef_dir, "*.lef"))
    if not paths:
        sys.exit("vt_by_stage: no LEF under %s" % lef_dir)
    for path in paths:
        text = open(path).read()
        for macro in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.M | re.S):
            name, body = macro.group(1), macro.group(2)
            kind = re.search(r"^\s*CLASS\s+([^;]+?)\s*;", body, re.M)
            kinds[name] = " ".join(kind.group(1).split()) if kind else ""
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                pins[pin.group(1)] = direction.group(1) if direction else "INPUT"
            directions[name] = pins
    return kinds, directions


def read_def(path, with_nets):
    """Components as {name: master}; nets as {net: [(instance, pin)]} if asked."""
    components, nets = {}, {}
    section, current = None, None
    with open(path) as lines:
        for line in lines:
            text = line.strip()
            if section is None:
                if text.startswith("COMPONENTS "):
                    section = "components"
                elif with_nets and text.startswith("NETS "):
                    section = "nets"
                continue
            if text.startswith("END COMPONENTS") or text.startswith("END NETS"):
                if section == "components" and not with_nets:
                    break
                section = None
                continue
            if section == "components":
                if text.startswith("- "):
                    fields = text.split()
                    components[fields[1].replace("\\", "")] = fields[2]
            else:
                if text.startswith("- "):
                    current = text.split()[1].replace("\\", "")
                    nets[current] = []
                    text = text[2 + len(text.split()[1]):]
                if current is None:
                    continue
                head = text.split("+", 1)[0]
                for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                    nets[current].append((instance.replace("\\", ""), pin))
                if "+" in text or text.endswith(";"):
                    current = None
    if not components:
        sys.exit("vt_by_stage: no COMPONENTS in %s" % path)
    return components, nets


VERILOG_INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)


def read_verilog(path):
    """Instances of a flat netlist as {name: master}; no nets."""
    keywords = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "supply0", "supply1"}
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(path).read(), flags=re.S)
    components = {}
    for master, name in VERILOG_INSTANCE.findall(text):
        if master not in keywords:
            components[name.lstrip("\\").replace("\\", "")] = master
    if not components:
        sys.exit("vt_by_stage: no instances in %s" % path)
    return components


def unit_of(name):
    if "." in name:
        head = name.split(".", 1)[0]
        if head.startswith("g_lane["):
            return "g_lane*"
        if head in UNITS:
            return head
        return "synchronizers (u_*_sync)" if head.endswith("_sync") else head
    if SYNTH_NAME.match(name):
        return "unnamed synthesis cells"
    if REPAIR_NAME.match(name):
        return "unnamed repair cells"
    return "unnamed other"


def class_of(name, master, hold_cells):
    if CLOCK_NAME.match(name) or master.startswith("ICG"):
        return "clock-tree cells"
    if FLOP_MASTER.match(master):
        return "flops"
    if name in hold_cells or re.match(r"^hold\d+$", name) or master.startswith("HB"):
        return "hold delay cells"
    if master.startswith(("BUF", "INV")):
        return "buffers/inverters"
    return "logic"


def twin(master):
    return SLVT.sub("", master)


def fold(name):
    name = re.sub(r"\$_\w+$", "", name)
    return re.sub(r"\[\d+\]", "[*]", name)


def cones(components, nets, kinds, directions, chosen):
    """Start and end groups of each cell in chosen, by walking the nets."""
    driver, sinks = {}, collections.defaultdict(list)
    inputs_of = collections.defaultdict(list)
    for net, pins in nets.items():
        for instance, pin in pins:
            if instance == "PIN":
                direction = None
            else:
                master = components.get(instance)
                direction = directions.get(master, {}).get(pin, "INPUT")
            if instance == "PIN":
                sinks[net].append(("PIN", pin))
                driver.setdefault(net, ("PIN", pin))
            elif direction == "OUTPUT":
                driver[net] = (instance, pin)
            else:
                sinks[net].append((instance, pin))
                inputs_of[instance].append((net, pin))
    outputs_of = collections.defaultdict(list)
    for net, (instance, pin) in driver.items():
        if instance != "PIN":
            outputs_of[instance].append(net)

    def is_boundary(instance):
        master = components.get(instance, "")
        return FLOP_MASTER.match(master) or master.startswith(("ICG", "fake")) or \
            kinds.get(master, "") != "CORE" and not master.startswith("TIE")

    index = {}

    def bit(group):
        if group not in index:
            index[group] = len(index)
        return 1 << index[group]

    def end_group(instance, pin):
        if instance == "PIN":
            return "port " + fold(pin)
        master = components.get(instance, "")
        if master.startswith("fake"):
            return "SRAM " + fold(instance)
        label = fold(instance)
        return label if pin in ("D",) else "%s/%s" % (label, pin)

    def walk(forward):
        memo = {}
        for start in chosen:
            if start in memo:
                continue
            stack = [(start, False)]
            while stack:
                cell, expanded = stack.pop()
                if cell in memo:
                    continue
                neighbours = []
                if forward:
                    for net in outputs_of.get(cell, []):
                        neighbours.extend(sinks.get(net, []))
                else:
                    for net, _ in inputs_of.get(cell, []):
                        if net in driver:
                            neighbours.append(driver[net])
                if not expanded:
                    stack.append((cell, True))
                    for other, pin in neighbours:
                        if other != "PIN" and not is_boundary(other) and other not in memo:
                            stack.append((other, False))
                    continue
                mask = 0
                for other, pin in neighbours:
                    if other == "PIN" or is_boundary(other):
                        if forward:
                            if pin == "CLK":
                                continue
                            mask |= bit(end_group(other, pin))
                        else:
                            mask |= bit(("port " + fold(pin)) if other == "PIN" else
                                        ("SRAM " + fold(other)) if components[other].startswith("fake")
                                        else fold(other))
                    else:
                        mask |= memo.get(other, 0)
                memo[cell] = mask
        return memo

    ends = walk(True)
    starts = walk(False)
    names = {value: key for key, value in index.items()}

    def groups(mask):
        out, position = [], 0
        while mask:
            if mask & 1:
                out.append(names[position])
            mask >>= 1
            position += 1
        return out
    return {cell: (groups(starts.get(cell, 0)), groups(ends.get(cell, 0))) for cell in chosen}


def group_unit(group):
    name = group.split(" ", 1)[1] if group.startswith(("port ", "SRAM ")) else group
    if group.startswith("port "):
        return "port"
    return unit_of(name.split("/")[0])


def main():
    parser = argparse.ArgumentParser(description="SLVT cells of each layout stage by class and unit")
    parser.add_argument("defs", nargs="+", help="STAGE=FILE pairs, DEF or flat Verilog (.v), in flow order")
    parser.add_argument("--hold", nargs="*", default=[], help="lists of the cells that hold repairs added")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"), "lef"))
    parser.add_argument("--cones", nargs="*", default=[], help="stages whose SLVT cells to trace to start and end points")
    parser.add_argument("--top", type=int, default=15, help="start and end groups to list")
    parser.add_argument("--json", help="write the figures to this file as well")
    arguments = parser.parse_args()

    kinds, directions = read_lef(arguments.lef_dir)
    hold_cells = set()
    for path in arguments.hold:
        with open(path) as names:
            hold_cells.update(line.strip().replace("\\", "") for line in names if line.strip())

    result = {"stages": []}
    previous = None
    for pair in arguments.defs:
        stage, path = pair.split("=", 1)
        if path.endswith(".v"):
            if stage in arguments.cones:
                sys.exit("vt_by_stage: --cones needs a DEF, not %s" % path)
            components, nets = read_verilog(path), {}
        else:
            components, nets = read_def(path, stage in arguments.cones)
        cells = {name: master for name, master in components.items() if kinds.get(master) == "CORE"}
        unknown = [master for master in components.values() if master not in kinds]
        if unknown:
            sys.exit("vt_by_stage: %s has masters in no LEF, first %s" % (path, unknown[0]))
        slvt = {name for name, master in cells.items() if SLVT.search(master)}
        by_class = collections.Counter(class_of(name, cells[name], hold_cells) for name in slvt)
        by_unit = collections.Counter(unit_of(name) for name in slvt)
        by_both = collections.Counter((unit_of(name), class_of(name, cells[name], hold_cells)) for name in slvt)
        record = {"stage": stage, "def": path, "cells": len(cells), "slvt": len(slvt),
                  "share_pct": round(100.0 * len(slvt) / len(cells), 2),
                  "by_class": dict(by_class), "by_unit": dict(by_unit),
                  "by_unit_class": {"%s|%s" % key: value for key, value in by_both.items()}}
        if previous is not None:
            old_cells, old_slvt = previous
            swapped = {name for name in slvt if name in old_cells and name not in old_slvt}
            added = {name for name in slvt if name not in old_cells}
            back = {name for name in old_slvt if name in cells and name not in slvt}
            gone = {name for name in old_slvt if name not in cells}
            same_twin = sum(1 for name in swapped if twin(cells[name]) == LVT.sub("", old_cells[name]))
            record["changes"] = {
                "swapped_to_slvt": len(swapped), "swapped_same_size": same_twin,
                "added_as_slvt": len(added), "swapped_back": len(back), "removed": len(gone),
                "new_by_class": dict(collections.Counter(class_of(n, cells[n], hold_cells) for n in swapped | added)),
                "new_by_unit": dict(collections.Counter(unit_of(n) for n in swapped | added))}
        if stage in arguments.cones:
            chosen = [name for name in slvt if class_of(name, cells[name], hold_cells) != "flops"]
            traced = cones(components, nets, kinds, directions, chosen)
            ends, starts, pairs = collections.Counter(), collections.Counter(), collections.Counter()
            for name, (start_groups, end_groups) in traced.items():
                ends.update(end_groups)
                starts.update(start_groups)
                start_units = sorted({group_unit(group) for group in start_groups}) or ["none"]
                end_units = sorted({group_unit(group) for group in end_groups}) or ["none"]
                pairs[(" + ".join(start_units) if len(start_units) < 3 else "several units",
                       " + ".join(end_units) if len(end_units) < 3 else "several units")] += 1
            record["cones"] = {"cells": len(traced),
                               "end_groups": ends.most_common(arguments.top),
                               "start_groups": starts.most_common(arguments.top),
                               "unit_pairs": [["%s -> %s" % key, value] for key, value in pairs.most_common(arguments.top)]}
        result["stages"].append(record)
        previous = (cells, slvt)

    stages = result["stages"]
    width = max(10, max(len(record["stage"]) for record in stages) + 2)

    def row(label, values):
        print("%-30s" % label + "".join(("%*s" % (width, value)) for value in values))

    row("stage", [record["stage"] for record in stages])
    row("standard cells (CORE)", [record["cells"] for record in stages])
    row("SLVT cells", [record["slvt"] for record in stages])
    row("SLVT share, %", ["%.2f" % record["share_pct"] for record in stages])
    print("\nSLVT cells by class")
    for label in CLASSES:
        row("  " + label, [record["by_class"].get(label, 0) for record in stages])
    print("\nSLVT cells by unit (instance prefix)")
    units = UNITS + sorted({unit for record in stages for unit in record["by_unit"]} - set(UNITS))
    for unit in units:
        row("  " + unit, [record["by_unit"].get(unit, 0) for record in stages])
    print("\nChanges from the stage before")
    for key in ("swapped_to_slvt", "swapped_same_size", "added_as_slvt", "swapped_back", "removed"):
        row("  " + key.replace("_", " "), [record.get("changes", {}).get(key, "") for record in stages])
    for record in stages:
        if "cones" not in record:
            continue
        cone = record["cones"]
        print("\n%s: %d SLVT cells other than flops, by the units their paths start and end in" %
              (record["stage"], cone["cells"]))
        for label, count in cone["unit_pairs"]:
            print("  %6d  %s" % (count, label))
        print("  end points reached by the most SLVT cells (bits as [*]; pin shown unless D)")
        for label, count in cone["end_groups"]:
            print("  %6d  %s" % (count, label))
        print("  start points reaching the most SLVT cells")
        for label, count in cone["start_groups"]:
            print("  %6d  %s" % (count, label))
    if arguments.json:
        with open(arguments.json, "w") as out:
            json.dump(result, out, indent=1)
    return 0


if __name__ == "__main__":
    sys.exit(main())
