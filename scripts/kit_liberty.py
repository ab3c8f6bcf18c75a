#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# kit_liberty.py: the kit's Liberty of one corner, clock gates mended
# ----------------------------------------------------------------------------

import argparse
import gzip
import os
import re
import sys

GROUPS = (
    "asap7sc7p5t_AO_{flavour}_{corner}_nldm_211120.lib.gz",
    "asap7sc7p5t_INVBUF_{flavour}_{corner}_nldm_220122.lib.gz",
    "asap7sc7p5t_OA_{flavour}_{corner}_nldm_211120.lib.gz",
    "asap7sc7p5t_SIMPLE_{flavour}_{corner}_nldm_211120.lib.gz",
    "asap7sc7p5t_SEQ_{flavour}_{corner}_nldm_220123.lib",
)
FLAVOURS = ("LVT", "SLVT", "RVT")
MACROS = ("fakeram_256x128", "fakeregfile_64x64")

# The kit puts a condition on the falling arc from CLK to GCLK of each clock
# gate, true while the gate is open. Where case analysis makes it true
# (scan_en high in shift), the timer drops the gate's unconditional arcs
# for it, so no rising edge passes the gate and the registers behind it go
# untimed. The copy drops that one condition.
GATE_CELL = re.compile(r"^(\s*cell\s*\(\s*ICG\w*\s*\)\s*\{.*?^\s{2}\}\s*$)", re.M | re.S)
FALL_CONDITION = re.compile(r"(timing_type\s*:\s*combinational_fall\s*;[ \t]*\n)"
                            r"[ \t]*when\s*:\s*\"\(ENA\) \+ \(!ENA \* SE\)\"\s*;[ \t]*\n")


def mend(text, path):
    cells = 0
    conditions = 0
    pieces = []
    last = 0
    for cell in GATE_CELL.finditer(text):
        body, count = FALL_CONDITION.subn(r"\1", cell.group(1))
        if count != 1:
            sys.exit("kit_liberty: %s: %d open-gate conditions on falling arcs in one clock gate, not one" % (path, count))
        pieces += [text[last:cell.start()], body]
        last = cell.end()
        cells += 1
        conditions += count
    if cells == 0:
        sys.exit("kit_liberty: %s holds no clock gate" % path)
    return "".join(pieces) + text[last:], cells


def main():
    parser = argparse.ArgumentParser(description="List the kit's Liberty of a corner, with mended clock gates")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR"))
    parser.add_argument("--corner", required=True)
    parser.add_argument("--out", required=True, help="folder of the copies and of CORNER.list")
    args = parser.parse_args()
    if not args.platform:
        sys.exit("kit_liberty: no platform folder: give --platform or set PLATFORM_DIR")

    folder = os.path.join(args.platform, "lib", "NLDM")
    os.makedirs(args.out, exist_ok=True)
    listed = []
    for flavour in FLAVOURS:
        for group in GROUPS:
            path = os.path.join(folder, group.format(flavour=flavour, corner=args.corner))
            if not os.path.isfile(path):
                sys.exit("kit_liberty: no file at %s" % path)
            if "_SEQ_" not in path:
                listed.append(path)
                continue
            opener = gzip.open if path.endswith(".gz") else open
            with opener(path, "rt") as source:
                text, cells = mend(source.read(), path)
            copy = os.path.join(os.path.abspath(args.out), os.path.basename(path).replace(".gz", ""))
            with open(copy, "w") as output:
                output.write(text)
            print("kit_liberty: %s, %d clock gates mended" % (copy, cells))
            listed.append(copy)
    for macro in MACROS:
        path = os.path.join(folder, macro + ".lib")
        if not os.path.isfile(path):
            sys.exit("kit_liberty: no file at %s" % path)
        listed.append(path)

    with open(os.path.join(args.out, "%s.list" % args.corner), "w") as output:
        output.write("\n".join(listed) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
