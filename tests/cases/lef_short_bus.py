#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# lef_short_bus.py: hand-off LEF without east_data[255]
# ----------------------------------------------------------------------------

import os
import re
import sys

PIN = "east_data[255]"


def main():
    if len(sys.argv) != 3:
        print("usage: lef_short_bus.py HANDOFF_LEF OUTPUT_LEF")
        return 2
    source, target = sys.argv[1:]
    text = open(source).read()

    pattern = r"^\s*PIN\s+%s\s*\n.*?^\s*END\s+%s\s*\n" % (re.escape(PIN), re.escape(PIN))
    shortened, count = re.subn(pattern, "", text, count=1, flags=re.M | re.S)
    if count != 1:
        print("no pin %s in %s" % (PIN, source))
        return 1

    os.makedirs(os.path.dirname(os.path.abspath(target)), exist_ok=True)
    with open(target, "w") as output:
        output.write(shortened)
    print("wrote %s without %s" % (target, PIN))
    return 0


if __name__ == "__main__":
    sys.exit(main())
