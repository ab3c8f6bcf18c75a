#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_plan.py: functional ECO patch from two synthesized netlists
# ----------------------------------------------------------------------------

import argparse
import collections
import gzip
import os
import random
import shutil
import subprocess
import tempfile
from concurrent.futures import ThreadPoolExecutor
import hashlib
import re
import sys

sys.setrecursionlimit(100000)

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)")
BIT = re.compile(r"\\\S+\s|[^,\s]+")
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[(\d+):(\d+)\]\s*)?(\\\S+|[\w$]+)\s*;", re.M)

# Registers, clock gates and macros end a cone. Buffers are transparent.
LEAF_MASTER = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|fake)")
BUFFER_MASTER = re.compile(r"^(BUF|HB\d)")
TIE_MASTER = {"TIEHIx1": "1", "TIELOx1": "0"}


PATTERNS = 8192
MASK = (1 << PATTERNS) - 1
FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_]\w*|[()!*+^]|1|0)")


class PlanError(Exception):
    pass


def read_functions(libraries):
    functions = {}
    for path in libraries:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and cell and pin:
                    functions[(cell, pin)] = compile_function(match.group(1))
    return functions


# A Liberty function becomes a Python expression on integers that hold one
# bit a pattern; the complement is masked at the end
def compile_function(text):
    tokens = FUNCTION_TOKEN.findall(text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        raise PlanError("unparsed Liberty function %s" % text)
    words = []
    for token in tokens:
        if token == "!":
            words.append("~")
        elif token == "*":
            words.append("&")
        elif token == "+":
            words.append("|")
        elif token in "()^":
            words.append(token)
        elif token in ("1", "0"):
            words.append("MASK" if token == "1" else "0")
        else:
            words.append("v[%r]" % token)
    return compile("(" + " ".join(words) + ") & MASK", text, "eval")


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def family(master):
    base = re.sub(r"_ASAP7_75t_\w+$", "", master)
    return re.sub(r"x[\dp]+f?$", "", base)


def read_directions(lefs):
    directions = collections.defaultdict(dict)
    for path in lefs:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1].rstrip(";").upper()
    return directions


class Netlist:
    def __init__(self, path, directions):
        text = open(path).read()
        body = text[text.index(");") + 2:] if "module" in text else text
        self.ports = {}
        for match in PORT.finditer(text):
            direction, _, high, low, name = match.groups()
            name = clean(name)
            if high is None:
                self.ports[name] = direction
            else:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    self.ports["%s[%d]" % (name, bit)] = direction
        self.insts = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for match in INSTANCE.finditer(body):
            master, name, pins = match.groups()
            if master in ("module", "input", "output", "wire", "inout", "endmodule"):
                continue
            name = clean(name)
            connections = {}
            for pin, net in PIN.findall(pins):
                if net.startswith("{"):
                    bits = [clean(b) for b in BIT.findall(net[1:-1])]
                    for index, bit in enumerate(reversed(bits)):
                        connections["%s[%d]" % (pin, index)] = bit
                    continue
                net = clean(net)
                if net:
                    connections[pin] = net
            if master not in directions:
                raise PlanError("%s: no LEF view of %s (%s)" % (path, master, name))
            self.insts[name] = (master, connections)
            for pin, net in connections.items():
                direction = directions[master].get(pin)
                if direction is None:
                    raise PlanError("%s: %s has no pin %s" % (path, master, pin))
                if direction == "OUTPUT":
                    if net in self.driver:
                        raise PlanError("%s: net %s has two drivers" % (path, net))
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.directions = directions
        self.memo = {}
        self.values = {}

    def rename(self, names):
        renamed = {}
        for inst, value in self.insts.items():
            renamed[names.get(inst, inst)] = value
        self.insts = renamed
        self.driver = {net: (names.get(i, i), p) for net, (i, p) in self.driver.items()}
        for net in self.loads:
            self.loads[net] = [(names.get(i, i), p) for i, p in self.loads[net]]
        self.memo = {}
        self.values = {}

    def is_leaf(self, inst):
        return bool(LEAF_MASTER.match(self.insts[inst][0]))

    def inputs(self, inst):
        master, connections = self.insts[inst]
        return sorted((pin, net) for pin, net in connections.items()
                      if self.directions[master][pin] != "OUTPUT")

    def value(self, net, leaves, functions):
        if net in self.values:
            return self.values[net]
        signature = None
        if self.ports.get(net) == "input":
            signature = "P:" + net
        elif net not in self.driver:
            signature = "U:" + net
        else:
            inst, pin = self.driver[net]
            master, connections = self.insts[inst]
            if self.is_leaf(inst):
                signature = "R:%s.%s" % (inst, pin)
            else:
                function = functions.get((master, pin))
                if function is None:
                    raise PlanError("no Liberty function for %s/%s" % (master, pin))
                inputs = {p: self.value(n, leaves, functions) for p, n in self.inputs(inst)}
                result = eval(function, {"MASK": MASK}, {"v": inputs})
        if signature is not None:
            if signature not in leaves:
                leaves[signature] = random.getrandbits(PATTERNS)
            result = leaves[signature]
        self.values[net] = result
        return result

    # Inputs that the function treats alike are sorted, so that a swap of
    # like pins gives the same signature: single-letter pins (and a full
    # adder's carry) form one group, and A1, A2 and B1, B2 form a group each.
    # Groups of one size are interchangeable, as in AO22.
    def canonical_inputs(self, inst):
        groups = collections.defaultdict(list)
        for pin, net in self.inputs(inst):
            key = "" if re.fullmatch(r"[A-Z]|CI", pin) else re.sub(r"\d+$", "", pin)
            groups[key].append(self.signature(net))
        by_size = collections.defaultdict(list)
        for key, members in groups.items():
            by_size[len(members)].append(sorted(members))
        return ";".join("%d:%s" % (size, sorted(members)) for size, members in sorted(by_size.items()))

    def signature(self, net):
        if net in self.memo:
            return self.memo[net]
        if self.ports.get(net) == "input":
            value = "P:" + net
        elif net not in self.driver:
            value = "U:" + net
        else:
            inst, pin = self.driver[net]
            master = self.insts[inst][0]
            base = master.split("_ASAP7")[0]
            if self.is_leaf(inst):
                value = "R:%s.%s" % (inst, pin)
            elif base in TIE_MASTER:
                value = "C:" + TIE_MASTER[base]
            elif BUFFER_MASTER.match(master):
                value = self.signature(self.inputs(inst)[0][1])
            else:
                text = "%s.%s(%s)" % (family(master), pin, self.canonical_inputs(inst))
                value = "G:" + hashlib.sha1(text.encode()).hexdigest()
        self.memo[net] = value
        return value


# The cone of one net as a BLIF model whose inputs are the given leaves
def cone_blif(netlist, net, functions, leaf_names):
    lines = []
    seen = set()
    pending = [net]
    while pending:
        current = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        signature = netlist.signature(current) if current in netlist.driver else None
        if netlist.ports.get(current) == "input" or current not in netlist.driver:
            key = "P:" + current if netlist.ports.get(current) == "input" else "U:" + current
            lines.append(".names %s w_%d\n1 1" % (leaf_names.setdefault(key, "l%d" % len(leaf_names)), id_of(current)))
            continue
        inst, pin = netlist.driver[current]
        master = netlist.insts[inst][0]
        if netlist.is_leaf(inst):
            key = "R:%s.%s" % (inst, pin)
            lines.append(".names %s w_%d\n1 1" % (leaf_names.setdefault(key, "l%d" % len(leaf_names)), id_of(current)))
            continue
        if signature and signature.startswith("C:"):
            lines.append(".names w_%d%s" % (id_of(current), "\n1" if signature == "C:1" else ""))
            continue
        inputs = netlist.inputs(inst)
        function = functions[(master, pin)]
        rows = []
        for combination in range(1 << len(inputs)):
            values = {p: (combination >> index) & 1 for index, (p, _) in enumerate(inputs)}
            if eval(function, {"MASK": 1}, {"v": values}):
                rows.append("".join(str((combination >> index) & 1) for index in range(len(inputs))) + " 1")
        header = ".names " + " ".join("w_%d" % id_of(n) for _, n in inputs) + " w_%d" % id_of(current)
        lines.append("\n".join([header] + rows))
        pending.extend(n for _, n in inputs)
    return lines


NET_IDS = {}


def id_of(net):
    return NET_IDS.setdefault(net, len(NET_IDS))


def prove_alike(old, new, before, net, functions, folder, index):
    leaf_names = {}
    old_lines = cone_blif(old, before, functions, leaf_names)
    old_out = id_of(before)
    NET_IDS_NEW = {}
    new_lines = [line.replace("w_", "v_") for line in cone_blif(new, net, functions, leaf_names)]
    new_out = id_of(net)
    inputs = " ".join(sorted(leaf_names.values()))
    paths = []
    for tag, lines, out, prefix in (("old", old_lines, old_out, "w_"), ("new", new_lines, new_out, "v_")):
        path = os.path.join(folder, "%s_%d.blif" % (tag, index))
        with open(path, "w") as blif:
            blif.write(".model cone\n.inputs %s\n.outputs out\n" % inputs)
            blif.write("\n".join(lines) + "\n")
            blif.write(".names %s%d out\n1 1\n.end\n" % (prefix, out))
        paths.append(path)
    result = subprocess.run(["yosys-abc", "-c", "cec %s %s" % tuple(paths)], capture_output=True, text=True, timeout=600)
    if "Networks are equivalent" in result.stdout:
        return True
    if "NOT EQUIVALENT" in result.stdout:
        return False
    raise PlanError("the cone proof of %s gave no verdict: %s" % (net, result.stdout.strip().splitlines()[-1:]))


def read_registers(path):
    instances = {}
    for line in open(path):
        if line.startswith("#"):
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) >= 3 and fields[1] == "kept":
            instances[fields[0]] = fields[2]
    return instances


def main():
    parser = argparse.ArgumentParser(description="Plan a functional ECO from the old and new synthesis")
    parser.add_argument("--old", required=True, help="synthesized netlist of the frozen RTL")
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--old-registers", required=True, help="register record of the frozen synthesis")
    parser.add_argument("--new-registers", required=True, help="register record of the new synthesis")
    parser.add_argument("--layout", required=True, help="netlist of the routed layout")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files with the cells' functions")
    parser.add_argument("--seed", type=int, default=13)
    parser.add_argument("--rounds", type=int, default=8, help="rounds of random patterns for a changed pin")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--scope", nargs="+", required=True,
                        help="instance prefixes of the units whose RTL changed; only their registers are compared")
    parser.add_argument("--prefix", default="eco13_")
    parser.add_argument("--plan", required=True, help="Tcl plan for the ECO stage")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    random.seed(args.seed)
    directions = read_directions(args.lef)
    functions = read_functions(args.liberty)
    old = Netlist(args.old, directions)
    new = Netlist(args.new, directions)
    layout = Netlist(args.layout, directions)

    # A register keeps its layout name, whatever suffix the new synthesis gave it
    old_registers = read_registers(args.old_registers)
    new_registers = read_registers(args.new_registers)
    names = {}
    for source_name, instance in new_registers.items():
        if source_name in old_registers and old_registers[source_name] != instance:
            names[instance] = old_registers[source_name]
    new.rename(names)

    # Nets of the frozen netlist by signature and by value under random
    # patterns. A value that is almost constant is no evidence of a match,
    # so such nets are found by signature alone.
    leaves = {}
    carriers = collections.defaultdict(list)
    for net in list(old.driver) + [p for p, d in old.ports.items() if d == "input"]:
        carriers[old.signature(net)].append(net)
        value = old.value(net, leaves, functions)
        ones = bin(value).count("1")
        if PATTERNS // 64 < ones < PATTERNS - PATTERNS // 64:
            carriers[value].append(net)

    # A net found by value alone is taken only once ABC proves it alike
    proof_folder = tempfile.mkdtemp(prefix="eco_plan_")
    proofs = [0, 0]

    def layout_source(signature, value, new_net):
        by_signature = carriers.get(signature, [])
        for net in by_signature + [n for n in carriers.get(value, []) if n not in by_signature]:
            if old.ports.get(net) == "input":
                found = ("port", net)
            else:
                inst, pin = old.driver[net]
                if inst not in layout.insts or pin not in layout.insts[inst][1]:
                    continue
                found = ("driver", inst, pin)
            if net not in by_signature:
                proofs[0] += 1
                if not prove_alike(old, new, net, new_net, functions, proof_folder, 100000 + proofs[0]):
                    proofs[1] += 1
                    continue
            return found
        return None

    # Input pins of registers, gates and macros whose function changed
    changed = []
    candidates = []
    added_leaves = []
    for inst in sorted(new.insts):
        if not new.is_leaf(inst):
            continue
        master = new.insts[inst][0]
        if inst not in old.insts:
            added_leaves.append(inst)
            for pin, net in new.inputs(inst):
                changed.append((inst, pin, net))
            continue
        if family(old.insts[inst][0]) != family(master):
            raise PlanError("%s changed from %s to %s" % (inst, old.insts[inst][0], master))
        if not inst.startswith(tuple(args.scope)):
            continue
        old_connections = old.insts[inst][1]
        for pin, net in new.inputs(inst):
            before = old_connections.get(pin)
            if before is None or old.signature(before) != new.signature(net):
                candidates.append((inst, pin, net, before))

    # A pin whose cone differs in structure is changed unless its values
    # agree under every round of patterns
    for round_number in range(args.rounds):
        round_leaves = leaves if round_number == 0 else {}
        if round_number > 0:
            old.values, new.values = {}, {}
        undecided = []
        for inst, pin, net, before in candidates:
            if before is None or old.value(before, round_leaves, functions) != new.value(net, round_leaves, functions):
                changed.append((inst, pin, net))
            else:
                undecided.append((inst, pin, net, before))
        candidates = undecided
    # The pins left are proved alike by the equivalence checker of ABC
    with tempfile.TemporaryDirectory() as folder:
        for index, (inst, pin, net, before) in enumerate(candidates):
            pass
        with ThreadPoolExecutor(max_workers=args.threads) as pool:
            verdicts = list(pool.map(lambda item: prove_alike(old, new, item[1][3], item[1][2], functions, folder, item[0]),
                                     enumerate(candidates)))
    for verdict, (inst, pin, net, before) in zip(verdicts, candidates):
        if not verdict:
            changed.append((inst, pin, net))
    same_by_value = sum(verdicts)
    old.values, new.values = {}, {}
    for net in list(old.driver):
        old.value(net, leaves, functions)
    removed_leaves = sorted(i for i in old.insts if old.is_leaf(i) and i not in new.insts)
    if removed_leaves:
        raise PlanError("registers removed by the change: %s" % " ".join(removed_leaves[:10]))
    for port, direction in sorted(new.ports.items()):
        if direction == "output" and old.ports.get(port) == "output":
            if old.value(port, leaves, functions) != new.value(port, leaves, functions):
                raise PlanError("output %s changed its function; the plan covers registers only" % port)

    # Cones behind the changed pins, down to what the layout already has
    new_cells = {}
    sources = {}
    order = []

    def source(net):
        if net in sources:
            return sources[net]
        signature = new.signature(net)
        if signature.startswith("P:"):
            found = ("port", net)
        elif signature.startswith("C:"):
            found = ("const", signature[2:])
        elif signature.startswith("U:"):
            raise PlanError("net %s of the new netlist is undriven" % net)
        else:
            found = layout_source(signature, new.value(net, leaves, functions), net)
            if found is None:
                inst, pin = new.driver[net]
                if BUFFER_MASTER.match(new.insts[inst][0]):
                    found = source(new.inputs(inst)[0][1])
                elif new.is_leaf(inst):
                    if inst in old.insts:
                        raise PlanError("register %s is in both netlists but not in the layout" % inst)
                    found = ("new", net)
                else:
                    found = ("new", net)
                    sources[net] = found
                    if inst not in new_cells:
                        new_cells[inst] = True
                        for _, input_net in new.inputs(inst):
                            source(input_net)
                        order.append(inst)
        sources[net] = found
        return found

    for inst, pin, net in changed:
        if new.is_leaf(inst) and inst in added_leaves and pin == "CLK":
            continue
        source(net)

    # Plan
    new_nets = sorted({s[1] for s in sources.values() if s[0] == "new"})
    net_names = {net: args.prefix + "n%d" % index for index, net in enumerate(new_nets)}
    cell_names = {inst: args.prefix + "c%d" % index for index, inst in enumerate(order)}

    def reference(net):
        found = sources[net]
        if found[0] == "new":
            return "new %s" % net_names[found[1]]
        if found[0] == "port":
            return "port {%s}" % found[1]
        if found[0] == "const":
            return "const %s" % found[1]
        return "driver {%s} %s" % (found[1], found[2])

    with open(args.plan, "w") as plan:
        plan.write("# Generated by scripts/eco_plan.py from %s and %s; do not edit\n" % (args.old, args.new))
        for net in new_nets:
            plan.write("eco_net %s\n" % net_names[net])
        for inst in added_leaves:
            plan.write("eco_register {%s} %s\n" % (inst, new.insts[inst][0]))
        for inst in order:
            plan.write("eco_cell %s %s\n" % (cell_names[inst], new.insts[inst][0]))
        for inst in order:
            master, connections = new.insts[inst]
            for pin, net in sorted(connections.items()):
                if directions[master][pin] == "OUTPUT":
                    if net in net_names:
                        plan.write("eco_connect %s %s new %s\n" % (cell_names[inst], pin, net_names[net]))
                else:
                    plan.write("eco_connect %s %s %s\n" % (cell_names[inst], pin, reference(net)))
        for inst in added_leaves:
            master, connections = new.insts[inst]
            for pin, net in sorted(connections.items()):
                if directions[master][pin] == "OUTPUT":
                    if net in net_names:
                        plan.write("eco_connect {%s} %s new %s\n" % (inst, pin, net_names[net]))
                elif pin == "CLK":
                    plan.write("eco_clock {%s} %s {%s}\n" % (inst, pin, net))
                else:
                    plan.write("eco_connect {%s} %s %s\n" % (inst, pin, reference(net)))
        for inst, pin, net in changed:
            if inst in added_leaves:
                continue
            plan.write("eco_rewire {%s} %s %s\n" % (inst, pin, reference(net)))

    shutil.rmtree(proof_folder)
    kinds = collections.Counter(family(new.insts[i][0]) for i in order)
    with open(args.report, "w") as report:
        report.write("registers added     %d\n" % len(added_leaves))
        report.write("pins proved alike   %d (structure differs; values alike in %d rounds of %d patterns)\n" % (same_by_value, args.rounds, PATTERNS))
        report.write("value matches       %d proved, %d refuted\n" % (proofs[0] - proofs[1], proofs[1]))
        report.write("pins rewired        %d\n" % sum(1 for c in changed if c[0] not in added_leaves))
        report.write("logic cells added   %d\n" % len(order))
        report.write("nets added          %d\n" % len(new_nets))
        report.write("layout nets read    %d\n" % len({s for s in sources.values() if s[0] in ("driver", "port")}))
        report.write("cells by family     %s\n" % " ".join("%s:%d" % kv for kv in sorted(kinds.items())))
        report.write("\nregisters added\n")
        for inst in added_leaves:
            report.write("  %s\n" % inst)
        report.write("\npins rewired\n")
        for inst, pin, net in changed:
            if inst not in added_leaves:
                report.write("  %s/%s\n" % (inst, pin))
    print(open(args.report).read().split("\nregisters added\n")[0])


if __name__ == "__main__":
    try:
        main()
    except PlanError as error:
        print("eco_plan: FAIL %s" % error)
        sys.exit(1)
