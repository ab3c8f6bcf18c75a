#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# spare_picture.py: spare clusters and revision ties over the macros
# ----------------------------------------------------------------------------

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

KINDS = ["nand2_slvt", "nor2_slvt", "inv_slvt", "flop", "nand2", "nor2", "aoi22", "oai22",
         "xor2", "ao22", "inv", "buf", "hold", "tielo", "tiehi"]
SPARE = re.compile(r"^spare_(\w+?)_(%s)_(\d+)$" % "|".join(KINDS))
REVISION_TIES = {"u_reg_block.u_revision.g_bit[%d].u_bit.u_tie_%s" % (bit, kind)
                 for bit in range(8) for kind in ("high", "low")}

# Layer, colour, fill and legend text, drawn bottom to top
STYLES = [
    ("halo",     0xe4e4e4, 0, None),
    ("macro",    0x909090, 0, "SRAM and halo"),
    ("die",      0x000000, 1, None),
    ("cluster",  0x404040, 1, "spare cluster"),
    ("flop",     0x1f4fbf, 0, "flop"),
    ("lvt",      0x1f9f3f, 0, "LVT gate"),
    ("tie",      0xe08000, 0, "tie cell"),
    ("slvt",     0xb000b0, 0, "SLVT gate"),
    ("revision", 0xe00000, 0, "revision tie"),
    ("legend",   0x000000, 0, None),
]


def lef_sizes(paths):
    sizes = {}
    macro = None
    for path in paths:
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def group_of(kind):
    if kind == "flop":
        return "flop"
    if kind.endswith("_slvt"):
        return "slvt"
    if kind in ("tielo", "tiehi"):
        return "tie"
    return "lvt"


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    body = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    placement = re.compile(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)")
    halo = re.compile(r"\+ HALO (?:SOFT )?(\d+) (\d+) (\d+) (\d+)")
    cells = {}
    for statement in body.split(";")[1:]:
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            continue
        place = placement.search(statement)
        margins = halo.search(statement)
        name = words[1].replace("\\", "")
        cells[name] = (words[2], place.groups() if place else None,
                       [int(v) for v in margins.groups()] if margins else [0, 0, 0, 0])
    return units, die, cells


def main():
    parser = argparse.ArgumentParser(description="Draw the spare cells and revision ties of a DEF")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1600)
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    units, die, cells = read_def(args.def_file)

    # Cells to draw
    faults = []
    drawn = []
    clusters = {}
    for name, (master, place, margins) in cells.items():
        if name.startswith("spare_"):
            match = SPARE.match(name)
            if not match:
                faults.append("spare name %s is not cluster_kind_index" % name)
                continue
            group = group_of(match.group(2))
            clusters.setdefault(match.group(1), []).append(name)
        elif name in REVISION_TIES:
            group = "revision"
        elif master.startswith(("fakeram", "fakeregfile")):
            group = "macro"
        else:
            continue
        if place is None or master not in sizes:
            faults.append("%s (%s) is unplaced or has no LEF size" % (name, master))
            continue
        drawn.append((name, group, master, place, margins))

    spares = sum(len(members) for members in clusters.values())
    revision = sum(1 for item in drawn if item[1] == "revision")
    macros = sum(1 for item in drawn if item[1] == "macro")
    if spares == 0:
        faults.append("no spare cell in %s" % args.def_file)
    if revision < len(REVISION_TIES):
        faults.append("%d of %d revision ties placed" % (revision, len(REVISION_TIES)))
    if faults:
        for fault in faults:
            print("spare_picture: FAIL %s" % fault)
        return 1

    # Shapes
    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("rast_tile")
    layers = {style[0]: layout.layer(index, 0) for index, style in enumerate(STYLES, 1)}
    top.shapes(layers["die"]).insert(db.Box(*die))
    boxes = {}
    for name, group, master, (x, y, orientation), margins in drawn:
        width, height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.Box(int(x), int(y), int(x) + round(width * units), int(y) + round(height * units))
        boxes[name] = box
        top.shapes(layers[group]).insert(box)
        if group == "macro":
            left, bottom, right, upper = margins
            top.shapes(layers["halo"]).insert(db.Box(box.left - left, box.bottom - bottom,
                                                     box.right + right, box.top + upper))

    # A frame 1.5 um outside each cluster, since a cell alone is a pixel or two
    margin = round(1.5 * units)
    for members in clusters.values():
        frame = db.Box()
        for name in members:
            frame += boxes[name]
        top.shapes(layers["cluster"]).insert(frame.enlarged(margin, margin))
    frame = db.Box()
    for name in REVISION_TIES:
        frame += boxes[name]
    ring = frame.enlarged(margin, margin)
    line = round(0.4 * units)
    top.shapes(layers["revision"]).insert(db.Region(ring.enlarged(line, line)) - db.Region(ring))

    # Legend below the die, drawn as polygons so that it scales with the image
    font = db.TextGenerator.default_generator()
    swatch = round(3 * units)
    legend_x = die[0]
    legend_y = die[1] - round(7 * units)
    for kind, _, _, label in STYLES:
        if not label:
            continue
        top.shapes(layers[kind]).insert(db.Box(legend_x, legend_y, legend_x + swatch, legend_y + swatch))
        legend_x += swatch + round(1.5 * units)
        words = font.text(label, layout.dbu, 4.0).moved(legend_x, legend_y)
        top.shapes(layers["legend"]).insert(words)
        legend_x = words.bbox().right + round(6 * units)

    # Image
    view = lay.LayoutView()
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.select_cell(view.cellview(index).layout().cell("rast_tile").cell_index(), index)
    for kind, colour, pattern, _ in STYLES:
        properties = lay.LayerPropertiesNode()
        properties.source = "%d/0@%d" % (list(layers).index(kind) + 1, index + 1)
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = pattern
        properties.width = 2 if kind in ("die", "cluster") else 1
        view.insert_layer(view.end_layers(), properties)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.max_hier()
    pad = round(2 * units)
    area = db.DBox(db.Box(die[0] - pad, legend_y - pad, die[2] + pad, die[3] + pad).to_dtype(layout.dbu))
    view.zoom_box(area)
    height = round(args.width * area.height() / area.width())
    view.save_image(args.out, args.width, height)
    print("spare_picture: %d spare cells in %d clusters, %d revision ties, %d macros, %s"
          % (spares, len(clusters), revision, macros, args.out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
