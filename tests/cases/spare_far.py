#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# spare_far.py: placed DEF with the west edge's spare cells moved away
# ----------------------------------------------------------------------------

import os
import re
import sys

# Every spare cell in the west 60 um of the die is moved 80 um east, so
# the cells at the west edge lie at least 60 um from the nearest cluster.
# One cluster alone is not enough: its neighbours 20 um away leave the
# cells of its square just over 30 um from a cluster.
WEST_UM = 60
SHIFT_UM = 80


def main():
    if len(sys.argv) != 3:
        print("usage: spare_far.py PLACED_DEF OUTPUT_DEF")
        return 2
    source, target = sys.argv[1:]
    text = open(source).read()

    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+-?\d+\s*\)", text)
    if not units or not die:
        print("no UNITS or DIEAREA in %s" % source)
        return 1
    dbu = int(units.group(1))
    edge = int(die.group(1)) + WEST_UM * dbu
    shift = SHIFT_UM * dbu

    pattern = r"^(\s*-\s+spare_\S+\s+\S+\s+\+\s+(?:PLACED|FIXED)\s+\(\s*)(-?\d+)"
    moved = []

    def move(match):
        x = int(match.group(2))
        if x >= edge:
            return match.group(0)
        moved.append(x)
        return match.group(1) + str(x + shift)

    text = re.sub(pattern, move, text, flags=re.M)
    if not moved:
        print("no placed spare cells in the west %d um of %s" % (WEST_UM, source))
        return 1

    os.makedirs(os.path.dirname(os.path.abspath(target)), exist_ok=True)
    with open(target, "w") as output:
        output.write(text)
    print("wrote %s with %d spare cells moved %d um east" % (target, len(moved), SHIFT_UM))
    return 0


if __name__ == "__main__":
    sys.exit(main())
