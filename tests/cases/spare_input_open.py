#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# spare_input_open.py: placed DEF with one spare input off its tie
# ----------------------------------------------------------------------------

import os
import re
import sys

INSTANCE = "spare_g07_nor2_0"
PIN = "B"


def main():
    if len(sys.argv) != 3:
        print("usage: spare_input_open.py PLACED_DEF OUTPUT_DEF")
        return 2
    source, target = sys.argv[1:]
    text = open(source).read()

    opened, count = re.subn(r"\(\s*%s\s+%s\s*\)\s*" % (re.escape(INSTANCE), PIN), "", text)
    if count != 1:
        print("%s %s is on %d nets in %s, not one" % (INSTANCE, PIN, count, source))
        return 1

    os.makedirs(os.path.dirname(os.path.abspath(target)), exist_ok=True)
    with open(target, "w") as output:
        output.write(opened)
    print("wrote %s with %s %s unconnected" % (target, INSTANCE, PIN))
    return 0


if __name__ == "__main__":
    sys.exit(main())
