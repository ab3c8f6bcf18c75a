#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# cell_classes.py: cells of each layout stage by purpose
# ----------------------------------------------------------------------------

import argparse
import collections
import re
import sys

# Instance names that the layout steps give to the cells they add
CLASSES = [
    ("taps",                 r"^TAP_"),
    ("end caps",             r"^PHY_"),
    ("fill",                 r"^FILLER"),
    ("port buffers",         r"^(input|output)\d+$"),
    ("scan",                 r"^(scan_enable_buffer|scan_out_buffer)"),
    ("clock tree",           r"^(clkbuf|clkload|clkinv)"),
    ("hold",                 r"^hold\d+$"),
    ("transition and load",  r"^(load_slew|max_cap|max_length|wire|split)\d*"),
    ("timing: buffers",      r"^rebuffer\d+$"),
    ("timing: rebuilt logic", r"^remap\d+"),
    ("timing: gate copies",  r"^clone\d+"),
    ("tie cells",            r"^tie"),
    ("macros",               r"^$"),
]

BUFFER_MASTER = re.compile(r"^(BUF|INV|HB)")
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK"}


def read_def(path):
    components = {}
    nets = {}
    section = None
    current = None
    with open(path) as lines:
        for line in lines:
            text = line.strip()
            if text.startswith("COMPONENTS "):
                section = "components"
                continue
            if text.startswith("NETS "):
                section = "nets"
                continue
            if text.startswith("END COMPONENTS") or text.startswith("END NETS"):
                section = None
                continue
            if section == "components" and text.startswith("- "):
                fields = text.split()
                components[fields[1]] = fields[2]
            elif section == "nets":
                if text.startswith("- "):
                    current = text.split()[1]
                    nets[current] = []
                    text = text[len("- " + current):]
                if current is None:
                    continue
                for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text):
                    nets[current].append((instance, pin))
                if text.endswith(";"):
                    current = None
    if not components:
        sys.exit("cell_classes: no COMPONENTS section in %s" % path)
    return components, nets


def classify(name, master):
    if master.startswith("fake"):
        return "macros"
    for label, pattern in CLASSES:
        if re.match(pattern, name):
            return label
    if BUFFER_MASTER.match(master):
        return "synthesis: buffers and inverters"
    return "synthesis: logic and registers"


ANONYMOUS = re.compile(r"^(_\d+_|net\d+|n\d+)$")


def normalize(name):
    name = name.replace("\\", "")
    name = re.sub(r"\$_\w+$", "", name)
    name = re.sub(r"\[\d+\]", "[*]", name)
    return name


def group_name(net, nets, driver_of, outputs_of):
    # A named net stands for itself. An anonymous one is named after the
    # register or cell that drives it, or else after the first named cell
    # that its logic reaches.
    if not ANONYMOUS.match(net.replace("\\", "")):
        return normalize(net)
    driver = driver_of.get(net)
    if driver and not ANONYMOUS.match(driver.replace("\\", "")):
        return "from " + normalize(driver)
    pending = collections.deque([net])
    seen = {net}
    while pending and len(seen) < 2000:
        current = pending.popleft()
        for instance, _ in nets.get(current, []):
            if instance == "PIN" or instance == driver_of.get(current):
                continue
            if not ANONYMOUS.match(instance.replace("\\", "")) and \
                    not re.match(r"^(rebuffer|remap|load_slew|hold|split|clone)\d*", instance):
                return "into " + normalize(instance)
            for output in outputs_of.get(instance, []):
                if output not in seen:
                    seen.add(output)
                    pending.append(output)
    return "anonymous logic"


def buffer_groups(components, nets, labels):
    # The net each added buffer serves: walk back through added buffers and
    # inverters to the net of an original driver or port
    driver_of = {}
    input_of = {}
    outputs_of = collections.defaultdict(list)
    for net, pins in nets.items():
        for instance, pin in pins:
            if instance == "PIN":
                continue
            if pin in OUTPUT_PINS:
                driver_of[net] = instance
                outputs_of[instance].append(net)
            elif instance in components and BUFFER_MASTER.match(components[instance]):
                input_of[instance] = net
    added = {name for name, label in labels.items()
             if not label.startswith("synthesis") and BUFFER_MASTER.match(components[name])
             and label not in ("clock tree",)}
    groups = collections.Counter()
    for name in added:
        net = input_of.get(name)
        seen = set()
        while net is not None and driver_of.get(net) in added and net not in seen:
            seen.add(net)
            net = input_of.get(driver_of[net])
        groups[group_name(net, nets, driver_of, outputs_of) if net else "(unconnected)"] += 1
    return groups


def main():
    parser = argparse.ArgumentParser(description="Cells of layout stages by purpose")
    parser.add_argument("defs", nargs="+", help="STAGE=DEF pairs, in flow order")
    parser.add_argument("--hold", nargs="*", default=[],
                        help="files listing the cells that hold repairs added")
    parser.add_argument("--groups", type=int, default=10,
                        help="net groups to list for the last stage")
    parser.add_argument("--max-cells", type=int,
                        help="fail when the last stage has more standard cells, taps and fill aside")
    arguments = parser.parse_args()

    hold_cells = set()
    for path in arguments.hold:
        with open(path) as names:
            hold_cells.update(line.strip() for line in names if line.strip())

    stages = []
    for pair in arguments.defs:
        if "=" not in pair:
            sys.exit("cell_classes: expected STAGE=DEF, got %s" % pair)
        stage, path = pair.split("=", 1)
        components, nets = read_def(path)
        labels = {name: "hold" if name in hold_cells else classify(name, master)
                  for name, master in components.items()}
        stages.append((stage, components, nets, labels))

    order = [label for label, _ in CLASSES if label != "macros"] + ["macros"] + ["synthesis: buffers and inverters",
                                               "synthesis: logic and registers"]
    counts = [collections.Counter(labels.values()) for _, _, _, labels in stages]
    print("%-34s" % "class" + "".join("%12s" % stage for stage, _, _, _ in stages))
    for label in order:
        if any(count[label] for count in counts):
            print("%-34s" % label + "".join("%12d" % count[label] for count in counts))
    print("%-34s" % "all instances" + "".join("%12d" % sum(count.values()) for count in counts))
    physical = ("taps", "end caps", "fill", "macros")
    print("%-34s" % "standard cells, no taps or fill" +
          "".join("%12d" % (sum(count.values()) - sum(count[label] for label in physical))
                  for count in counts))

    stage, components, nets, labels = stages[-1]
    if arguments.groups > 0:
        groups = buffer_groups(components, nets, labels)
        print()
        print("Nets with the most added buffers and inverters at %s (driver net, bits as [*])" % stage)
        for name, count in groups.most_common(arguments.groups):
            print("  %6d  %s" % (count, name))

    if arguments.max_cells is not None:
        count = counts[-1]
        placed = sum(count.values()) - sum(count[label] for label in physical)
        verdict = "PASS" if placed <= arguments.max_cells else "FAIL"
        print("cell_count: %s %d placed standard cells at %s, at most %d" %
              (verdict, placed, stage, arguments.max_cells))
        if verdict == "FAIL":
            sys.exit(1)


if __name__ == "__main__":
    main()
