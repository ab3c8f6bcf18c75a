#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_layout.py: floorplan and scan targets of the placed tile
# ----------------------------------------------------------------------------

import argparse
import glob
import os
import re
import sys
from collections import defaultdict

# Targets
UTILIZATION = 53.0
UTILIZATION_TOLERANCE = 1.0      # percentage points, at the floorplan
ASPECT = 2.0
ASPECT_TOLERANCE = 0.005         # relative, the goal of 1.99 to 2.01
MIN_HALO_UM = 2.0
CLOCK_CENTRE_TOLERANCE = 0.05    # share of the width, either side
MACRO_ORIENTATIONS = {"N", "S", "FN", "FS"}
SIGNAL_LAYERS = {"M%d" % n for n in range(1, 8)}
CORE_CHAINS = 7
REG_CHAIN = 7

NORTH_PORTS = re.compile(r"^(reg_.*|scan_.*|test_mode|clk_core|clk_reg|core_rst_n|reg_rst_n)$")
REPEATER = re.compile(r"^(BUF|INV|HB|CKINV)")
INVERTER = re.compile(r"^(INV|CKINV)")
SYNC_FIRST_STAGE = re.compile(r"sync.*stage1")

# Spare clusters
GRID_CLUSTERS = 60
CONTROL_UNITS = ("tile_ctrl", "perf_counters", "reg_block", "east_if", "west_if")
CONTROL_CLUSTERS_PER_UNIT = 4
SPARE_REACH_UM = 30.0
SPARE_NAME = re.compile(r"^spare_(g\d{2}|(?:%s)\d+)_([a-z0-9]+(?:_slvt)?)_(\d+)$" % "|".join(CONTROL_UNITS))
SPARE_CELLS = {
    "flop":  ["SDFHx1_ASAP7_75t_L"] * 2,
    "nand2": ["NAND2x1_ASAP7_75t_L"] * 4,
    "nor2":  ["NOR2x1_ASAP7_75t_L"] * 4,
    "aoi22": ["AOI22x1_ASAP7_75t_L"] * 2,
    "oai22": ["OAI22x1_ASAP7_75t_L"] * 2,
    "xor2":  ["XOR2x2_ASAP7_75t_L"] * 2,
    "ao22":  ["AO22x1_ASAP7_75t_L"] * 2,
    "inv":   ["INVx2_ASAP7_75t_L"] * 3,
    "buf":   ["BUFx4_ASAP7_75t_L"] * 2,
    "hold":  ["HB2xp67_ASAP7_75t_L", "HB4xp67_ASAP7_75t_L"],
    "tielo": ["TIELOx1_ASAP7_75t_L"],
    "tiehi": ["TIEHIx1_ASAP7_75t_L"],
}
CONTROL_SPARE_CELLS = {
    "nand2_slvt": ["NAND2x1_ASAP7_75t_SL"],
    "nor2_slvt":  ["NOR2x1_ASAP7_75t_SL"],
    "inv_slvt":   ["INVx2_ASAP7_75t_SL"],
}
HIGH_KINDS = {"nand2", "aoi22", "ao22", "nand2_slvt"}
PHYSICAL_MASTER = re.compile(r"^(TAPCELL|FILLER|DECAP)")
PHYSICAL_NAME = re.compile(r"^(PHY_|TAP_)")

# Revision byte
REVISION = 0x02
REVISION_BITS = 8
REVISION_CELL = "u_reg_block.u_revision.g_bit[%d].u_bit."
REVISION_TIES = (("high", "TIEHIx1_ASAP7_75t_L", "H"), ("low", "TIELOx1_ASAP7_75t_L", "L"))

KIT_LEFS = [
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "fakeram_256x128.lef",
    "fakeregfile_64x64.lef",
]


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

class Master:
    def __init__(self, name):
        self.name = name
        self.width = 0.0
        self.height = 0.0
        self.block = False
        self.inputs = set()
        self.outputs = set()
        self.signal_rects = defaultdict(list)


def read_lef(path, masters):
    text = open(path).read()
    for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.M | re.S):
        master = Master(match.group(1))
        body = match.group(2)
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
        if not size:
            raise CheckError("no SIZE for %s in %s" % (master.name, path))
        master.width, master.height = float(size.group(1)), float(size.group(2))
        master.block = bool(re.search(r"^\s*CLASS\s+BLOCK", body, re.M))
        for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
            name, pin_body = pin.group(1), pin.group(2)
            if re.search(r"DIRECTION\s+OUTPUT", pin_body):
                master.outputs.add(name)
            if re.search(r"USE\s+(POWER|GROUND)", pin_body):
                continue
            if re.search(r"DIRECTION\s+INPUT", pin_body):
                master.inputs.add(name)
            for rect in re.finditer(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin_body):
                master.signal_rects[name].append(tuple(float(v) for v in rect.groups()))
        masters[master.name] = master


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

def unescape(name):
    return name.replace("\\", "")


class Design:
    def __init__(self, path):
        if not os.path.isfile(path):
            raise CheckError("no DEF at %s" % path)
        text = open(path).read()
        units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
        die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        if not units or not die:
            raise CheckError("%s has no UNITS or DIEAREA" % path)
        self.dbu = int(units.group(1))
        self.die = tuple(int(v) / self.dbu for v in die.groups())
        self.rows = self.read_rows(text)
        self.row_height = self.find_row_height()
        self.pin_directions = {}
        self.components = self.read_components(self.section(text, "COMPONENTS"))
        self.pins = self.read_pins(self.section(text, "PINS"))
        self.nets, self.wire_layers = self.read_nets(self.section(text, "NETS"))

    @staticmethod
    def section(text, name):
        match = re.search(r"^%s\s+\d+\s*;(.*?)^END\s+%s" % (name, name), text, re.M | re.S)
        if not match:
            raise CheckError("no %s section" % name)
        return match.group(1)

    def read_rows(self, text):
        rows = []
        pattern = r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)"
        for match in re.finditer(pattern, text, re.M):
            x, y, count_x, count_y, step_x, step_y = (int(v) for v in match.groups())
            rows.append((x / self.dbu, y / self.dbu, count_x * max(step_x, 1) / self.dbu))
        if not rows:
            raise CheckError("no rows")
        return rows

    def find_row_height(self):
        ys = sorted({row[1] for row in self.rows})
        steps = [b - a for a, b in zip(ys, ys[1:])]
        if not steps:
            raise CheckError("cannot tell the row height")
        return min(steps)

    def read_components(self, body):
        components = {}
        for statement in body.split(";"):
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)", statement)
            if not match:
                continue
            name, master = unescape(match.group(1)), match.group(2)
            place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
            halo = re.search(r"\+\s+HALO\s+(?:SOFT\s+)?(\d+)\s+(\d+)\s+(\d+)\s+(\d+)", statement)
            components[name] = {
                "master": master,
                "placed": bool(place),
                "x": int(place.group(2)) / self.dbu if place else None,
                "y": int(place.group(3)) / self.dbu if place else None,
                "orient": place.group(4) if place else None,
                "halo": tuple(int(v) / self.dbu for v in halo.groups()) if halo else None,
            }
        return components

    def read_pins(self, body):
        pins = {}
        for statement in body.split(";"):
            match = re.match(r"\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)", statement)
            if not match:
                continue
            name = unescape(match.group(1))
            if "+ SPECIAL" in statement:
                continue
            direction = re.search(r"\+\s+DIRECTION\s+(\S+)", statement)
            self.pin_directions[name] = direction.group(1) if direction else None
            place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
            shapes = re.findall(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
            if not place or not shapes:
                raise CheckError("pin %s is not placed" % name)
            x, y, orient = int(place.group(2)), int(place.group(3)), place.group(4)
            rects = []
            for layer, x1, y1, x2, y2 in shapes:
                corners = [orient_point(int(px), int(py), orient) for px, py in ((x1, y1), (x2, y2))]
                xs = [x + cx for cx, cy in corners]
                ys = [y + cy for cx, cy in corners]
                rects.append((layer, min(xs) / self.dbu, min(ys) / self.dbu,
                              max(xs) / self.dbu, max(ys) / self.dbu))
            pins[name] = rects
        return pins

    def read_nets(self, body):
        nets = {}
        wire_layers = set()
        for statement in body.split(";"):
            match = re.match(r"\s*-\s+(\S+)", statement)
            if not match:
                continue
            connections = []
            for first, second in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement):
                if re.match(r"^-?\d+$|^\*$", first):
                    continue
                if first == "PIN":
                    connections.append(("PIN", unescape(second)))
                else:
                    connections.append((unescape(first), second))
            nets[unescape(match.group(1))] = connections
            for layer in re.findall(r"(?:ROUTED|FIXED|COVER|NEW)\s+(\S+)", statement):
                wire_layers.add(layer)
        return nets, wire_layers


def orient_point(x, y, orient):
    return {
        "N": (x, y), "S": (-x, -y), "FN": (-x, y), "FS": (x, -y),
        "E": (y, -x), "W": (-y, x), "FE": (y, x), "FW": (-y, -x),
    }[orient]


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

class Report:
    def __init__(self, pending):
        self.failures = 0
        self.open = 0
        self.pending = pending

    # A failed item whose key stands in the pending list is printed as OPEN
    # and does not fail the check
    def item(self, passed, title, detail="", key=None):
        if passed:
            verdict = "PASS"
        elif key is not None and key in self.pending:
            verdict = "OPEN"
            self.open += 1
        else:
            verdict = "FAIL"
            self.failures += 1
        print("%-4s %-34s %s" % (verdict, title, detail))

    def note(self, title, detail):
        print("%-4s %-34s %s" % ("", title, detail))


def core_box(design):
    x1 = min(row[0] for row in design.rows)
    y1 = min(row[1] for row in design.rows)
    x2 = max(row[0] + row[2] for row in design.rows)
    y2 = max(row[1] for row in design.rows)
    return x1, y1, x2, y2 + design.row_height


def used_area(design, masters, with_taps):
    area = 0.0
    for name, component in design.components.items():
        master = masters.get(component["master"])
        if master is None:
            raise CheckError("no LEF size for %s (%s)" % (component["master"], name))
        if not with_taps and component["master"].startswith("TAPCELL"):
            continue
        area += master.width * master.height
    return area


def macro_box(component, master):
    width, height = master.width, master.height
    return component["x"], component["y"], component["x"] + width, component["y"] + height


# ----------------------------------------------------------------------------
# Floorplan targets
# ----------------------------------------------------------------------------

def check_outline(report, floorplan, placed, masters):
    x1, y1, x2, y2 = placed.die
    width, height = x2 - x1, y2 - y1
    ratio = width / height
    report.item(abs(ratio / ASPECT - 1) <= ASPECT_TOLERANCE, "outline 2:1, west to east",
                "%.3f x %.3f um, ratio %.4f" % (width, height, ratio))

    cx1, cy1, cx2, cy2 = core_box(floorplan)
    core_area = (cx2 - cx1) * (cy2 - cy1)
    start = 100 * used_area(floorplan, masters, with_taps=False) / core_area
    report.item(abs(start - UTILIZATION) <= UTILIZATION_TOLERANCE, "utilization at floorplan",
                "%.2f%% (target %.0f +- %.1f)" % (start, UTILIZATION, UTILIZATION_TOLERANCE),
                key="floorplan_utilization")
    px1, py1, px2, py2 = core_box(placed)
    final = 100 * used_area(placed, masters, with_taps=True) / ((px2 - px1) * (py2 - py1))
    report.note("utilization placed", "%.2f%% (cells, taps and macros over the core)" % final)


def check_pins(report, design):
    x1, y1, x2, y2 = design.die
    width = x2 - x1
    edge_faults = []
    layer_faults = []
    for name, rects in sorted(design.pins.items()):
        for layer, px1, py1, px2, py2 in rects:
            if layer not in SIGNAL_LAYERS:
                layer_faults.append("%s on %s" % (name, layer))
        if name.startswith("west_"):
            on_edge = any(r[1] <= x1 for r in rects)
        elif name.startswith("east_"):
            on_edge = any(r[3] >= x2 for r in rects)
        elif NORTH_PORTS.match(name):
            on_edge = any(r[4] >= y2 for r in rects)
        else:
            edge_faults.append("%s has no assigned edge" % name)
            continue
        if not on_edge:
            edge_faults.append(name)
    report.item(not edge_faults, "pin edges", "%d pins; wrong: %s" % (len(design.pins), ", ".join(edge_faults[:6]) or "none"))
    report.item(not layer_faults, "pin layers M1 to M7", ", ".join(layer_faults[:6]) or "all on M1 to M7")

    centre = (x1 + x2) / 2
    offsets = []
    for clock in ("clk_core", "clk_reg"):
        if clock not in design.pins:
            raise CheckError("no pin %s" % clock)
        layer, px1, py1, px2, py2 = design.pins[clock][0]
        offsets.append(abs((px1 + px2) / 2 - centre))
    report.item(max(offsets) <= CLOCK_CENTRE_TOLERANCE * width, "clocks at north edge centre",
                "within %.1f um of the centre" % max(offsets))


def pin_sides(master, orient):
    # Edge of the signal pins and the side of the read data, after orientation
    xs = [rect[0] for rects in master.signal_rects.values() for rect in rects]
    west = min(xs) < master.width / 2
    reads = [rect for name, rects in master.signal_rects.items()
             if name in master.outputs for rect in rects]
    low = sum(r[1] + r[3] for r in reads) / (2 * len(reads)) < master.height / 2
    if orient in ("FN", "S"):
        west = not west
    if orient in ("FS", "S"):
        low = not low
    return ("west" if west else "east"), ("bottom" if low else "top")


def check_macros(report, design, masters):
    x1, y1, x2, y2 = design.die
    width = x2 - x1
    macros = {name: c for name, c in design.components.items()
              if c["master"] in ("fakeram_256x128", "fakeregfile_64x64")}
    unplaced = [name for name, c in macros.items() if not c["placed"]]
    if unplaced:
        raise CheckError("unplaced macros: %s" % ", ".join(unplaced))

    wrong = ["%s %s" % (name, c["orient"]) for name, c in macros.items()
             if c["orient"] not in MACRO_ORIENTATIONS]
    report.item(not wrong, "macro orientations", ", ".join(wrong) or "all R0, MX, MY or R180")

    short = []
    overlaps = []
    for name, component in macros.items():
        halo = component["halo"]
        if halo is None or min(halo) < MIN_HALO_UM:
            short.append(name)
            continue
        mx1, my1, mx2, my2 = macro_box(component, masters[component["master"]])
        hx1, hy1, hx2, hy2 = mx1 - halo[0], my1 - halo[1], mx2 + halo[2], my2 + halo[3]
        for rx, ry, rw in design.rows:
            if rx < hx2 and rx + rw > hx1 and ry < hy2 and ry + design.row_height > hy1:
                overlaps.append(name)
                break
    report.item(not short and not overlaps, "macro keep-outs",
                "halo of %.1f um or more, free of rows" % MIN_HALO_UM if not short and not overlaps
                else "short halo: %s; rows inside: %s" % (", ".join(short) or "none", ", ".join(overlaps) or "none"))

    lists = sorted((c["x"], name) for name, c in macros.items() if c["master"] == "fakeram_256x128")
    faults = []
    if len(lists) != 2:
        faults.append("%d list buffers" % len(lists))
    else:
        (west_x, west_name), (east_x, east_name) = lists
        west, east = macros[west_name], macros[east_name]
        master = masters["fakeram_256x128"]
        if max(macro_box(west, master)[2], macro_box(east, master)[2]) > x1 + width / 3:
            faults.append("not in the west third")
        if abs(west["y"] - east["y"]) > 1e-3:
            faults.append("not side by side")
        if pin_sides(master, west["orient"])[0] != "east" or pin_sides(master, east["orient"])[0] != "west":
            faults.append("pin edges do not face each other")
        if macro_box(west, master)[2] >= east["x"]:
            faults.append("no channel between them")
    report.item(not faults, "list buffers", ", ".join(faults) or "west third, pin edges facing")

    faults = []
    columns = {}
    framebuffers = {name: c for name, c in macros.items() if c["master"] == "fakeregfile_64x64"}
    master = masters["fakeregfile_64x64"]
    for name, component in framebuffers.items():
        lane = re.search(r"lane\D*(\d+)", name)
        if not lane:
            faults.append("no lane in %s" % name)
            continue
        lane = int(lane.group(1))
        bx1, by1, bx2, by2 = macro_box(component, master)
        read_side = pin_sides(master, component["orient"])[1]
        if lane < 4 and (y2 - by2 > 0.5 or read_side != "bottom"):
            faults.append("lane %d not on the north edge facing south" % lane)
        if lane >= 4 and (by1 - y1 > 0.5 or read_side != "top"):
            faults.append("lane %d not on the south edge facing north" % lane)
        columns.setdefault(lane % 4, []).append(component["x"])
    if len(framebuffers) != 8:
        faults.append("%d framebuffers" % len(framebuffers))
    order = [columns[i][0] for i in sorted(columns)]
    if any(len(set(xs)) != 1 for xs in columns.values()):
        faults.append("lanes i and 4+i not in one column")
    if order != sorted(order):
        faults.append("columns not in lane order west to east")
    report.item(not faults, "framebuffer rows and columns", ", ".join(faults) or "north 0-3, south 4-7, 4 columns")


def check_layers(report, design, flow_dir):
    layers = design.wire_layers - {"*"}
    outside = sorted(layers - SIGNAL_LAYERS)
    report.item(not outside, "signal wiring M1 to M7",
                ", ".join(outside) if outside else ("layers %s" % " ".join(sorted(layers)) if layers else "no signal wiring yet"))

    settings = []
    for path in sorted(glob.glob(os.path.join(flow_dir, "*.tcl"))):
        for line in open(path):
            if line.strip().startswith("set_routing_layers"):
                settings.extend(re.findall(r"M(\d+)-M(\d+)", line))
    if not settings:
        raise CheckError("no set_routing_layers in %s" % flow_dir)
    wrong = [low + "-" + high for low, high in settings if int(low) < 1 or int(high) > 7]
    report.item(not wrong, "flow routing layers", ", ".join(wrong) or "within M1 to M7")


# ----------------------------------------------------------------------------
# Scan targets
# ----------------------------------------------------------------------------

class Netlist:
    def __init__(self, design, masters):
        self.design = design
        self.masters = masters
        self.pin_net = {}
        self.driver = {}
        for net, connections in design.nets.items():
            for connection in connections:
                self.pin_net[connection] = net
                instance, pin = connection
                if instance == "PIN":
                    if design.pin_directions.get(pin) == "INPUT":
                        self.driver[net] = connection
                elif self.is_output(instance, pin):
                    self.driver[net] = connection

    def is_output(self, instance, pin):
        master = self.masters.get(self.design.components[instance]["master"])
        return master is not None and pin.split("[")[0] in {p.split("[")[0] for p in master.outputs}

    def master(self, instance):
        return self.design.components[instance]["master"]

    def source(self, instance, pin):
        # Walks back from an input pin through repeaters; returns the first
        # other driver and the number of inverters passed
        inversions = 0
        for _ in range(64):
            net = self.pin_net.get((instance, pin))
            if net is None or net not in self.driver:
                return None, inversions
            driver = self.driver[net]
            if driver[0] == "PIN" or not REPEATER.match(self.master(driver[0])):
                return driver, inversions
            if INVERTER.match(self.master(driver[0])):
                inversions += 1
            instance, pin = driver[0], "A"
        return None, inversions

    def clock_port(self, instance):
        pin = "CLK"
        for _ in range(64):
            driver, inversions = self.source(instance, pin)
            if driver is None:
                return None
            if driver[0] == "PIN":
                return driver[1]
            if self.master(driver[0]).startswith("ICG"):
                instance, pin = driver[0], "CLK"
                continue
            return None
        return None


def check_scan(report, design, masters):
    netlist = Netlist(design, masters)
    flops = sorted(name for name, c in design.components.items() if c["master"].startswith("SDFH"))
    plain = sorted(name for name, c in design.components.items()
                   if re.match(r"^(DFF|DHL|DLL)", c["master"]) and not c["master"].startswith("DFFASRHQN"))
    report.item(not plain, "flops without scan", ", ".join(plain[:4]) or "none outside the reset synchronizers")

    successors = defaultdict(list)
    for flop in flops:
        driver, inversions = netlist.source(flop, "SI")
        if driver is None:
            successors[None].append(flop)
        elif driver[0] == "PIN":
            successors[driver[1]].append(flop)
        else:
            successors[driver[0]].append(flop)
    if successors.get(None):
        report.item(False, "scan inputs driven", "%d flops have no SI driver" % len(successors[None]))

    chains = []
    seen = set()
    faults = []
    for chain in range(CORE_CHAINS + 1):
        port = "scan_in[%d]" % chain
        order = []
        current = port
        while True:
            following = successors.get(current, [])
            if len(following) > 1:
                faults.append("%s feeds %d scan inputs" % (current, len(following)))
            if not following:
                break
            current = following[0]
            if current in seen:
                faults.append("%s is reached twice" % current)
                break
            seen.add(current)
            order.append(current)
        chains.append(order)

        # The last flop reaches scan_out through an AND with scan_en
        out_port = "scan_out[%d]" % chain
        net = design.pins.get(out_port) and netlist.pin_net.get(("PIN", out_port))
        gate = netlist.driver.get(net) if net else None
        while gate and gate[0] != "PIN" and REPEATER.match(netlist.master(gate[0])):
            gate = netlist.driver.get(netlist.pin_net.get((gate[0], "A")))
        if not gate or gate[0] == "PIN" or not netlist.master(gate[0]).startswith("AND2"):
            faults.append("%s is not driven by an AND gate" % out_port)
            continue
        legs = [netlist.source(gate[0], pin) for pin in ("A", "B")]
        enables = [leg for leg in legs if leg[0] == ("PIN", "scan_en") and leg[1] % 2 == 0]
        ends = [leg for leg in legs if leg[0] and order and leg[0][0] == order[-1]]
        if not enables or not ends:
            faults.append("%s is not the last flop of chain %d gated by scan_en" % (out_port, chain))
    report.item(not faults, "chains from scan_in to scan_out", "; ".join(faults[:4]) or "8 chains, each ends in an AND with scan_en")

    lengths = [len(order) for order in chains]
    core_lengths = lengths[:CORE_CHAINS]
    report.item(len(chains) == CORE_CHAINS + 1 and max(core_lengths) - min(core_lengths) <= 1,
                "chain lengths", " ".join(str(n) for n in lengths))
    missing = len(flops) - len(seen)
    report.item(missing == 0, "every scan flop in one chain", "%d flops, %d outside the chains" % (len(flops), missing))

    clocks = []
    for chain, order in enumerate(chains):
        expected = "clk_reg" if chain == REG_CHAIN else "clk_core"
        wrong = [flop for flop in order if netlist.clock_port(flop) != expected]
        if wrong:
            clocks.append("chain %d: %d flops not on %s" % (chain, len(wrong), expected))
    report.item(not clocks, "chain clocks", "; ".join(clocks) or "0-6 clk_core, 7 clk_reg")

    endings = [order[-1] for order in chains if order and SYNC_FIRST_STAGE.search(order[-1])]
    report.item(not endings, "chain ends", ", ".join(endings) or "no synchronizer first stage at an end")
    return netlist, chains


# ----------------------------------------------------------------------------
# Spare clusters
# ----------------------------------------------------------------------------

def spare_clusters(design):
    clusters = defaultdict(dict)
    strays = []
    for name in design.components:
        if not name.startswith("spare_"):
            continue
        match = SPARE_NAME.match(name)
        if not match:
            strays.append(name)
            continue
        clusters[match.group(1)][(match.group(2), int(match.group(3)))] = name
    return clusters, strays


def cluster_contents(cluster):
    kinds = dict(SPARE_CELLS)
    if not cluster.startswith("g"):
        kinds.update(CONTROL_SPARE_CELLS)
    return {(kind, index): master for kind, cells in kinds.items() for index, master in enumerate(cells)}


def check_spare_counts(report, design, clusters, strays):
    grid = {"g%02d" % n for n in range(GRID_CLUSTERS)}
    control = {unit + str(k) for unit in CONTROL_UNITS for k in range(CONTROL_CLUSTERS_PER_UNIT)}
    faults = ["%s outside the naming pattern" % name for name in sorted(strays)]
    faults += ["no cluster %s" % cluster for cluster in sorted((grid | control) - set(clusters))]
    faults += ["unexpected cluster %s" % cluster for cluster in sorted(set(clusters) - grid - control)]

    types = defaultdict(int)
    cells = 0
    for cluster in sorted(set(clusters) & (grid | control)):
        expected = cluster_contents(cluster)
        found = clusters[cluster]
        for kind, index in sorted(set(expected) - set(found)):
            faults.append("spare_%s_%s_%d missing" % (cluster, kind, index))
        for kind, index in sorted(set(found) - set(expected)):
            faults.append("%s not in the cluster's list" % found[(kind, index)])
        for key in sorted(set(expected) & set(found)):
            master = design.components[found[key]]["master"]
            if master != expected[key]:
                faults.append("%s is %s, not %s" % (found[key], master, expected[key]))
        for kind, index in found:
            types[kind] += 1
            cells += 1

    present = set(clusters)
    report.item(not faults, "spare cells by cluster",
                "%d grid and %d control clusters, %d cells%s"
                % (len(present & grid), len(present & control), cells,
                   "; " + "; ".join(faults[:4]) if faults else ""))
    order = list(SPARE_CELLS) + list(CONTROL_SPARE_CELLS)
    report.note("spare cells by type", " ".join("%s %d" % (kind, types[kind]) for kind in order))


def cell_centre(component, master):
    width, height = master.width, master.height
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return component["x"] + width / 2, component["y"] + height / 2


def check_spare_distance(report, design, masters, clusters):
    centres = []
    spares = set()
    for cluster, found in sorted(clusters.items()):
        points = []
        for name in found.values():
            spares.add(name)
            component = design.components[name]
            if component["placed"]:
                points.append(cell_centre(component, masters[component["master"]]))
        if points:
            centres.append((cluster, sum(p[0] for p in points) / len(points),
                            sum(p[1] for p in points) / len(points)))
    if not centres:
        report.item(False, "spare cluster within %.0f um" % SPARE_REACH_UM, "no placed spare clusters")
        return

    # Cells are binned in squares of 10 um. A cluster is a candidate for a
    # bin unless its nearest distance to the bin exceeds the farthest
    # distance of some other cluster.
    size = 10.0
    candidates = {}
    distances = []
    worst = (-1.0, None, None)
    for name, component in design.components.items():
        master = masters.get(component["master"])
        if (name in spares or not component["placed"] or master is None or master.block
                or PHYSICAL_MASTER.match(master.name) or PHYSICAL_NAME.match(name)):
            continue
        x, y = cell_centre(component, master)
        key = (int(x // size), int(y // size))
        if key not in candidates:
            x1, y1 = key[0] * size, key[1] * size
            x2, y2 = x1 + size, y1 + size
            bounds = []
            for cluster, cx, cy in centres:
                near = max(0.0, x1 - cx, cx - x2) + max(0.0, y1 - cy, cy - y2)
                far = max(abs(cx - x1), abs(cx - x2)) + max(abs(cy - y1), abs(cy - y2))
                bounds.append((near, far, cluster, cx, cy))
            limit = min(bound[1] for bound in bounds)
            candidates[key] = [bound[2:] for bound in bounds if bound[0] <= limit]
        distance, cluster = min((abs(x - cx) + abs(y - cy), cluster) for cluster, cx, cy in candidates[key])
        distances.append(distance)
        if distance > worst[0]:
            worst = (distance, name, cluster)

    if not distances:
        report.item(False, "spare cluster within %.0f um" % SPARE_REACH_UM, "no placed standard cells")
        return
    distances.sort()
    p99 = distances[max(0, -(-99 * len(distances) // 100) - 1)]
    report.item(worst[0] <= SPARE_REACH_UM, "spare cluster within %.0f um" % SPARE_REACH_UM,
                "worst %.2f um (%s to %s), 99th percentile %.2f um, %d cells"
                % (worst[0], worst[1], worst[2], p99, len(distances)))


def check_spare_ties(report, design, masters, netlist, clusters):
    faults = []
    inputs = 0
    outputs = 0
    for cluster, found in sorted(clusters.items()):
        tie_nets = {"tielo": "spare_%s_tielo" % cluster, "tiehi": "spare_%s_tiehi" % cluster}
        expected = {net: set() for net in tie_nets.values()}
        for (kind, index), name in sorted(found.items()):
            master = masters.get(design.components[name]["master"])
            if master is None:
                faults.append("no LEF for %s" % name)
                continue
            if kind in tie_nets:
                pins = {pin: tie_nets[kind] for pin in master.outputs}
            elif kind == "flop":
                pins = {"D": tie_nets["tielo"]}
            else:
                tie = tie_nets["tiehi" if kind in HIGH_KINDS else "tielo"]
                pins = {pin: tie for pin in master.inputs}
                for pin in sorted(master.outputs):
                    net = netlist.pin_net.get((name, pin))
                    if net is not None and len(design.nets[net]) > 1:
                        faults.append("%s %s drives %s" % (name, pin, net))
                    outputs += 1
            for pin, tie in sorted(pins.items()):
                net = netlist.pin_net.get((name, pin))
                if net != tie:
                    faults.append("%s %s on %s, not %s" % (name, pin, net or "no net", tie))
                expected[tie].add((name, pin))
                inputs += pin not in master.outputs
        for net, pins in sorted(expected.items()):
            if net not in design.nets:
                faults.append("no net %s" % net)
                continue
            for instance, pin in sorted(set(design.nets[net]) - pins):
                faults.append("%s reaches %s %s" % (net, instance, pin))
    report.item(not faults, "spare ties and open outputs",
                "; ".join(faults[:4]) if faults else
                "%d inputs on their own cluster's ties, %d outputs open" % (inputs, outputs))


def check_spare_scan(report, netlist, clusters, chains):
    chain_of = {flop: chain for chain, order in enumerate(chains) for flop in order}
    per_chain = [0] * len(chains)
    faults = []
    flops = 0
    for cluster, found in sorted(clusters.items()):
        clock = "clk_reg" if cluster.startswith("reg_block") else "clk_core"
        for (kind, index), name in sorted(found.items()):
            if kind != "flop":
                continue
            flops += 1
            chain = chain_of.get(name)
            if chain is None:
                faults.append("%s outside the chains" % name)
            else:
                per_chain[chain] += 1
                if (chain == REG_CHAIN) != (clock == "clk_reg"):
                    faults.append("%s in chain %d" % (name, chain))
            enable, inversions = netlist.source(name, "SE")
            if enable != ("PIN", "scan_en") or inversions % 2:
                faults.append("%s SE not on scan_en" % name)
            found_clock = netlist.clock_port(name)
            if found_clock != clock:
                faults.append("%s CLK on %s, not %s" % (name, found_clock or "no port", clock))
    report.item(not faults, "spare flops in scan chains",
                "; ".join(faults[:4]) if faults else
                "%d flops, per chain %s; SE on scan_en, CLK on the cluster's clock"
                % (flops, " ".join(str(n) for n in per_chain)))


# ----------------------------------------------------------------------------
# Revision byte
# ----------------------------------------------------------------------------

def read_revision_cells(path):
    # Only the revision cells and their nets are kept, since a routed DEF
    # is too large to read whole for them
    if not os.path.isfile(path):
        raise CheckError("no DEF at %s" % path)
    text = open(path).read()
    components = {}
    for statement in Design.section(text, "COMPONENTS").split(";"):
        if "u_revision" in statement:
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)", statement)
            if match:
                components[unescape(match.group(1))] = {"master": match.group(2)}
    nets = {}
    for statement in Design.section(text, "NETS").split(";"):
        match = re.match(r"\s*-\s+(\S*u_revision\S*)", statement)
        if match:
            nets[unescape(match.group(1))] = [
                ("PIN" if first == "PIN" else unescape(first), unescape(second) if first == "PIN" else second)
                for first, second in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement)
                if not re.match(r"^-?\d+$|^\*$", first)]
    return components, nets


def check_revision(report, label, components, nets):
    faults = []
    value = 0
    read_nets = 0
    stubs = 0
    for bit in range(REVISION_BITS):
        prefix = REVISION_CELL % bit
        loaded = []
        for kind, master, pin in REVISION_TIES:
            tie = prefix + "u_tie_" + kind
            net = prefix + "tie_" + kind
            if tie not in components:
                faults.append("no %s" % tie)
                continue
            if components[tie]["master"] != master:
                faults.append("%s is %s" % (tie, components[tie]["master"]))
            if net not in nets:
                faults.append("no net %s" % net)
                continue
            if (tie, pin) not in nets[net]:
                faults.append("%s does not drive %s" % (tie, net))
            if [connection for connection in nets[net] if connection != (tie, pin)]:
                loaded.append(kind)
                read_nets += 1
            else:
                stubs += 1
        if len(loaded) != 1:
            faults.append("bit %d has %s" % (bit, "both ties read" if loaded else "no tie read"))
        elif loaded == ["high"]:
            value |= 1 << bit
    if value != REVISION:
        faults.insert(0, "not 0x%02X" % REVISION)
    report.item(not faults, "revision byte, %s DEF" % label,
                "0x%02X from %d read nets and %d stubs%s"
                % (value, read_nets, stubs, "; " + "; ".join(faults[:4]) if faults else ""))


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Holds the placed tile to its floorplan and scan targets.")
    parser.add_argument("--platform", required=True, help="kit platform folder")
    parser.add_argument("--floorplan", required=True, help="DEF after the scan swap, before placement")
    parser.add_argument("--placed", required=True, help="DEF after scan stitching or detailed placement")
    parser.add_argument("--final", help="routed DEF whose revision byte is checked as well")
    parser.add_argument("--flow", default="flow", help="folder of the flow scripts")
    parser.add_argument("--pending", default="tb/pending", help="list of open items")
    arguments = parser.parse_args()

    pending = set()
    if os.path.exists(arguments.pending):
        with open(arguments.pending) as rows:
            pending = {row.split()[0] for row in rows if row.strip() and not row.startswith("#")}
    report = Report(pending)
    try:
        masters = {}
        for name in KIT_LEFS:
            read_lef(os.path.join(arguments.platform, "lef", name), masters)
        floorplan = Design(arguments.floorplan)
        placed = Design(arguments.placed)
        print("Layout check of %s" % arguments.placed)
        check_outline(report, floorplan, placed, masters)
        check_pins(report, placed)
        check_macros(report, placed, masters)
        check_layers(report, placed, arguments.flow)
        netlist, chains = check_scan(report, placed, masters)
        clusters, strays = spare_clusters(placed)
        check_spare_counts(report, placed, clusters, strays)
        check_spare_distance(report, placed, masters, clusters)
        check_spare_ties(report, placed, masters, netlist, clusters)
        check_spare_scan(report, netlist, clusters, chains)
        check_revision(report, "placed", placed.components, placed.nets)
        if arguments.final:
            components, nets = read_revision_cells(arguments.final)
            check_revision(report, "final", components, nets)
    except (CheckError, OSError, KeyError, ValueError, ZeroDivisionError) as error:
        print("FAIL check could not run: %s" % error)
        return 2
    if report.failures:
        verdict = "%d failed" % report.failures
    elif report.open:
        verdict = "all passed but %d open, listed in %s" % (report.open, arguments.pending)
    else:
        verdict = "all passed"
    print("Layout check: %s" % verdict)
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
