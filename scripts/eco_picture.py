#!/usr/bin/env python3
# =============================================================================
# eco_picture.py
# Picture of the ECO'd top with its new cells marked
# =============================================================================
"""Draws the placed cells of a DEF as boxes: the hardened blocks, the start
cells, and the cells that the start does not hold in a colour of their own.
Fill and taps are left out. Writes a PNG of the whole die and one of a window."""

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

ORIENTED = {"N", "S", "FN", "FS", "W", "E", "FW", "FE"}


def read_sizes(lef_paths):
    sizes = {}
    classes = {}
    macro = None
    for path in lef_paths:
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "CLASS" and macro:
                classes[macro] = words[1]
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return sizes, classes


def read_def(path):
    units = 1000
    die = None
    components = []
    in_components = False
    text = open(path).read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if match:
        units = int(match.group(1))
    match = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if match:
        die = [int(value) / units for value in match.groups()]
    for line in text.splitlines():
        if line.startswith("COMPONENTS"):
            in_components = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if not in_components:
            continue
        match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", line)
        if match:
            name, master, x, y, orient = match.groups()
            components.append((name.replace("\\", ""), master, int(x) / units, int(y) / units, orient))
    if die is None or not components:
        sys.exit("eco_picture.py: %s has no die area or no placed components" % path)
    return die, components


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--start-cells", required=True, help="names of the start's cells, one a line")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--window", help="x0,y0,x1,y1 in um for the second picture")
    parser.add_argument("--width", type=int, default=1600)
    args = parser.parse_args()

    sizes, classes = read_sizes(args.lef)
    start = {line.strip().replace("\\", "") for line in open(args.start_cells) if line.strip()}
    die, components = read_def(args.def_path)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    layers = {kind: layout.layer(index, 0) for index, kind in enumerate(["block", "start", "new"], 1)}
    counts = {"block": 0, "start": 0, "new": 0}
    for name, master, x, y, orient in components:
        if master not in sizes:
            sys.exit("eco_picture.py: no LEF size for %s" % master)
        if classes.get(master) == "CORE" and re.search(r"FILLER|TAPCELL", master):
            continue
        width, height = sizes[master]
        if orient in ("W", "E", "FW", "FE"):
            width, height = height, width
        kind = "block" if classes.get(master) == "BLOCK" else "start" if name in start else "new"
        counts[kind] += 1
        top.shapes(layers[kind]).insert(db.DBox(x, y, x + width, y + height))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.show_layout(layout, False)
    colours = {"block": 0xb8d8b0, "start": 0x9a9a9a, "new": 0xd01010}
    for kind in ["block", "start", "new"]:
        properties = lay.LayerPropertiesNode()
        properties.source = "%d/0@%d" % (list(layers).index(kind) + 1, index + 1)
        properties.frame_color = colours[kind]
        properties.fill_color = colours[kind]
        properties.dither_pattern = 0
        properties.width = 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    height = int(args.width * (die[3] - die[1]) / (die[2] - die[0]))
    view.zoom_box(db.DBox(die[0], die[1], die[2], die[3]))
    view.save_image(args.out, args.width, height)
    print("eco_picture.py: %d blocks, %d start cells, %d new cells; wrote %s"
          % (counts["block"], counts["start"], counts["new"], args.out))
    if counts["new"] == 0:
        sys.exit("eco_picture.py: no new cell to mark")
    if args.window:
        x0, y0, x1, y1 = [float(value) for value in args.window.split(",")]
        window_out = re.sub(r"\.png$", "", args.out) + "_window.png"
        view.zoom_box(db.DBox(x0, y0, x1, y1))
        view.save_image(window_out, args.width, int(args.width * (y1 - y0) / (x1 - x0)))
        print("eco_picture.py: wrote %s" % window_out)


if __name__ == "__main__":
    main()
