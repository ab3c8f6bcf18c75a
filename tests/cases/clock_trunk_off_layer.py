#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# clock_trunk_off_layer.py: routed DEF with a clock trunk wire on M4
# ----------------------------------------------------------------------------

import re
import sys

# The clock tree's nets are named clknet_*. Their trunk wires lie on M6 and
# M7, and the longest of those segments is copied to M4. It must be longer
# than the report's 3 um allowance near a pin; in one build the root net's
# longest trunk segment was 2.6 um and the bad input passed the report.
PREFIX = "clknet_"
SHORTEST_NM = 10000
SEGMENT = re.compile(r"(M6|M7)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)")


def main():
    if len(sys.argv) != 3:
        print("usage: clock_trunk_off_layer.py ROUTED_DEF OUTPUT_DEF")
        return 2
    source, target = sys.argv[1:]
    lines = open(source).read().split("\n")

    # The longest M6 or M7 segment of any clock tree net, with the line that
    # starts that net's routing
    longest = None
    net = None
    routed = None
    in_nets = False
    for index, line in enumerate(lines):
        if line.startswith("NETS "):
            in_nets = True
        elif line.startswith("END NETS"):
            break
        if not in_nets:
            continue
        start = re.match(r"\s*-\s+(\S+)\s", line)
        if start:
            net = start.group(1)
            routed = None
        if net is None or not net.startswith(PREFIX):
            continue
        if routed is None and "+ ROUTED" in line:
            routed = index
        found = SEGMENT.search(line)
        if found and routed is not None:
            x1, y1 = int(found.group(2)), int(found.group(3))
            x2 = x1 if found.group(4) == "*" else int(found.group(4))
            y2 = y1 if found.group(5) == "*" else int(found.group(5))
            length = abs(x2 - x1) + abs(y2 - y1)
            if longest is None or length > longest[0]:
                longest = (length, found.group(1), x1, y1, x2, y2, net, routed)
    if longest is None or longest[0] < SHORTEST_NM:
        print("no clock tree net has an M6 or M7 segment of %d nm or more in %s" % (SHORTEST_NM, source))
        return 1

    # The same segment is drawn again on M4, as a trunk that left its layers
    length, layer, x1, y1, x2, y2, net, routed = longest
    lines.insert(routed + 1, "      NEW M4 ( %d %d ) ( %d %d )" % (x1, y1, x2, y2))
    open(target, "w").write("\n".join(lines))
    print("copied a %d nm %s segment of %s to M4 in %s" % (length, layer, net, target))
    return 0


if __name__ == "__main__":
    sys.exit(main())
