#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# revision_tie_missing.py: DEF without the stub tie of revision bit 0
# ----------------------------------------------------------------------------

import os
import re
import sys

BIT = 0
CELL = r"u_reg_block.u_revision.g_bit\[%d\].u_bit." % BIT


def main():
    if len(sys.argv) != 3:
        print("usage: revision_tie_missing.py DEF OUTPUT_DEF")
        return 2
    source, target = sys.argv[1:]
    text = open(source).read()

    # The stub is the tie whose net reaches nothing but the tie itself
    stub = None
    for kind in ("high", "low"):
        net = re.search(r"^\s*-\s+%stie_%s\s(.*?);" % (re.escape(CELL), kind), text, re.M | re.S)
        if net and len(re.findall(r"\(\s*[^\s)]+\s+[^\s)]+\s*\)", net.group(1).split("+")[0])) == 1:
            stub = kind
    if stub is None:
        print("no stub tie of revision bit %d in %s" % (BIT, source))
        return 1

    for section, name in (("COMPONENTS", "u_tie_" + stub), ("NETS", "tie_" + stub)):
        statement = r"^\s*-\s+%s%s\s[^;]*;\n" % (re.escape(CELL), name)
        text, count = re.subn(statement, "", text, count=1, flags=re.M)
        if count != 1:
            print("no %s%s in %s" % (CELL, name, source))
            return 1
        text = re.sub(r"^%s\s+(\d+)\s*;" % section, lambda m: "%s %d ;" % (section, int(m.group(1)) - 1),
                      text, count=1, flags=re.M)

    os.makedirs(os.path.dirname(os.path.abspath(target)), exist_ok=True)
    with open(target, "w") as output:
        output.write(text)
    print("wrote %s without %su_tie_%s and its net" % (target, CELL, stub))
    return 0


if __name__ == "__main__":
    sys.exit(main())
