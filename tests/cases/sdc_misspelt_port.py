#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# sdc_misspelt_port.py: hand-off SDC with east_ready misspelt once
# ----------------------------------------------------------------------------

import os
import re
import sys

# The late input delay of east_ready names a port that the tile lacks, so a
# reader that skips the line loses the budget of the one unregistered input
PATTERN = r"^(set_input_delay .* -max .*\[get_ports \{)east_ready(\}\])$"


def main():
    if len(sys.argv) != 3:
        print("usage: sdc_misspelt_port.py HANDOFF_SDC OUTPUT_SDC")
        return 2
    source, target = sys.argv[1:]
    text = open(source).read()

    changed, count = re.subn(PATTERN, r"\1east_redy\2", text, flags=re.M)
    if count != 1:
        print("%s: %d late input delays of east_ready, not one" % (source, count))
        return 1

    os.makedirs(os.path.dirname(os.path.abspath(target)), exist_ok=True)
    with open(target, "w") as output:
        output.write(changed)
    print("wrote %s with east_ready misspelt in its late input delay" % target)
    return 0


if __name__ == "__main__":
    sys.exit(main())
