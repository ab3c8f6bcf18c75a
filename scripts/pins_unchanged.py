#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# pins_unchanged.py: ECO pins equal the frozen release's
# ----------------------------------------------------------------------------

import argparse
import re
import sys


def lef_pins(path):
    pins = {}
    name = None
    lines = []
    for line in open(path):
        match = re.match(r"^\s*PIN\s+(\S+)", line)
        if match and name is None:
            name = match.group(1)
            lines = [line]
            continue
        if name is not None:
            lines.append(line)
            if re.match(r"^\s*END\s+%s\s*$" % re.escape(name), line):
                pins[name] = "".join(lines)
                name = None
    if name is not None:
        raise ValueError("%s: PIN %s has no END" % (path, name))
    return pins


def main():
    parser = argparse.ArgumentParser(description="Compare the pins of a layout's views with a frozen release")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--pins", required=True, help="pin map")
    parser.add_argument("--frozen-lef", required=True)
    parser.add_argument("--frozen-pins", required=True)
    args = parser.parse_args()

    try:
        current = lef_pins(args.lef)
        frozen = lef_pins(args.frozen_lef)
        pin_map = open(args.pins, "rb").read()
        frozen_map = open(args.frozen_pins, "rb").read()
    except (OSError, ValueError) as error:
        print("pins_unchanged: FAIL %s" % error)
        return 1

    faults = []
    if not frozen:
        faults.append("no PIN in %s" % args.frozen_lef)
    missing = sorted(set(frozen) - set(current))
    extra = sorted(set(current) - set(frozen))
    differ = sorted(name for name in set(frozen) & set(current) if frozen[name] != current[name])
    if missing:
        faults.append("LEF lacks %d pins, first %s" % (len(missing), missing[0]))
    if extra:
        faults.append("LEF adds %d pins, first %s" % (len(extra), extra[0]))
    if differ:
        faults.append("LEF changes %d pins, first %s" % (len(differ), differ[0]))

    # The pin map's first line names its generator, which is the same
    if pin_map != frozen_map:
        faults.append("pin map differs from %s" % args.frozen_pins)

    if faults:
        print("pins_unchanged: FAIL %s" % "; ".join(faults))
        return 1
    print("pins_unchanged: PASS %d LEF pins and the pin map equal the frozen release's" % len(frozen))
    return 0


if __name__ == "__main__":
    sys.exit(main())
