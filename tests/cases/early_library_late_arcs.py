#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# early_library_late_arcs.py: an early library that carries the late arcs
# ----------------------------------------------------------------------------

# The late library of a corner, renamed as that corner's early library, so
# that a timer reads the latest clock-to-output paths for its early paths
# as well: the single-arc model of release 1.0

import os
import re
import sys


def main():
    if len(sys.argv) != 3:
        print("usage: early_library_late_arcs.py LATE_LIB OUTPUT_EARLY_LIB")
        return 2
    source, target = sys.argv[1:]
    text = open(source).read()

    renamed, count = re.subn(r"^library \((\w+)_late\)", r"library (\1_early)", text, count=1, flags=re.M)
    if count != 1:
        print("no late library in %s" % source)
        return 1

    os.makedirs(os.path.dirname(os.path.abspath(target)), exist_ok=True)
    with open(target, "w") as output:
        output.write(renamed)
    print("wrote %s with the arcs of %s" % (target, source))
    return 0


if __name__ == "__main__":
    sys.exit(main())
