#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# pin_map.py: pin map of the routed tile as CSV
# ----------------------------------------------------------------------------

import argparse
import csv
import os
import re
import sys

ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "E": lambda x, y: (y, -x), "W": lambda x, y: (-y, x),
    "FE": lambda x, y: (y, x), "FW": lambda x, y: (-y, -x),
}

PLACEMENT = re.compile(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
SHAPE = re.compile(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
BUS_BIT = re.compile(r"^(.*)\[(\d+)\]$")

PORT = re.compile(r"\[get_ports \{([^}]*)\}\]")
CLOCK = re.compile(r"-clock \[get_clocks \{([^}]*)\}\]")

# Ports without a budget in some mode, and why
NOTES = {
    "scan_en": "held by the test controller, low in func and high in shift",
    "test_mode": "held by the test controller, low in func and high in shift",
    "scan_out": "chain ends gated by scan_en, so constant in func",
    "core_rst_n": "asserts without a clock edge, released through a synchronizer",
    "reg_rst_n": "asserts without a clock edge, released through a synchronizer",
}


def read_header_and_pins(path):
    # Stop at the end of the pin section, ahead of the large component and
    # net sections
    header = []
    pins = []
    inside = False
    with open(path) as lines:
        for line in lines:
            if inside:
                if line.startswith("END PINS"):
                    return "".join(header), "".join(pins)
                pins.append(line)
            elif re.match(r"^PINS\s+\d+\s*;", line):
                inside = True
            else:
                header.append(line)
    sys.exit("pin_map: no complete PINS section in %s" % path)


def pin_rows(header, body):
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", header)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", header)
    if not units or not die:
        sys.exit("pin_map: the DEF has no UNITS or DIEAREA ahead of its pins")
    dbu = int(units.group(1))
    die_x1, die_y1, die_x2, die_y2 = (int(value) for value in die.groups())

    rows = []
    for statement in body.split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+\+\s+NET\s+\S+", statement)
        if not match or "+ SPECIAL" in statement:
            continue
        name = match.group(1).replace("\\", "")
        direction = re.search(r"\+\s+DIRECTION\s+(\S+)", statement)
        placement = PLACEMENT.search(statement)
        shapes = SHAPE.findall(statement)
        if not placement or not shapes:
            sys.exit("pin_map: pin %s is not placed" % name)

        # Centre of the first shape, turned by the pin's orientation
        origin_x, origin_y, orient = int(placement.group(1)), int(placement.group(2)), placement.group(3)
        layer, x1, y1, x2, y2 = shapes[0]
        dx, dy = ORIENTATIONS[orient]((int(x1) + int(x2)) / 2, (int(y1) + int(y2)) / 2)
        x, y = origin_x + dx, origin_y + dy

        distances = {
            "west": x - die_x1, "east": die_x2 - x,
            "south": y - die_y1, "north": die_y2 - y,
        }
        edge = min(distances, key=distances.get)

        bus = BUS_BIT.match(name)
        port, bit = (bus.group(1), int(bus.group(2))) if bus else (name, "")
        rows.append({
            "port": port,
            "direction": direction.group(1).lower() if direction else "",
            "bit": bit,
            "edge": edge,
            "layer": layer,
            "x_um": "%.3f" % (x / dbu),
            "y_um": "%.3f" % (y / dbu),
        })

    rows.sort(key=lambda row: (row["port"], -1 if row["bit"] == "" else row["bit"]))
    return rows


def sdc_statements(path):
    """The commands of a written SDC, continuation lines joined."""
    statements = []
    pending = ""
    with open(path) as lines:
        for line in lines:
            if line.startswith("#"):
                continue
            line = line.rstrip("\n")
            if line.endswith("\\"):
                pending += line[:-1] + " "
                continue
            statement = (pending + line).strip()
            pending = ""
            if statement:
                statements.append(statement)
    if pending:
        sys.exit("pin_map: %s ends inside a command" % path)
    return statements


def ps(value):
    return "%g" % float(value)


def mode_budgets(path):
    """{port bit: budget text} and {port bit: clock} of one mode."""
    clocks = {}
    cases = {}
    delays = {}
    bounds = {}
    for statement in sdc_statements(path):
        words = statement.split()
        command = words[0]
        ports = PORT.findall(statement)
        if command == "create_clock":
            period = re.search(r"-period (\S+)", statement)
            for port in ports:
                clocks[port] = (re.search(r"-name (\S+)", statement).group(1), ps(period.group(1)))
        elif command == "set_case_analysis":
            for port in ports:
                cases[port] = words[1]
        elif command in ("set_input_delay", "set_output_delay"):
            clock = CLOCK.search(statement)
            port = ports[-1]
            sides = [side for side in ("max", "min") if "-" + side in words] or ["max", "min"]
            entry = delays.setdefault(port, {"kind": command[4:-6], "clock": clock.group(1) if clock else ""})
            for side in sides:
                entry[side] = ps(words[1])
        elif command == "set_max_delay":
            source = re.search(r"-from (.*?)(?= -to | \S+$)", statement)
            target = re.search(r"-to (.*?) \S+$", statement)
            for part in (source, target):
                for port in PORT.findall(part.group(1)) if part else []:
                    bounds[port] = ps(words[-1])

    budgets = {}
    domains = {}
    for port in set(clocks) | set(cases) | set(delays) | set(bounds):
        if port in clocks:
            budgets[port] = "clock, period %s ps" % clocks[port][1]
            domains[port] = clocks[port][0]
        elif port in cases:
            budgets[port] = "case %s" % cases[port]
        elif port in delays:
            entry = delays[port]
            budgets[port] = "%s max %s ps min %s ps" % (entry["kind"], entry.get("max", "-"), entry.get("min", "-"))
            domains[port] = entry["clock"]
        if port in bounds:
            budgets[port] = "; ".join(filter(None, [budgets.get(port), "max_delay %s ps" % bounds[port]]))
    return budgets, domains


def add_budgets(rows, sdc_files):
    for mode, path in sdc_files:
        budgets, domains = mode_budgets(path)
        for row in rows:
            name = row["port"] if row["bit"] == "" else "%s[%d]" % (row["port"], row["bit"])
            budget = budgets.get(name, "static")
            row[mode] = budget
            if not row.get("domain") and name in domains:
                row["domain"] = domains[name]
            if budget.startswith(("case", "static")) or row["port"] in NOTES:
                if row["port"] not in NOTES:
                    sys.exit("pin_map: %s is %s in %s and has no note" % (name, budget, mode))
                row["note"] = NOTES[row["port"]]
    for row in rows:
        if not row.get("domain"):
            row["domain"] = "static"
        row.setdefault("note", "")


def main():
    parser = argparse.ArgumentParser(description="Write the signal pins of a DEF and their budgets as CSV.")
    parser.add_argument("def_file")
    parser.add_argument("csv_file")
    parser.add_argument("--sdc", nargs="+", required=True, metavar="MODE=FILE",
                        help="written constraints of each mode, in column order")
    parser.add_argument("--generator", required=True, help="script and make target, for the first line")
    arguments = parser.parse_args()

    header, body = read_header_and_pins(arguments.def_file)
    rows = pin_rows(header, body)
    if not rows:
        sys.exit("pin_map: no signal pins in %s" % arguments.def_file)

    sdc_files = []
    for item in arguments.sdc:
        mode, _, path = item.partition("=")
        if not path or not os.path.isfile(path):
            sys.exit("pin_map: no constraints at '%s'" % item)
        sdc_files.append((mode, path))
    add_budgets(rows, sdc_files)
    fields = ["port", "bit", "direction", "edge", "layer", "x_um", "y_um", "domain"] + \
             [mode for mode, _ in sdc_files] + ["note"]

    with open(arguments.csv_file, "w", newline="") as output:
        output.write("# %s: written by %s\n" % (os.path.basename(arguments.csv_file), arguments.generator))
        writer = csv.DictWriter(output, fieldnames=fields)
        writer.writeheader()
        writer.writerows(rows)

    edges = {}
    for row in rows:
        edges[row["edge"]] = edges.get(row["edge"], 0) + 1
    print("pin map: %d pins, %s" % (len(rows), ", ".join(
        "%s %d" % (edge, edges[edge]) for edge in ("north", "east", "south", "west") if edge in edges)))


if __name__ == "__main__":
    main()
