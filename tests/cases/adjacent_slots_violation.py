#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# adjacent_slots_violation.py: lane with neighbouring pixel groups aliased
# ----------------------------------------------------------------------------

import os
import re
import sys

# The group bit that selects the bottom half of a subtile is tied to 0 in
# the eight-lane build's broadcast address. The two pixel groups of a
# subtile, which issue on consecutive cycles, then share one framebuffer
# word, and two same-address slots reach the alpha and blend stages together.
PATTERN = r"^(\s*assign broadcast_address = )\{bc_half, bc_group\};$"
REPLACEMENT = r"\g<1>{bc_half, bc_group[4:3], 1'b0, bc_group[1:0]};"


def main():
    if len(sys.argv) != 3:
        print("usage: adjacent_slots_violation.py LANE_RTL OUTPUT_RTL")
        return 2
    source, target = sys.argv[1:]
    text = open(source).read()

    text, count = re.subn(PATTERN, REPLACEMENT, text, flags=re.M)
    if count != 1:
        print("%s: %d lines match %s, not one" % (source, count, PATTERN))
        return 1

    os.makedirs(os.path.dirname(os.path.abspath(target)), exist_ok=True)
    with open(target, "w") as output:
        output.write(text)
    print("bottom half bit of the broadcast address tied to 0 in %s" % target)
    return 0


if __name__ == "__main__":
    sys.exit(main())
