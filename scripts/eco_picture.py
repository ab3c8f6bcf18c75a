#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_picture.py: placement picture with the ECO's cells marked
# ----------------------------------------------------------------------------

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay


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


def main():
    parser = argparse.ArgumentParser(description="Draw the placed cells of a DEF and mark the ECO's own")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--start-def", required=True, help="DEF of the layout before the ECO")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1600)
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    component = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", re.M)

    def components(path):
        text = open(path).read()
        units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
        body = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
        return units, die, {m.group(1): m.groups()[1:] for m in component.finditer(body)}

    units, die, cells = components(args.def_file)
    _, _, start = components(args.start_def)
    added = {name for name in cells if name not in start and not name.startswith("FILLER")}
    if not added:
        print("eco_picture: FAIL no cell of %s is new against %s" % (args.def_file, args.start_def))
        return 1

    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("rast_tile")
    layers = {kind: layout.layer(index, 0) for index, kind in enumerate(["die", "cell", "macro", "eco"], 1)}
    top.shapes(layers["die"]).insert(db.Box(*die))
    for name, (master, x, y, orientation) in cells.items():
        if master.startswith(("FILLER", "TAPCELL")) or master not in sizes:
            continue
        width, height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.Box(int(x), int(y), int(x) + round(width * units), int(y) + round(height * units))
        kind = "eco" if name in added else ("macro" if master.startswith("fake") else "cell")
        top.shapes(layers[kind]).insert(box)

    view = lay.LayoutView()
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.select_cell(view.cellview(index).layout().cell("rast_tile").cell_index(), index)
    colours = {"die": (0x000000, 1), "cell": (0xb8b8b8, 0), "macro": (0x3060c0, 0), "eco": (0xe00000, 0)}
    for kind, (colour, pattern) in colours.items():
        properties = lay.LayerPropertiesNode()
        properties.source = "%d/0@%d" % (list(layers).index(kind) + 1, index + 1)
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = pattern
        properties.width = 2 if kind == "eco" else 1
        view.insert_layer(view.end_layers(), properties)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.max_hier()
    view.zoom_fit()
    height = round(args.width * (die[3] - die[1]) / (die[2] - die[0])) + 20
    view.save_image(args.out, args.width, height)
    print("eco_picture: %d of %d cells marked as new, %s" % (len(added), len(cells), args.out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
