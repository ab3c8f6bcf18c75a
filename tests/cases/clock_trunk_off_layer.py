#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# clock_trunk_off_layer.py: routed DEF with a clock trunk wire on M4
# ----------------------------------------------------------------------------

import re
import sys

# The root buffer's output net of the core tree is a trunk in every build
NET = "clknet_0_clk_core"


def main():
    if len(sys.argv) != 3:
        print("usage: clock_trunk_off_layer.py ROUTED_DEF OUTPUT_DEF")
        return 2
    source, target = sys.argv[1:]
    lines = open(source).read().split("\n")

    start = None
    for index, line in enumerate(lines):
        if re.match(r"\s*-\s+%s\s" % re.escape(NET), line):
            start = index
            break
    if start is None:
        print("no net %s in %s" % (NET, source))
        return 1

    # The longest M6 or M7 segment of the net, and the line that starts its
    # routing. The root net may run almost wholly on M7.
    longest = None
    routed = None
    index = start
    while True:
        line = lines[index]
        if routed is None and "+ ROUTED" in line:
            routed = index
        found = re.search(r"(M6|M7)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)", line)
        if found:
            x1, y1 = int(found.group(2)), int(found.group(3))
            x2 = x1 if found.group(4) == "*" else int(found.group(4))
            y2 = y1 if found.group(5) == "*" else int(found.group(5))
            length = abs(x2 - x1) + abs(y2 - y1)
            if longest is None or length > longest[0]:
                longest = (length, found.group(1), x1, y1, x2, y2)
        if line.rstrip().endswith(";"):
            break
        index += 1
    if longest is None or routed is None:
        print("net %s has no routed M6 or M7 segment in %s" % (NET, source))
        return 1

    # The same segment is drawn again on M4, as a trunk that left its layers
    length, layer, x1, y1, x2, y2 = longest
    lines.insert(routed + 1, "      NEW M4 ( %d %d ) ( %d %d )" % (x1, y1, x2, y2))
    open(target, "w").write("\n".join(lines))
    print("copied a %d nm %s segment of %s to M4 in %s" % (length, layer, NET, target))
    return 0


if __name__ == "__main__":
    sys.exit(main())
