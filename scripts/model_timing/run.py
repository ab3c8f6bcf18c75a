#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# run.py: Liberty model against flat timing, port by port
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


def port_constraints(path, model):
    """The hand-off SDC with the port delays at zero from the clock edge and
    no reference register, and the clock of each port's budget. For the
    model, the derates, which its arcs hold, and the exceptions that name
    objects inside the block go, and each input's paths to another clock
    than its own are cut, since their bound lies inside the block."""
    kept = []
    clocks = {}
    for statement in statements(path):
        command = statement.split()[0]
        if command in ("set_input_delay", "set_output_delay"):
            statement = re.sub(r" -reference_pin \[get_pins \{[^}]*\}\]", "", statement)
            statement = re.sub(r"^(\S+) \S+", r"\1 0", statement)
            port = re.search(r"\[get_ports \{([^}]*)\}\]$", statement)
            clock = re.search(r"-clock \[get_clocks \{([^}]*)\}\]", statement)
            if not port or not clock:
                raise CheckError("%s: cannot read '%s'" % (path, statement[:80]))
            clocks[port.group(1)] = (command[4:-6], clock.group(1))
        elif model and command in ("set_timing_derate", "current_design"):
            continue
        elif model and ("[get_cells" in statement or "[get_pins" in statement or "[get_lib_cells" in statement):
            continue
        kept.append(statement)
    if model:
        all_clocks = sorted({clock for _, clock in clocks.values()})
        for port, (kind, clock) in sorted(clocks.items()):
            for other in all_clocks:
                if kind == "input" and other != clock:
                    kept.append("set_false_path -from [get_ports {%s}] -to [get_clocks {%s}]" % (port, other))
    return "\n".join(kept) + "\n", clocks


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

def port_table(args, label, folder, environment):
    table = os.path.join(folder, label + ".ports")
    log_path = os.path.join(folder, label + ".log")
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
    ports = {}
    for line in open(table):
        name, direction, setup, hold = line.split()
        ports[name] = (direction, setup, hold)
    return ports


def compare_corner(args, corner, work):
    folder = os.path.join(work, corner)
    os.makedirs(folder, exist_ok=True)
    sdc = require_file(os.path.join(args.views, "rast_tile_func_%s.sdc" % corner))
    model = require_file(os.path.join(args.views, "rast_tile_%s.lib" % corner))
    netlist = require_file(os.path.join(args.views, "rast_tile.v"))
    libraries = liberty_files(args.kit, corner)

    flat_sdc = os.path.join(folder, "flat.sdc")
    model_sdc = os.path.join(folder, "model.sdc")
    top_netlist = os.path.join(folder, "model_top.v")
    port_clocks = os.path.join(folder, "port_clocks.txt")
    text, clocks = port_constraints(sdc, model=False)
    bounded = set()
    for statement in statements(sdc):
        source = re.search(r"^set_max_delay .*?-from (.*?)(?: -to |\s+\S+$)", statement)
        if source:
            bounded.update(re.findall(r"\[get_ports \{([^}]*)\}\]", source.group(1)))
    with open(flat_sdc, "w") as output:
        output.write(text)
    with open(model_sdc, "w") as output:
        output.write(port_constraints(sdc, model=True)[0])
    with open(port_clocks, "w") as output:
        output.writelines("{%s} %s\n" % (port, clock) for port, (_, clock) in sorted(clocks.items()))
    with open(top_netlist, "w") as output:
        output.write(wrapper(netlist, "rast_tile_model_top", "rast_tile"))

    flat = port_table(args, "flat", folder, dict(
        os.environ, PORT_LIBERTY=" ".join(libraries), PORT_NETLIST=netlist, PORT_TOP="rast_tile",
        PORT_SDC=flat_sdc, PORT_SPEF=require_file(os.path.join(args.views, "rast_tile_%s.spef" % corner))))
    through_model = port_table(args, "model", folder, dict(
        os.environ, PORT_LIBERTY=" ".join(libraries + [model]), PORT_NETLIST=top_netlist,
        PORT_TOP="rast_tile_model_top", PORT_SDC=model_sdc, PORT_SPEF=""))

    rows = []
    unmatched = []
    for name in sorted(flat):
        direction = flat[name][0]
        for index, check in ((1, "setup"), (2, "hold")):
            flat_value = flat[name][index]
            model_value = through_model.get(name, (direction, "INF", "INF"))[index]
            if flat_value == "INF" and model_value == "INF":
                continue
            if "INF" in (flat_value, model_value):
                unmatched.append("%s %s %s timed only %s" % (corner, name, check,
                                                             "flat" if model_value == "INF" else "in the model"))
                continue
            rows.append((corner, name, direction, check, float(flat_value), float(model_value), name in bounded))
    return rows, unmatched


def main():
    parser = argparse.ArgumentParser(description="Compare the Liberty model's port timing with flat timing")
    parser.add_argument("--views", required=True)
    parser.add_argument("--kit", required=True, help="folder of the Liberty lists by corner")
    parser.add_argument("--sta", default="sta -no_init -no_splash -exit")
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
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
    if not rows:
        print("model_timing: FAIL no port is timed on both sides")
        return 1

    # Largest difference, model less flat slack, by corner and kind of arc.
    # A port whose paths the SDC bounds by set_max_delay is shown apart: the
    # model has a plain check to the clock for it, and the bound is lost.
    with open(os.path.join(args.work, "ports.tsv"), "w") as table:
        table.write("corner\tport\tdirection\tcheck\tflat_ps\tmodel_ps\tmodel_less_flat_ps\tmax_delay\n")
        for corner, name, direction, check, flat_value, model_value, bounded in rows:
            table.write("%s\t%s\t%s\t%s\t%.3f\t%.3f\t%.3f\t%s\n" % (
                corner, name, direction, check, flat_value, model_value, model_value - flat_value,
                "yes" if bounded else "no"))
    print("%-3s %-24s %6s %9s %9s  %s" % ("", "arc", "ports", "min, ps", "max, ps", "largest at"))
    kinds = (("input", "setup", "input setup"), ("input", "hold", "input hold"),
             ("output", "setup", "clock to output, late"), ("output", "hold", "clock to output, early"))
    largest = {}
    for bounded in (False, True):
        for corner in args.corners:
            for direction, check, label in kinds:
                chosen = [row for row in rows if row[0] == corner and row[2] == direction and row[3] == check
                          and row[6] == bounded]
                if not chosen:
                    continue
                differences = [(row[5] - row[4], row[1]) for row in chosen]
                worst = max(differences, key=lambda item: abs(item[0]))
                print("%-3s %-24s %6d %9.2f %9.2f  %s" % (corner, label + (", max_delay" if bounded else ""),
                                                        len(chosen), min(differences)[0], max(differences)[0],
                                                        worst[1]))
                key = (bounded, check == "hold" and direction == "output")
                if key not in largest or abs(worst[0]) > abs(largest[key][0]):
                    largest[key] = (worst[0], worst[1], corner, label)
    for line in unmatched:
        print("model_timing: note %s" % line)
    titles = {(False, False): "ports without a max_delay bound, late clock to output and input checks",
              (False, True): "ports without a max_delay bound, early clock to output",
              (True, False): "ports under a max_delay bound",
              (True, True): "ports under a max_delay bound, early clock to output"}
    for key in sorted(largest):
        value, port, corner, label = largest[key]
        print("model_timing: largest difference %+.2f ps (%s at %s, %s), %s" % (value, label, port, corner,
                                                                          titles[key]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
