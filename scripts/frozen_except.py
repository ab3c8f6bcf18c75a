#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# frozen_except.py: list the ECO's removed cells in the configuration
# ----------------------------------------------------------------------------

import argparse
import re
import sys

BEGIN = "except = ["
END = "]"


def main():
    parser = argparse.ArgumentParser(description="Write the removed cells into [frozen] except")
    parser.add_argument("--removed", required=True, help="removed_cells.txt of the ECO stage")
    parser.add_argument("--config", required=True)
    parser.add_argument("--check", action="store_true", help="only report whether the list is current")
    args = parser.parse_args()

    names = sorted(line.strip() for line in open(args.removed) if line.strip())
    rows = []
    for start in range(0, len(names), 6):
        rows.append("          " + ", ".join('"%s"' % name for name in names[start:start + 6]))
    block = BEGIN + "\n" + ",\n".join(rows) + "\n" + END

    text = open(args.config).read()
    section = re.search(r"^\[frozen\]\n(?:(?!^\[).*\n)*", text, re.M)
    if not section:
        print("frozen_except: FAIL no [frozen] table in %s" % args.config)
        return 1
    body = section.group(0)
    current = re.search(r"^except = \[\n(?:.*\n)*?\]", body, re.M)
    if not current:
        print("frozen_except: FAIL no except list in [frozen] of %s" % args.config)
        return 1
    if current.group(0) == block:
        print("frozen_except: the list of %d removed cells is current" % len(names))
        return 0
    if args.check:
        print("frozen_except: FAIL the except list differs from %s (%d cells)" % (args.removed, len(names)))
        return 1
    updated = body.replace(current.group(0), block)
    open(args.config, "w").write(text.replace(body, updated))
    print("frozen_except: %d removed cells written to %s" % (len(names), args.config))
    return 0


if __name__ == "__main__":
    sys.exit(main())
