#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# path_families.py: worst setup slack by path family
# ----------------------------------------------------------------------------

import argparse
import os
import re
import shlex
import signal
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "path_families.tcl")

FAMILY_ROW = re.compile(r"^\s*\{(\w+)\s+\{")
KEYWORD = re.compile(r"^(FAMILY|DESIGN|UNCLASSIFIED|NOTE|FAIL|DONE)\b")
FAMILY_LINE = re.compile(r"^FAMILY (\w+) slack=(-?[\d.]+) below=(\d+) start=(\S+) end=(\S+) cells=(\d+) "
                         r"lvt=(\d+) slvt=(\d+) rvt=(\d+) macro=(\d+) cell_delay=(-?[\d.]+) net_delay=(-?[\d.]+)$")
DESIGN_LINE = re.compile(r"^DESIGN wns=(-?[\d.]+) below=(\d+) endpoint=(\S+)$")
UNCLASSIFIED_LINE = re.compile(r"^UNCLASSIFIED (\S+) endpoints=(\d+) slack=(-?[\d.]+)$")
NOTE_LINE = re.compile(r"^NOTE (.+)$")
FAIL_LINE = re.compile(r"^FAIL (\S+) (.+)$")
DONE_LINE = re.compile(r"^DONE$")


class CheckError(Exception):
    pass


def require_file(path):
    if not os.path.isfile(path):
        raise CheckError("no file at %s" % path)
    return os.path.abspath(path)


# A list written in the build tree can be read from a copy of its folder,
# so a missing entry is taken from beside the list under the same name.
def liberty_files(list_path):
    folder = os.path.dirname(os.path.abspath(list_path))
    files = []
    notes = []
    for line in open(list_path):
        entry = line.strip()
        if not entry:
            continue
        if not os.path.isfile(entry):
            beside = os.path.join(folder, os.path.basename(entry))
            if not os.path.isfile(beside):
                raise CheckError("%s lists %s, which is neither there nor beside the list" % (list_path, entry))
            notes.append("%s read from %s" % (os.path.basename(entry), folder))
            entry = beside
        files.append(os.path.abspath(entry))
    if not files:
        raise CheckError("%s lists no Liberty file" % list_path)
    return files, notes


def family_names(script):
    names = []
    inside = False
    for line in open(script):
        if line.startswith("set families {"):
            inside = True
            continue
        if inside and line.startswith("}"):
            break
        match = FAMILY_ROW.match(line) if inside else None
        if match and match.group(1) not in names:
            names.append(match.group(1))
    if not names:
        raise CheckError("no family table in %s" % script)
    return names


def run_session(tool, script, environment, log_path, timeout):
    start = time.time()
    with open(log_path, "w") as log:
        process = subprocess.Popen(tool + [script], stdout=log, stderr=subprocess.STDOUT, env=environment,
                                   cwd=ROOT, start_new_session=True)
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            status = None
    return status, time.time() - start


def read_log(log_path):
    result = {"families": {}, "design": None, "unclassified": [], "notes": [], "fails": [], "done": False}
    for number, line in enumerate(open(log_path, errors="replace"), 1):
        line = line.rstrip("\n")
        if not KEYWORD.match(line):
            continue
        if line.startswith("FAMILY "):
            match = FAMILY_LINE.match(line)
            if match:
                fields = match.groups()
                result["families"][fields[0]] = {
                    "slack": float(fields[1]), "below": int(fields[2]), "start": fields[3], "end": fields[4],
                    "cells": int(fields[5]), "lvt": int(fields[6]), "slvt": int(fields[7]), "rvt": int(fields[8]),
                    "macro": int(fields[9]), "cell_delay": float(fields[10]), "net_delay": float(fields[11])}
        elif line.startswith("DESIGN "):
            match = DESIGN_LINE.match(line)
            if match:
                result["design"] = (float(match.group(1)), int(match.group(2)), match.group(3))
        elif line.startswith("UNCLASSIFIED "):
            match = UNCLASSIFIED_LINE.match(line)
            if match:
                result["unclassified"].append((match.group(1), int(match.group(2)), float(match.group(3))))
        elif line.startswith("NOTE "):
            match = NOTE_LINE.match(line)
            if match:
                result["notes"].append(match.group(1))
        elif line.startswith("FAIL "):
            match = FAIL_LINE.match(line)
            if match:
                result["fails"].append("%s: %s" % match.groups())
        else:
            match = DONE_LINE.match(line)
            if match:
                result["done"] = True
        if not match:
            raise CheckError("unparsed line %d of %s: %.100s" % (number, log_path, line))
    return result


def vt_mix(family):
    parts = []
    for key, label in (("lvt", "LVT"), ("slvt", "SLVT"), ("rvt", "RVT"), ("macro", "macro")):
        if family[key]:
            parts.append("%d %s" % (family[key], label))
    return ", ".join(parts) or "none"


def write_report(path, args, names, result, notes):
    lines = [
        "Setup slack by path family, slow corner with the grade's derates",
        "",
        "database     %s" % args.odb,
        "parasitics   %s" % args.spef,
        "Liberty      %s" % args.liberty_list,
        "constraints  %s" % args.sdc,
    ]
    lines += ["note         %s" % note for note in notes + result["notes"]]
    wns, below, endpoint = result["design"]
    lines += [
        "",
        "design WNS %.1f ps at %s" % (wns, endpoint),
        "endpoints below +20 ps: %d" % below,
        "",
        "%-16s %9s %6s %6s %8s %8s  %-22s %s" % (
            "family", "slack ps", "< +20", "cells", "cell ps", "net ps", "Vt of worst path", "worst start -> end"),
        "-" * 140,
    ]
    for name in names + ["other"]:
        family = result["families"].get(name)
        if family is None:
            lines.append("%-16s %9s" % (name, "FAIL" if name != "other" else "none"))
            continue
        lines.append("%-16s %9.1f %6d %6d %8.1f %8.1f  %-22s %s -> %s" % (
            name, family["slack"], family["below"], family["cells"], family["cell_delay"], family["net_delay"],
            vt_mix(family), family["start"], family["end"]))
    if result["unclassified"]:
        lines += ["", "Endpoints below +20 ps outside every family, by register", ""]
        lines += ["%-44s %4d  %8.1f ps" % entry for entry in result["unclassified"]]
    if result["fails"]:
        lines += [""] + ["FAIL %s" % fail for fail in result["fails"]]
    with open(path, "w") as output:
        output.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Worst setup slack by path family at the slow corner")
    parser.add_argument("--odb", required=True)
    parser.add_argument("--spef", required=True, help="parasitics of the slow corner")
    parser.add_argument("--liberty-list", required=True, help="the kit's Liberty list of the slow corner")
    parser.add_argument("--sdc", required=True, help="functional constraints, read from the repository root")
    parser.add_argument("--out", required=True, help="report; the session log goes beside it")
    parser.add_argument("--tool", default=os.environ.get("OPENROAD_EXE", "openroad") + " -no_init -exit",
                        help="layout tool command that runs a Tcl script, as one string")
    parser.add_argument("--script", default=SCRIPT, help="timer script with its family table")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds")
    parser.add_argument("--paths", help="also write each family's worst path in full to this file")
    args = parser.parse_args()

    log_path = os.path.splitext(args.out)[0] + ".log"
    try:
        odb = require_file(args.odb)
        spef = require_file(args.spef)
        sdc = require_file(os.path.join(ROOT, args.sdc) if not os.path.isabs(args.sdc) else args.sdc)
        script = require_file(args.script)
        libraries, notes = liberty_files(require_file(args.liberty_list))
        names = family_names(script)
        os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)

        environment = dict(os.environ, PATHFAM_ODB=odb, PATHFAM_SPEF=spef, PATHFAM_SDC=sdc,
                           PATHFAM_LIBERTY=" ".join(libraries))
        if args.paths:
            if os.path.exists(args.paths):
                os.remove(args.paths)
            environment["PATHFAM_PATHS"] = os.path.abspath(args.paths)
        environment.pop("CORNER_ROLE", None)
        environment.pop("SIGNOFF_ROLE", None)
        status, seconds = run_session(shlex.split(args.tool), script, environment, log_path, args.timeout)
        print("path_families: session %.0f s, log %s" % (seconds, log_path))

        result = read_log(log_path)
        failures = list(result["fails"])
        if status is None:
            failures.append("session: time-out after %d s" % args.timeout)
        elif status != 0:
            failures.append("session: exit %d" % status)
        if not result["done"]:
            failures.append("session: did not finish")
        if result["design"] is None:
            failures.append("session: no design slack")
        for name in names:
            if name not in result["families"]:
                failures.append("%s: not reported" % name)
        if result["design"] is not None:
            write_report(args.out, args, names, result, notes)
            print("path_families: report %s" % args.out)
    except (CheckError, OSError) as error:
        print("path_families: FAIL %s" % error)
        return 1

    for failure in failures:
        print("path_families: FAIL %s" % failure)
    if failures:
        return 1
    print("path_families: PASS %d families, WNS %.1f ps, %d endpoints below +20 ps" % (
        len(names), result["design"][0], result["design"][1]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
