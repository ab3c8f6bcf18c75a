#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# extra_cells.py: final DEF with ten thousand unconnected buffers added
# ----------------------------------------------------------------------------

import re
import sys

ADDED = 10000


def main():
    if len(sys.argv) != 3:
        print("usage: extra_cells.py FINAL_DEF OUTPUT_DEF")
        return 2
    source, target = sys.argv[1:]
    lines = open(source).read().split("\n")

    # The copies take the place of the first placed buffer, which the cell
    # count reads by name and master alone
    header = None
    model = None
    for index, line in enumerate(lines):
        if re.match(r"COMPONENTS \d+ ;", line):
            header = index
        elif header is not None and re.match(r"\s*- \S+ BUFx\S+ \+ PLACED", line):
            model = line
            break
    if header is None or model is None:
        print("no COMPONENTS section with a placed buffer in %s" % source)
        return 1

    name = model.split()[1]
    copies = [model.replace(" %s " % name, " spare_buffer_%d " % number, 1) for number in range(ADDED)]
    count = int(lines[header].split()[1]) + ADDED
    lines[header] = "COMPONENTS %d ;" % count
    lines[header + 1:header + 1] = copies
    open(target, "w").write("\n".join(lines))
    print("added %d buffers as copies of %s" % (ADDED, name))
    return 0


if __name__ == "__main__":
    sys.exit(main())
