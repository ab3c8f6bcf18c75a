#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# release_file.py: one view into the release, without timestamps
# ----------------------------------------------------------------------------

import argparse
import os
import re
import shutil
import struct
import sys

# GDS records whose data opens with two dates, modification and access
GDS_DATED = (0x01, 0x05)

# Commands that a standalone SDC must not hold, since they reach files or
# the environment of the machine that reads it
LIB_CELL_DERATE = re.compile(r"^set_timing_derate .*\[get_lib_cells ")

SDC_OUTSIDE = re.compile(r"^\s*(source|include|read_sdc|exec|open|glob|file|cd)\b|\benv\(")


class ViewError(Exception):
    pass


def header(name, generator, style):
    text = "%s: written by %s" % (name, generator)
    return "/* %s */\n" % text if style == "c" else "# %s\n" % text


def copy_gds(source, target):
    with open(source, "rb") as gds_in, open(target, "wb") as gds_out:
        dated = 0
        while True:
            head = gds_in.read(4)
            if not head:
                break
            if len(head) < 4:
                raise ViewError("%s ends inside a record header" % source)
            length, record, data_type = struct.unpack(">HBB", head)
            if length < 4:
                raise ViewError("%s has a record of length %d" % (source, length))
            data = gds_in.read(length - 4)
            if len(data) != length - 4:
                raise ViewError("%s ends inside a record" % source)
            if record in GDS_DATED:
                data = bytes(len(data))
                dated += 1
            gds_out.write(head + data)
    if dated == 0:
        raise ViewError("%s has no library or cell header" % source)
    return "%d dated records set to zero" % dated


def copy_spef(source, target):
    with open(source, "rb") as spef_in, open(target, "wb") as spef_out:
        dated = 0
        for line in spef_in:
            if line.startswith(b"*DATE"):
                line = b'*DATE ""\n'
                dated += 1
            spef_out.write(line)
            if line.startswith(b"*NAME_MAP") or line.startswith(b"*D_NET"):
                break
        shutil.copyfileobj(spef_in, spef_out, 1 << 24)
    if dated != 1:
        raise ViewError("%s has %d *DATE lines in its header, not one" % (source, dated))
    return "date cleared"


def copy_text(source, target, name, generator, kind):
    lines = open(source).read().splitlines(True)
    notes = []

    if kind == "lib":
        # The model's date is the time of writing
        dated = 0
        for index, line in enumerate(lines):
            if re.match(r'^\s*date\s*:', line):
                lines[index] = re.sub(r':.*', ': "" ;', line.rstrip("\n")) + "\n"
                dated += 1
        notes.append("%d date attributes cleared" % dated)
        lines.insert(0, header(name, generator, "c"))

    elif kind == "sdc":
        # The timer's own banner goes, and with it its program name
        while lines and lines[0].startswith("#"):
            lines.pop(0)

        # The timer writes the derates of library cells in the order of its
        # own tables, which changes from run to run. Each run of them is
        # sorted, which leaves their meaning as it is.
        sorted_lines = []
        run = []
        for line in lines + [""]:
            if LIB_CELL_DERATE.match(line):
                run.append(line)
                continue
            sorted_lines += sorted(run)
            run = []
            sorted_lines.append(line)
        lines = sorted_lines[:-1]
        notes.append("library cell derates in order")
        outside = [line.strip() for line in lines if SDC_OUTSIDE.search(line) and not line.startswith("#")]
        if outside:
            raise ViewError("%s reaches outside itself: %s" % (source, outside[0]))
        lines.insert(0, header(name, generator, "#"))

    else:
        # A tool's own comment lines at the top give its name and version
        while lines and lines[0].startswith("#"):
            lines.pop(0)
        lines.insert(0, header(name, generator, "#"))

    with open(target, "w") as output:
        output.writelines(lines)
    return ", ".join(notes) or "header set"


def main():
    parser = argparse.ArgumentParser(description="Copy a view with its generator's header and no timestamps")
    parser.add_argument("--generator", required=True, help="script and make target that write the view")
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()

    name = os.path.basename(args.target)
    kind = name.rsplit(".", 1)[-1]
    partial = args.target + ".part"
    try:
        if not os.path.isfile(args.source) or os.path.getsize(args.source) == 0:
            raise ViewError("no view at %s" % args.source)
        if kind == "gds":
            note = copy_gds(args.source, partial)
        elif kind == "spef":
            note = copy_spef(args.source, partial)
        elif kind in ("lib", "sdc", "lef", "rpt", "csv"):
            note = copy_text(args.source, partial, name, args.generator, kind)
        else:
            raise ViewError("no rule for a .%s view" % kind)
    except (ViewError, OSError) as error:
        if os.path.exists(partial):
            os.remove(partial)
        print("release_file: FAIL %s" % error)
        return 1
    os.replace(partial, args.target)
    print("release_file: %s, %s" % (args.target, note))
    return 0


if __name__ == "__main__":
    sys.exit(main())
