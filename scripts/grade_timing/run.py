#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# run.py: grade derates and transition limits on the layout
# ----------------------------------------------------------------------------

import argparse
import os
import re
import shlex
import signal
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "grade_timing.tcl")

CORNERS = ("SS", "FF")
ITEMS = {
    "SS": ("setup", "setup_grade", "derates", "clock_slew", "data_slew"),
    "FF": ("hold", "hold_grade", "derates"),
}

# The kit's Liberty files of one flavour and corner, as the flow reads them
LIBRARY_GROUPS = (
    "asap7sc7p5t_AO_{flavour}_{corner}_nldm_211120.lib.gz",
    "asap7sc7p5t_INVBUF_{flavour}_{corner}_nldm_220122.lib.gz",
    "asap7sc7p5t_OA_{flavour}_{corner}_nldm_211120.lib.gz",
    "asap7sc7p5t_SIMPLE_{flavour}_{corner}_nldm_211120.lib.gz",
    "asap7sc7p5t_SEQ_{flavour}_{corner}_nldm_220123.lib",
)
FLAVOURS = {"L": "LVT", "SL": "SLVT", "R": "RVT"}
KIT_CELL = re.compile(r"\b\w+_ASAP7_75t_(SL|L|R)\b")

NETLIST_KEYWORDS = ("module", "endmodule", "input", "output", "inout", "wire", "assign", "supply0", "supply1")
NETLIST_INSTANCE = re.compile(r"^(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.S)
GRADE_SOURCE = re.compile(r"^source\s+constraints/grade\.tcl\s*$", re.M)
COMMON_SOURCE = re.compile(r"^source\s+(constraints/(?:func|shift)_common\.tcl)\s*$", re.M)
ITEM_LINE = re.compile(r"^ITEM (\S+) (PASS|FAIL) (\S+) (.*)$")
NOTE_LINE = re.compile(r"^NOTE (.*)$")


class CheckError(Exception):
    pass


def require_file(path):
    if not os.path.isfile(path):
        raise CheckError("no file at %s" % path)
    return path


def netlist_masters(path):
    masters = set()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(path).read(), flags=re.S)
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement or statement.split(None, 1)[0] in NETLIST_KEYWORDS:
            continue
        match = NETLIST_INSTANCE.match(statement)
        if not match:
            raise CheckError("unparsed statement in %s: %.80s" % (path, statement))
        masters.add(match.group(1))
    if not masters:
        raise CheckError("no cell in %s" % path)
    return masters


def liberty_files(platform, corner, flavours, macros):
    folder = os.path.join(platform, "lib", "NLDM")
    files = []
    for flavour in sorted(flavours):
        for group in LIBRARY_GROUPS:
            files.append(require_file(os.path.join(folder, group.format(flavour=FLAVOURS[flavour], corner=corner))))
    # The SRAMs have one typical view, read at every corner
    for macro in sorted(macros):
        files.append(require_file(os.path.join(folder, macro + ".lib")))
    return files


def sdc_text(path):
    """The SDC with the shared body of its grade read in, as the timer reads it."""
    text = open(path).read()
    return COMMON_SOURCE.sub(lambda match: open(require_file(os.path.join(ROOT, match.group(1)))).read(), text)


def constraint_files(modes, work, override):
    files = {}
    for mode in modes:
        source = require_file(os.path.join(ROOT, "constraints", mode + ".sdc"))
        if not override:
            files[mode] = source
            continue
        # Each grade's SDC sources the body that both grades
        # share, which sources the grade script, so the body is read in
        text = sdc_text(source)
        if len(GRADE_SOURCE.findall(text)) != 1:
            raise CheckError("%s does not source constraints/grade.tcl exactly once" % source)
        copy = os.path.join(work, "%s_override.sdc" % mode)
        with open(copy, "w") as output:
            output.write(GRADE_SOURCE.sub(lambda match: "source %s" % override, text))
        files[mode] = copy
    return files


def run_session(tool, environment, log_path, timeout):
    """Returns exit status (None on time-out), seconds and peak memory in GB."""
    start = time.time()
    with open(log_path, "w") as log:
        process = subprocess.Popen(tool + [SCRIPT], stdout=log, stderr=subprocess.STDOUT, env=environment,
                                   cwd=ROOT, start_new_session=True)
        timed_out = False
        while True:
            pid, status, usage = os.wait4(process.pid, os.WNOHANG)
            if pid:
                break
            if time.time() - start > timeout:
                os.killpg(process.pid, signal.SIGKILL)
                pid, status, usage = os.wait4(process.pid, 0)
                timed_out = True
                break
            time.sleep(0.5)
        process.returncode = os.waitstatus_to_exitcode(status)
    seconds = time.time() - start
    memory = usage.ru_maxrss / 1024.0 / 1024.0
    return (None if timed_out else process.returncode), seconds, memory


def read_items(log_path):
    items = {}
    notes = []
    for line in open(log_path, errors="replace"):
        match = ITEM_LINE.match(line.rstrip("\n"))
        if match:
            items[match.group(1)] = match.groups()[1:]
        match = NOTE_LINE.match(line.rstrip("\n"))
        if match:
            notes.append(match.group(1))
    return items, notes


def main():
    parser = argparse.ArgumentParser(description="Time the routed layout with the grade's derates and limits")
    parser.add_argument("--odb", default="build/flow/final.odb")
    parser.add_argument("--netlist", help="the layout's netlist, for its cells (default: beside the database)")
    parser.add_argument("--spef", help="parasitics to use in place of a new extraction")
    parser.add_argument("--work", default="build/checks/grade_timing")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR"), help="the kit's platform folder")
    parser.add_argument("--tool", default=os.environ.get("OPENROAD_EXE", "openroad") + " -no_init -exit",
                        help="layout tool command that runs a Tcl script, as one string")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--endpoints", type=int, default=200, help="worst endpoints compared for the derates")
    parser.add_argument("--grade-override", help="grade script for the SDC to source in place of its own")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds a session")
    args = parser.parse_args()

    failed = []
    try:
        if not args.platform:
            raise CheckError("no platform folder: give --platform or set PLATFORM_DIR")
        odb = os.path.abspath(require_file(args.odb))
        netlist = os.path.abspath(require_file(args.netlist or os.path.splitext(args.odb)[0] + ".v"))
        platform = os.path.abspath(args.platform)
        require_file(os.path.join(platform, "rcx_patterns.rules"))
        work = os.path.abspath(args.work)
        os.makedirs(work, exist_ok=True)
        override = os.path.abspath(require_file(args.grade_override)) if args.grade_override else None
        sdc_files = constraint_files(args.modes, work, override)
        tool = shlex.split(args.tool)

        # Liberty by corner, for the flavours that the netlist and the SDCs name
        masters = netlist_masters(netlist)
        flavours = set()
        macros = set()
        for master in masters:
            match = KIT_CELL.fullmatch(master)
            if match:
                flavours.add(match.group(1))
            else:
                macros.add(master)
        # The driving cells are named in the body that the grades share
        for path in sdc_files.values():
            flavours.update(match.group(1) for match in KIT_CELL.finditer(sdc_text(path)))
        libraries = {corner: liberty_files(platform, corner, flavours, macros) for corner in CORNERS}
        print("grade_timing: %s, flavours %s, macros %s" % (
            os.path.relpath(odb, ROOT), " ".join(FLAVOURS[flavour] for flavour in sorted(flavours)),
            " ".join(sorted(macros)) or "none"))

        environment = dict(os.environ, PLATFORM_DIR=platform, GRADE_ODB=odb, GRADE_ENDPOINTS=str(args.endpoints))
        environment.pop("CORNER_ROLE", None)
        environment.pop("SIGNOFF_ROLE", None)

        # Extraction
        if args.spef:
            spef = os.path.abspath(require_file(args.spef))
        else:
            spef = os.path.join(work, "final.spef")
            if os.path.exists(spef):
                os.remove(spef)
            log_path = os.path.join(work, "extract.log")
            status, seconds, memory = run_session(tool, dict(environment, GRADE_STEP="extract", GRADE_SPEF=spef),
                                                  log_path, args.timeout)
            print("grade_timing: session extract %.0f s, %.1f GB" % (seconds, memory))
            if status != 0 or not os.path.isfile(spef) or os.path.getsize(spef) == 0:
                reason = "time-out" if status is None else "exit %d" % status
                raise CheckError("extraction gave no SPEF (%s), see %s" % (reason, log_path))
        environment["GRADE_SPEF"] = spef
    except (CheckError, OSError) as error:
        print("grade_timing: FAIL %s" % error)
        return 1

    # Sessions, one corner each
    lines = []
    for mode in args.modes:
        for corner in CORNERS:
            session = "%s/%s" % (mode, corner)
            log_path = os.path.join(work, "%s_%s.log" % (mode, corner))
            status, seconds, memory = run_session(
                tool, dict(environment, GRADE_STEP="time", GRADE_CORNER=corner, GRADE_SDC=sdc_files[mode],
                           GRADE_LIBERTY=" ".join(libraries[corner])),
                log_path, args.timeout)
            print("grade_timing: session %s %.0f s, %.1f GB" % (session, seconds, memory))
            items, notes = read_items(log_path)
            for name in ITEMS[corner]:
                if name not in items:
                    continue
                status_word, figure, text = items[name]
                unit = "" if figure == "-" else " ps"
                lines.append("%-4s %-9s %-12s %9s  %s" % (status_word, session, name, figure + unit, text))
                if status_word == "FAIL":
                    failed.append("%s/%s" % (session, name))
            for name, (status_word, figure, text) in items.items():
                if name not in ITEMS[corner]:
                    lines.append("%-4s %-9s %-12s %9s  %s" % (status_word, session, name, figure, text))
                    if status_word == "FAIL":
                        failed.append("%s/%s" % (session, name))
            lines.extend("%-4s %-9s %s" % ("NOTE", session, note) for note in notes)
            missing = [name for name in ITEMS[corner] if name not in items]
            if status != 0 or missing:
                reason = "time-out after %d s" % args.timeout if status is None else "exit %d" % status
                lines.append("%-4s %-9s %-12s %9s  %s, %s not reported, see %s" % (
                    "FAIL", session, "session", "-", reason, " ".join(missing) or "nothing", log_path))
                failed.append("%s/session" % session)

    for line in lines:
        print("grade_timing: %s" % line)
    if failed:
        print("grade_timing: FAIL %s" % " ".join(failed))
        return 1
    print("grade_timing: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
