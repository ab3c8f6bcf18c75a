#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# spare_missing.py: placed DEF without one spare NAND2
# ----------------------------------------------------------------------------

import os
import re
import sys

INSTANCE = "spare_g07_nand2_3"


def main():
    if len(sys.argv) != 3:
        print("usage: spare_missing.py PLACED_DEF OUTPUT_DEF")
        return 2
    source, target = sys.argv[1:]
    text = open(source).read()

    # The cell goes from the components and its pins from the tie-high net,
    # so that only the cluster's contents are wrong
    text, count = re.subn(r"^\s*-\s+%s\s+[^;]*;\n" % re.escape(INSTANCE), "", text, count=1, flags=re.M)
    if count != 1:
        print("no component %s in %s" % (INSTANCE, source))
        return 1
    text = re.sub(r"^COMPONENTS\s+(\d+)\s*;", lambda m: "COMPONENTS %d ;" % (int(m.group(1)) - 1),
                  text, count=1, flags=re.M)
    text, pins = re.subn(r"\(\s*%s\s+\S+\s*\)\s*" % re.escape(INSTANCE), "", text)

    os.makedirs(os.path.dirname(os.path.abspath(target)), exist_ok=True)
    with open(target, "w") as output:
        output.write(text)
    print("wrote %s without %s and its %d pins" % (target, INSTANCE, pins))
    return 0


if __name__ == "__main__":
    sys.exit(main())
