#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# pin_agreement.py: pin map, LEF, netlists and Liberty name one port set
# ----------------------------------------------------------------------------

import argparse
import csv
import os
import re
import sys

BUS_BIT = re.compile(r"^(.*)\[(\d+)\]$")
DIRECTIONS = {"input": "input", "output": "output", "inout": "inout", "feedthru": "inout"}


class ReadError(Exception):
    pass


def add_bit(ports, name, direction, source):
    """Adds one pin or bus bit to {port: [direction, bits]}, bits None for a scalar."""
    direction = DIRECTIONS.get(direction.lower())
    if direction is None:
        raise ReadError("%s: pin %s has no known direction" % (source, name))
    bus = BUS_BIT.match(name)
    port, bit = (bus.group(1), int(bus.group(2))) if bus else (name, None)
    entry = ports.setdefault(port, [direction, set() if bit is not None else None])
    if (bit is None) != (entry[1] is None):
        raise ReadError("%s: %s is both a bus and a single pin" % (source, port))
    if entry[0] != direction:
        raise ReadError("%s: the bits of %s have different directions" % (source, port))
    if bit is not None:
        if bit in entry[1]:
            raise ReadError("%s: %s[%d] appears twice" % (source, port, bit))
        entry[1].add(bit)


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

def read_pin_map(path):
    ports = {}
    with open(path) as lines:
        rows = csv.DictReader(line for line in lines if not line.startswith("#"))
        for row in rows:
            name = row["port"] if row["bit"] == "" else "%s[%s]" % (row["port"], row["bit"])
            add_bit(ports, name, row["direction"], "pin map")
    return ports


def read_lef(path, cell):
    text = re.sub(r"#[^\n]*", "", open(path).read())
    macro = re.search(r"^\s*MACRO\s+%s\s*$(.*?)^\s*END\s+%s\s*$" % (re.escape(cell), re.escape(cell)),
                      text, re.M | re.S)
    if not macro:
        raise ReadError("%s has no MACRO %s" % (path, cell))
    signals = {}
    supplies = set()
    for name, body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", macro.group(1), re.M | re.S):
        name = name.replace("\\", "")
        use = re.search(r"\bUSE\s+(\w+)\s*;", body)
        if use and use.group(1).upper() in ("POWER", "GROUND"):
            supplies.add(name)
            continue
        direction = re.search(r"\bDIRECTION\s+(\w+)\s*;", body)
        if not direction:
            raise ReadError("%s: pin %s has no DIRECTION" % (path, name))
        add_bit(signals, name, direction.group(1), "LEF")
    return signals, supplies


def read_netlist(path, module):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(path).read(), flags=re.S)
    found = re.search(r"\bmodule\s+%s\b(.*?)\bendmodule\b" % re.escape(module), text, re.S)
    if not found:
        raise ReadError("%s has no module %s" % (path, module))
    ports = {}
    for statement in found.group(1).split(";"):
        declaration = re.match(r"\s*(input|output|inout)\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$",
                               statement, re.S)
        if not declaration:
            continue
        direction, msb, lsb, names = declaration.groups()
        for name in (part.strip().lstrip("\\") for part in names.split(",")):
            if not name:
                continue
            if msb is None:
                add_bit(ports, name, direction, "netlist")
            else:
                low, high = sorted((int(msb), int(lsb)))
                for bit in range(low, high + 1):
                    add_bit(ports, "%s[%d]" % (name, bit), direction, "netlist")
    return ports


def liberty_groups(text):
    """Nested (kind, name, attributes, children) groups of a Liberty file."""
    tokens = re.finditer(r'(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{|(\w+)\s*:\s*("[^"]*"|[^;\n]*)\s*;?|(\})', text)
    root = ("root", "", {}, [])
    stack = [root]
    for token in tokens:
        if token.group(1):
            group = (token.group(1), token.group(2).strip(), {}, [])
            stack[-1][3].append(group)
            stack.append(group)
        elif token.group(3):
            stack[-1][2][token.group(3)] = token.group(4).strip().strip('"')
        else:
            if len(stack) == 1:
                raise ReadError("unbalanced braces")
            stack.pop()
    if len(stack) != 1:
        raise ReadError("unclosed group")
    return root


def read_liberty(path, cell):
    text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S)
    text = re.sub(r"\\\n", " ", text)
    try:
        root = liberty_groups(text)
    except ReadError as error:
        raise ReadError("%s: %s" % (path, error))
    libraries = [group for group in root[3] if group[0] == "library"]
    if len(libraries) != 1:
        raise ReadError("%s holds %d libraries, not one" % (path, len(libraries)))
    library = libraries[0]
    types = {group[1]: group[2] for group in library[3] if group[0] == "type"}
    cells = [group for group in library[3] if group[0] == "cell" and group[1] == cell]
    if len(cells) != 1:
        raise ReadError("%s has no cell %s" % (path, cell))

    ports = {}
    for group in cells[0][3]:
        if group[0] == "pin":
            add_bit(ports, group[1], group[2].get("direction", ""), "Liberty")
        elif group[0] == "bus":
            bus_type = types.get(group[2].get("bus_type", ""))
            if bus_type is None:
                raise ReadError("%s: bus %s has no known bus_type" % (path, group[1]))
            low, high = sorted((int(bus_type["bit_from"]), int(bus_type["bit_to"])))
            for bit in range(low, high + 1):
                add_bit(ports, "%s[%d]" % (group[1], bit), group[2].get("direction", ""), "Liberty")
    return ports


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

def describe(bits):
    if bits is None:
        return "a single pin"
    ordered = sorted(bits)
    if ordered == list(range(ordered[0], ordered[-1] + 1)):
        return "bits %d to %d" % (ordered[0], ordered[-1])
    return "%d bits, not contiguous" % len(ordered)


def differences(reference, other, label):
    found = []
    for port in sorted(set(reference) | set(other)):
        if port not in other:
            found.append("%s %s: missing" % (label, port))
        elif port not in reference:
            found.append("%s %s: not in the pin map" % (label, port))
        else:
            if reference[port][0] != other[port][0]:
                found.append("%s %s: direction %s, pin map %s" % (label, port, other[port][0], reference[port][0]))
            if reference[port][1] != other[port][1]:
                found.append("%s %s: %s, pin map %s" % (label, port, describe(other[port][1]),
                                                        describe(reference[port][1])))
    return found


def main():
    parser = argparse.ArgumentParser(description="Compare the ports of the hand-off views")
    parser.add_argument("--cell", default="rast_tile")
    parser.add_argument("--pins", required=True, help="pin map (CSV)")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--netlist", required=True, help="netlist without supply pins")
    parser.add_argument("--physical-netlist", help="netlist with the supply pins")
    parser.add_argument("--liberty", nargs="+", required=True)
    args = parser.parse_args()

    faults = []
    try:
        for path in [args.pins, args.lef, args.netlist, args.physical_netlist, *args.liberty]:
            if path and not os.path.isfile(path):
                raise ReadError("no file at %s" % path)
        reference = read_pin_map(args.pins)
        lef, supplies = read_lef(args.lef, args.cell)
        faults += differences(reference, lef, "LEF")
        if not supplies:
            faults.append("LEF: no supply pins")

        netlist = read_netlist(args.netlist, args.cell)
        faults += differences(reference, netlist, "netlist")

        if args.physical_netlist:
            physical = read_netlist(args.physical_netlist, args.cell)
            supply_ports = {port for port in physical if port in supplies}
            if supply_ports != supplies:
                faults.append("physical netlist: supply ports %s, LEF %s" % (
                    " ".join(sorted(supply_ports)) or "none", " ".join(sorted(supplies))))
            faults += differences(reference, {port: value for port, value in physical.items()
                                              if port not in supplies}, "physical netlist")

        for path in args.liberty:
            faults += differences(reference, read_liberty(path, args.cell), "Liberty %s" % os.path.basename(path))
    except (ReadError, OSError, KeyError, ValueError) as error:
        print("pin_agreement: FAIL cannot read the views: %s" % error)
        return 1

    bits = sum(1 if value[1] is None else len(value[1]) for value in reference.values())
    for fault in faults:
        print("pin_agreement: FAIL %s" % fault)
    if faults:
        return 1
    print("pin_agreement: PASS %d ports, %d pins, agree in the pin map, the LEF, %s and %d Liberty files" % (
        len(reference), bits, "both netlists" if args.physical_netlist else "the netlist", len(args.liberty)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
