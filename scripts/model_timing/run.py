#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# run.py: the Liberty models against flat timing, port by port
# ----------------------------------------------------------------------------

import argparse
import os
import re
import shlex
import signal
import subprocess
import sys

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "port_timing.tcl")

MESSAGE = re.compile(r"^\s*(\[?(warning|error)\b|.*\b(warning|error)\s+\d+:)", re.I)


class CheckError(Exception):
    pass


def require_file(path):
    if not os.path.isfile(path):
        raise CheckError("no file at %s" % path)
    return path


def liberty_files(kit, corner):
    """The Liberty files of a corner, as scripts/kit_liberty.py lists them."""
    listed = open(require_file(os.path.join(kit, "%s.list" % corner))).read().split()
    return [require_file(path) for path in listed]


# ----------------------------------------------------------------------------
# Constraints at the ports alone
# ----------------------------------------------------------------------------

def statements(path):
    found = []
    pending = ""
    for line in open(path):
        if line.startswith("#"):
            continue
        line = line.rstrip("\n")
        if line.endswith("\\"):
            pending += line[:-1] + " "
            continue
        if (pending + line).strip():
            found.append((pending + line).strip())
        pending = ""
    return found


def port_constraints(path, model, clock_slews=None):
    """The hand-off SDC with the port delays at zero from the clock edge and
    no reference register, and the clock of each port's budget. For the
    models, the derates, which their arcs hold, the exceptions that name
    objects inside the block and the bounds from its inputs go. Given the
    clock ports' transitions, their driving cells give way to them, so that
    the clock reaches the tile's clock pins at the edge at which the inputs
    are launched: the frame in which the models carry the bounds of the
    max_delay ports (integration notes, section 8.1)."""
    kept = []
    clocks = {}
    for statement in statements(path):
        command = statement.split()[0]
        port = re.search(r"\[get_ports \{([^}]*)\}\]$", statement)
        if clock_slews is not None and command == "set_driving_cell" and port and port.group(1) in clock_slews:
            for option, value in zip(("-rise -max", "-fall -max", "-rise -min", "-fall -min"),
                                     clock_slews[port.group(1)]):
                kept.append("set_input_transition %s %s [get_ports {%s}]" % (option, value, port.group(1)))
            continue
        if command in ("set_input_delay", "set_output_delay"):
            statement = re.sub(r" -reference_pin \[get_pins \{[^}]*\}\]", "", statement)
            statement = re.sub(r"^(\S+) \S+", r"\1 0", statement)
            port = re.search(r"\[get_ports \{([^}]*)\}\]$", statement)
            clock = re.search(r"-clock \[get_clocks \{([^}]*)\}\]", statement)
            if not port or not clock:
                raise CheckError("%s: cannot read '%s'" % (path, statement[:80]))
            if port.group(1) in clocks and clocks[port.group(1)] != (command[4:-6], clock.group(1)):
                raise CheckError("%s: port %s has budgets on two clocks" % (path, port.group(1)))
            clocks[port.group(1)] = (command[4:-6], clock.group(1))
        elif model and command in ("set_timing_derate", "current_design"):
            continue
        elif model and command == "set_max_delay":
            # The bounds from the block's inputs lie inside the block, and
            # the models' arcs carry them
            continue
        elif model and ("[get_cells" in statement or "[get_pins" in statement or "[get_lib_cells" in statement):
            continue
        kept.append(statement)
    return "\n".join(kept) + "\n", clocks


def bounded_ports(path):
    """Ports whose paths the SDC bounds by set_max_delay, with the bound."""
    bounded = {}
    for statement in statements(path):
        source = re.search(r"^set_max_delay .*?-from (.*?)(?: -to .*)? (\S+)$", statement)
        if source:
            for port in re.findall(r"\[get_ports \{([^}]*)\}\]", source.group(1)):
                bounded[port] = float(source.group(2))
    return bounded


def wrapper(netlist, top, cell):
    """A top with the model as its one instance, with the block's ports."""
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(netlist).read(), flags=re.S)
    module = re.search(r"\bmodule\s+%s\b(.*?)\bendmodule\b" % re.escape(cell), text, re.S)
    if not module:
        raise CheckError("%s has no module %s" % (netlist, cell))
    declarations = []
    names = []
    for statement in module.group(1).split(";"):
        match = re.match(r"\s*(input|output|inout)\s*(\[\s*\d+\s*:\s*\d+\s*\])?\s*(\S+)\s*$", statement)
        if match:
            declarations.append(" %s %s%s;" % (match.group(1), match.group(2) + " " if match.group(2) else "",
                                               match.group(3)))
            names.append(match.group(3))
    if not names:
        raise CheckError("no port declarations in %s" % netlist)
    connections = ",\n".join("    .%s(%s)" % (name, name) for name in names)
    return "module %s (%s);\n%s\n %s u_model (\n%s);\nendmodule\n" % (
        top, ", ".join(names), "\n".join(declarations), cell, connections)


# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------

TABLE_LINE = re.compile(r"^\{(\S+)\} (input|output) (\S+) (\S+) (\S+)$")
SLEW_LINE = re.compile(r"^\{(\S+)\} ((?:-?[\d.]+ ){3}-?[\d.]+)$")


def port_table(args, label, folder, environment):
    table = os.path.join(folder, label + ".ports")
    log_path = os.path.join(folder, label + ".log")
    if os.path.exists(table):
        os.remove(table)
    environment = dict(environment, PORT_TABLE=table, PORT_CLOCKS=os.path.join(folder, "port_clocks.txt"))
    with open(log_path, "w") as log:
        process = subprocess.Popen(shlex.split(args.sta) + [SCRIPT], stdout=log, stderr=subprocess.STDOUT,
                                   env=environment, start_new_session=True)
        try:
            status = process.wait(timeout=args.timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            status = None
    messages = [line.strip() for line in open(log_path, errors="replace") if MESSAGE.match(line)]
    if status != 0 or messages or not os.path.isfile(table):
        raise CheckError("%s session %s: %s" % (label, "timed out" if status is None else "exit %d" % status,
                                               messages[0] if messages else "see %s" % log_path))
    found = {}
    for line in open(table):
        if environment.get("PORT_MODE") == "clock_slews":
            match = SLEW_LINE.match(line.strip())
            if not match:
                raise CheckError("%s: cannot read '%s'" % (table, line.strip()[:80]))
            found[match.group(1)] = (None,) + tuple(match.group(2).split())
            continue
        match = TABLE_LINE.match(line.strip())
        if not match:
            raise CheckError("%s: cannot read '%s'" % (table, line.strip()[:80]))
        name, direction, clock, setup, hold = match.groups()
        found[(name, clock)] = (direction, setup, hold)
    return found


def compare_corner(args, corner, work):
    folder = os.path.join(work, corner)
    os.makedirs(folder, exist_ok=True)
    model = "rast_tile%s_%s" % (args.grade, corner)
    sdc = require_file(os.path.join(args.views, "rast_tile_func%s_%s.sdc" % (args.grade, corner)))
    late = require_file(os.path.join(args.views, "%s_late.lib" % model))
    early = require_file(os.path.join(args.views, "%s_early.lib" % model))
    netlist = require_file(os.path.join(args.views, "rast_tile.v"))
    libraries = liberty_files(args.kit, corner)

    flat_sdc = os.path.join(folder, "flat.sdc")
    model_sdc = os.path.join(folder, "model.sdc")
    top_netlist = os.path.join(folder, "model_top.v")
    port_clocks = os.path.join(folder, "port_clocks.txt")
    bounded = bounded_ports(sdc)
    with open(top_netlist, "w") as output:
        output.write(wrapper(netlist, "rast_tile_model_top", "rast_tile"))
    model_environment = dict(os.environ, PORT_LIBERTY=" ".join(libraries), PORT_LATE=late, PORT_EARLY=early,
                             PORT_NETLIST=top_netlist, PORT_TOP="rast_tile_model_top", PORT_SDC=model_sdc,
                             PORT_SPEF="")

    # The clock ports' transitions from their driving cells, read through
    # the models
    text, clocks = port_constraints(sdc, model=True)
    with open(model_sdc, "w") as output:
        output.write(text)
    with open(port_clocks, "w") as output:
        output.writelines("{%s} %s\n" % (port, clock) for port, (_, clock) in sorted(clocks.items()))
    clock_slews = {name: values[1:] for name, values in
                   port_table(args, "clock_slews", folder, dict(model_environment, PORT_MODE="clock_slews")).items()}
    if not clock_slews:
        raise CheckError("%s: no clock port found" % sdc)

    text, clocks = port_constraints(sdc, model=False, clock_slews=clock_slews)
    with open(flat_sdc, "w") as output:
        output.write(text)
    with open(model_sdc, "w") as output:
        output.write(port_constraints(sdc, model=True, clock_slews=clock_slews)[0])

    flat = port_table(args, "flat", folder, dict(
        os.environ, PORT_MODE="ports", PORT_LIBERTY=" ".join(libraries), PORT_LATE="", PORT_EARLY="",
        PORT_NETLIST=netlist, PORT_TOP="rast_tile", PORT_SDC=flat_sdc,
        PORT_SPEF=require_file(os.path.join(args.views, "rast_tile_%s.spef" % corner))))
    through_model = port_table(args, "model", folder, dict(model_environment, PORT_MODE="ports"))

    rows = []
    unmatched = []
    for key in sorted(set(flat) | set(through_model)):
        name, clock = key
        direction = (flat.get(key) or through_model.get(key))[0]
        for index, check in ((1, "setup"), (2, "hold")):
            flat_value = flat[key][index] if key in flat else "INF"
            model_value = through_model[key][index] if key in through_model else "INF"
            if flat_value == "INF" and model_value == "INF":
                continue
            if "INF" in (flat_value, model_value):
                unmatched.append("%s %s %s %s timed only %s" % (
                    corner, name, clock, check, "flat" if model_value == "INF" else "through the models"))
                continue
            # A bound limits the setup side alone: the hold checks of these
            # ports are ordinary checks
            rows.append(Row(corner, name, clock, direction, check, float(flat_value), float(model_value),
                            bounded.get(name) if check == "setup" else None))
    return rows, unmatched


class Row:
    def __init__(self, corner, port, clock, direction, check, flat, model, bound):
        self.corner, self.port, self.clock, self.direction, self.check = corner, port, clock, direction, check
        self.flat, self.model, self.bound = flat, model, bound
        self.difference = model - flat

    @property
    def kind(self):
        if self.direction == "input":
            return "input " + self.check
        return "clock to output, " + ("late" if self.check == "setup" else "early")


# A bounded port passes when the models are nowhere more optimistic than flat
# timing, to the 0.001 ps to which the slacks are written
NEVER_OPTIMISTIC = 0.001

KINDS = ("input setup", "input hold", "clock to output, late", "clock to output, early")


def main():
    parser = argparse.ArgumentParser(description="Compare the Liberty models' port timing with flat timing")
    parser.add_argument("--views", required=True)
    parser.add_argument("--kit", required=True, help="folder of the Liberty lists by corner")
    parser.add_argument("--sta", default="sta -no_init -no_splash -exit")
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--grade", default="", choices=["", "_1ghz"],
                        help="the speed grade's suffix of the SDC and library names (900 MHz: none)")
    parser.add_argument("--limit", type=float, default=3.0,
                        help="largest difference in ps, either way, at a port without a max_delay bound")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    rows = []
    unmatched = []
    try:
        work = os.path.abspath(args.work)
        for corner in args.corners:
            corner_rows, corner_unmatched = compare_corner(args, corner, work)
            rows += corner_rows
            unmatched += corner_unmatched
    except (CheckError, OSError, ValueError) as error:
        print("model_timing: FAIL %s" % error)
        return 1

    with open(os.path.join(args.work, "ports.tsv"), "w") as table:
        table.write("corner\tport\tclock\tdirection\tcheck\tflat_ps\tmodel_ps\tmodel_less_flat_ps\tmax_delay\n")
        for row in rows:
            table.write("%s\t%s\t%s\t%s\t%s\t%.3f\t%.3f\t%.3f\t%s\n" % (
                row.corner, row.port, row.clock, row.direction, row.check, row.flat, row.model, row.difference,
                "" if row.bound is None else "%g" % row.bound))

    # Model less flat slack, by corner and kind of arc; positive means the
    # models are optimistic
    print("%-3s %-32s %6s %9s %9s  %s" % ("", "arc", "ports", "min, ps", "max, ps", "largest at"))
    failures = []
    for bounded in (False, True):
        for corner in args.corners:
            for kind in KINDS:
                chosen = [row for row in rows if row.corner == corner and row.kind == kind
                          and (row.bound is not None) == bounded]
                if not chosen:
                    continue
                worst = max(chosen, key=lambda row: abs(row.difference))
                print("%-3s %-32s %6d %9.2f %9.2f  %s" % (
                    corner, kind + (", max_delay ports" if bounded else ""), len(chosen),
                    min(row.difference for row in chosen), max(row.difference for row in chosen), worst.port))
                for row in chosen:
                    if bounded and row.difference > NEVER_OPTIMISTIC:
                        failures.append("%s %s %s %s: the models are %.3f ps optimistic at a port under a "
                                        "max_delay bound" % (corner, kind, row.port, row.clock, row.difference))
                    elif not bounded and abs(row.difference) > args.limit:
                        failures.append("%s %s %s %s: the models differ by %+.3f ps, over %.1f ps" % (
                            corner, kind, row.port, row.clock, row.difference, args.limit))

    # The room that each bound leaves the chip's own path to the port, by
    # corner: the flat slack from the clock's edge at the port
    bound_rows = [row for row in rows if row.bound is not None and row.check == "setup"]
    if bound_rows:
        print()
        print("%-3s %-12s %-9s %10s %10s %10s" % ("", "port", "clock", "flat, ps", "model, ps", "bound, ps"))
        for row in bound_rows:
            print("%-3s %-12s %-9s %10.2f %10.2f %10g" % (row.corner, row.port, row.clock, row.flat, row.model,
                                                         row.bound))
    print()
    kinds_seen = {(row.corner, row.kind) for row in rows}
    for corner in args.corners:
        for kind in KINDS:
            if (corner, kind) not in kinds_seen:
                failures.append("%s %s: no port is timed on both sides" % (corner, kind))
    for line in unmatched:
        failures.append(line)
    for line in failures:
        print("model_timing: FAIL %s" % line)
    if failures:
        return 1
    print("model_timing: PASS %d port checks of the %s grade at %s; ports without a bound within %.1f ps either way, "
          "ports under a max_delay bound never optimistic" % (
              len(rows), "1 GHz" if args.grade else "900 MHz", " ".join(args.corners), args.limit))
    return 0


if __name__ == "__main__":
    sys.exit(main())
