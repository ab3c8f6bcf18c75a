#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# run.py: hand-off SDC read back against sign-off's slack
# ----------------------------------------------------------------------------

import argparse
import hashlib
import json
import os
import re
import shlex
import signal
import subprocess
import sys
import time

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "readback.tcl")


# Any message of the timer, whatever its form
MESSAGE = re.compile(r"^\s*(\[?(warning|error)\b|.*\b(warning|error)\s+\d+:)", re.I)
SLACK = re.compile(r"^SLACK setup (\S+) hold (\S+)$")

TOLERANCE_PS = 1.0


class CheckError(Exception):
    pass


def require_file(path):
    if not os.path.isfile(path):
        raise CheckError("no file at %s" % path)
    return path


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 24), b""):
            hasher.update(block)
    return hasher.hexdigest()


def liberty_files(kit, corner):
    """The Liberty files of a corner, as scripts/kit_liberty.py lists them."""
    listed = open(require_file(os.path.join(kit, "%s.list" % corner))).read().split()
    return [require_file(path) for path in listed]


def signoff_figures(report_path, layout_def, constraints, modes, signoff_modes):
    """Sign-off's slack in ps by (mode, corner, check), once its inputs are shown to be ours.

    A hand-off mode is timed by sign-off under the name given for it in
    signoff_modes, as func_1ghz is the func mode of the 1 GHz configuration.
    """
    report = json.load(open(require_file(report_path)))
    inputs = report.get("inputs", {})
    expected = {"final.def": layout_def}
    expected.update({"%s.sdc" % mode: os.path.join(constraints, "%s.sdc" % mode) for mode in modes})
    for suffix, path in expected.items():
        # A configuration that freezes a start layout records two DEFs, so
        # the path itself is looked up first
        if path in inputs:
            recorded = [inputs[path]]
        else:
            recorded = [value for key, value in inputs.items() if key.endswith("/" + suffix)]
        if len(recorded) != 1:
            raise CheckError("%s records no single input ending in %s" % (report_path, suffix))
        if recorded[0] != digest(require_file(path)):
            raise CheckError("sign-off timed another %s than %s" % (suffix, path))

    figures = {}
    pattern = re.compile(r"^(setup|hold)_slack_(\w+)_(SS|TT|FF)_ns$")
    for name, value in report.get("figures", {}).items():
        match = pattern.match(name)
        if match:
            check, signoff_mode, corner = match.groups()
            for mode, named in zip(modes, signoff_modes):
                if named == signoff_mode:
                    figures[(mode, corner, check)] = float(value) * 1000.0
    return figures


def run_session(command, environment, log_path, timeout):
    """Exit status, None on time-out."""
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, env=environment,
                                   start_new_session=True)
        try:
            return process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            return None


def read_back(args, mode, corner, work, figures):
    """Returns the session's lines for the table and its faults."""
    sdc = require_file(args.sdc_override or os.path.join(args.views, "rast_tile_%s_%s.sdc" % (mode, corner)))
    folder = os.path.join(work, "%s_%s" % (mode, corner))
    os.makedirs(folder, exist_ok=True)
    environment = dict(os.environ,
                       READBACK_LIBERTY=" ".join(liberty_files(args.kit, corner)),
                       READBACK_NETLIST=require_file(os.path.join(args.views, "rast_tile.v")),
                       READBACK_SPEF=require_file(os.path.join(args.views, "rast_tile_%s.spef" % corner)),
                       READBACK_SDC=sdc, READBACK_WORK=folder)
    log_path = os.path.join(folder, "sta.log")
    start = time.time()
    status = run_session(shlex.split(args.sta) + [SCRIPT], environment, log_path, args.timeout)
    seconds = time.time() - start

    faults = []
    slack = None
    for line in open(log_path, errors="replace"):
        line = line.rstrip("\n")
        if MESSAGE.match(line):
            faults.append("%s/%s: the timer said '%s'" % (mode, corner, line.strip()))
        match = SLACK.match(line)
        if match:
            slack = {"setup": float(match.group(1)), "hold": float(match.group(2))}
    if status != 0:
        faults.append("%s/%s: the session %s, see %s" % (
            mode, corner, "timed out" if status is None else "exited %d" % status, log_path))
    if slack is None:
        faults.append("%s/%s: no slack in %s" % (mode, corner, log_path))
        return [], faults

    rows = []
    for check in ("setup", "hold"):
        reference = figures.get((mode, corner, check))
        if reference is None:
            faults.append("%s/%s: sign-off has no %s slack" % (mode, corner, check))
            continue
        difference = slack[check] - reference
        rows.append("%-6s %-3s %-6s %10.3f %10.3f %8.3f" % (mode, corner, check, slack[check], reference, difference))
        if abs(difference) > TOLERANCE_PS:
            faults.append("%s/%s: %s slack %.3f ps, sign-off %.3f ps" % (mode, corner, check, slack[check], reference))
    print("handoff_sdc: %s/%s read back in %.0f s" % (mode, corner, seconds))
    return rows, faults


def main():
    parser = argparse.ArgumentParser(description="Read the hand-off SDC back and compare with sign-off's slack")
    parser.add_argument("--views", required=True, help="folder of the hand-off views")
    parser.add_argument("--signoff", required=True, help="report.json of sign-off on the same layout")
    parser.add_argument("--layout-def", required=True, help="the DEF that sign-off read")
    parser.add_argument("--constraints", default="constraints", help="folder of the source constraints")
    parser.add_argument("--kit", required=True, help="folder of the Liberty lists by corner")
    parser.add_argument("--sta", default="sta -no_init -no_splash -exit", help="timer command, as one string")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--signoff-modes", nargs="+", help="sign-off's name of each mode (default: the same)")
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--sdc-override", help="SDC to read in place of the hand-off one")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds a session")
    args = parser.parse_args()

    rows = []
    faults = []
    signoff_modes = args.signoff_modes or args.modes
    if len(signoff_modes) != len(args.modes):
        print("handoff_sdc: FAIL %d sign-off modes given for %d modes" % (len(signoff_modes), len(args.modes)))
        return 1

    try:
        figures = signoff_figures(args.signoff, args.layout_def, args.constraints, args.modes, signoff_modes)
        work = os.path.abspath(args.work)
        for mode in args.modes:
            for corner in args.corners:
                session_rows, session_faults = read_back(args, mode, corner, work, figures)
                rows += session_rows
                faults += session_faults
    except (CheckError, OSError, ValueError) as error:
        print("handoff_sdc: FAIL %s" % error)
        return 1

    print("%-6s %-3s %-6s %10s %10s %8s" % ("mode", "", "check", "read, ps", "sign-off", "diff"))
    for row in rows:
        print(row)
    for fault in faults:
        print("handoff_sdc: FAIL %s" % fault)
    if faults:
        return 1
    print("handoff_sdc: PASS %d sessions read every line and match sign-off's slack within %.0f ps" % (
        len(args.modes) * len(args.corners), TOLERANCE_PS))
    return 0


if __name__ == "__main__":
    sys.exit(main())
