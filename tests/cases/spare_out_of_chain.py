#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# spare_out_of_chain.py: placed DEF with a spare flop cut from its chain
# ----------------------------------------------------------------------------

import os
import re
import sys

# A spare flop of the register block, in chain 7, which has no length
# target. The loads of its QN net join the net of its SI, so the chain
# closes around it, and its SI is looped back to its own QN.
FLOP = "spare_reg_block1_flop_0"


def pin(instance, name):
    return r"\(\s*%s\s+%s\s*\)" % (re.escape(instance), name)


def main():
    if len(sys.argv) != 3:
        print("usage: spare_out_of_chain.py PLACED_DEF OUTPUT_DEF")
        return 2
    source, target = sys.argv[1:]
    text = open(source).read()

    nets = re.search(r"^NETS\s+\d+\s*;.*?^END NETS", text, re.M | re.S)
    if not nets:
        print("no NETS section in %s" % source)
        return 1
    statements = list(re.finditer(r"^\s*-\s+(\S+)\s(.*?);", nets.group(0), re.M | re.S))
    scan_in = [s for s in statements if re.search(pin(FLOP, "SI"), s.group(2))]
    scan_out = [s for s in statements if re.search(pin(FLOP, "QN"), s.group(2))]
    if len(scan_in) != 1 or len(scan_out) != 1:
        print("%s has no single SI and QN net in %s" % (FLOP, source))
        return 1
    scan_in, scan_out = scan_in[0], scan_out[0]

    loads = [load for load in re.findall(r"\(\s*\S+\s+\S+\s*\)", scan_out.group(2))
             if not re.match(pin(FLOP, "QN"), load)]
    if not loads:
        print("the QN net of %s has no load in %s" % (FLOP, source))
        return 1
    previous = re.sub(pin(FLOP, "SI") + r"\s*", " ".join(loads) + " ", scan_in.group(2), count=1)
    looped = "( %s QN ) ( %s SI ) " % (FLOP, FLOP) + re.sub(r"^.*\)\s*", "", scan_out.group(2), flags=re.S)

    # Later statements first, so that earlier offsets stay valid
    body = nets.group(0)
    for statement, tail in sorted(((scan_in, previous), (scan_out, looped)), key=lambda s: -s[0].start(2)):
        body = body[:statement.start(2)] + tail + body[statement.end(2):]
    text = text[:nets.start()] + body + text[nets.end():]

    os.makedirs(os.path.dirname(os.path.abspath(target)), exist_ok=True)
    with open(target, "w") as output:
        output.write(text)
    print("wrote %s with %s out of its chain, its %d QN loads moved to %s"
          % (target, FLOP, len(loads), scan_in.group(1)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
