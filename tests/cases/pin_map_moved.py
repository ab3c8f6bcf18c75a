#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# pin_map_moved.py: pin map with west_valid one track over
# ----------------------------------------------------------------------------

import csv
import io
import sys

PIN = "west_valid"


def main():
    if len(sys.argv) != 3:
        print("usage: pin_map_moved.py PIN_MAP OUTPUT_MAP")
        return 2
    source, target = sys.argv[1:]
    lines = open(source, newline="").read().splitlines(keepends=True)
    moved = 0
    for index, line in enumerate(lines):
        if line.startswith("#") or not line.startswith(PIN + ","):
            continue
        row = next(csv.reader([line]))
        row[6] = "%.3f" % (float(row[6]) + 0.144)
        buffer = io.StringIO()
        csv.writer(buffer, lineterminator=line[len(line.rstrip("\r\n")):]).writerow(row)
        lines[index] = buffer.getvalue()
        moved += 1
    if moved != 1:
        print("pin_map_moved: %d rows of %s in %s" % (moved, PIN, source))
        return 1
    open(target, "w", newline="").write("".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
