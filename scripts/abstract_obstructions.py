#!/usr/bin/env python3
# =============================================================================
# abstract_obstructions.py
# eq_top abstract obstructions, cut out round the pins
# =============================================================================

# Usage: abstract_obstructions.py PINS.lef GDS LYT OUT.lef
# PINS.lef is the outline and pins that flow/eq_top/abstract.tcl writes, GDS
# the final layout and LYT the kit's KLayout technology, for its layer map.
import re
import sys
from pathlib import Path

import klayout.db as db

# A router takes an obstruction as wide metal. A cut-out therefore reaches past
# its pin by the widest spacing that the technology LEF asks between a
# minimum-width wire on the layer and a wide shape: 0.072 um on M4 to M7 (the
# SPACINGTABLE row for widths above 0.025 and 0.033 um). M1 to M3 have no
# table, so their end-to-end spacing of 0.031 um is taken (LEF58_SPACING on M2
# and M3, the EOLKEEPOUT reach on M1), which is above their plain 0.018 um.
CLEARANCE_UM = {
    "M1": 0.031,
    "M2": 0.031,
    "M3": 0.031,
    "M4": 0.072,
    "M5": 0.072,
    "M6": 0.072,
    "M7": 0.072,
}

# Every routing layer of the top is covered. M8 is the supply mesh and has no
# pin. M9 is covered outside the supply pins, because it carries no signal and
# the gaps between its straps are for the mesh alone. The cut layers and Pad
# get nothing: a via needs metal on both its layers, which the obstructions
# already deny, and the bumps need V9 and Pad open over the M9 pins.
SIGNAL_LAYERS = ("M1", "M2", "M3", "M4", "M5", "M6", "M7")
SUPPLY_LAYERS = ("M8", "M9")
SUPPLY_PINS   = ("VDD", "VSS")

NUMBER = r"(-?\d+(?:\.\d+)?)"
RECT   = re.compile(rf"RECT {NUMBER} {NUMBER} {NUMBER} {NUMBER} ;")
SIZE   = re.compile(rf"SIZE {NUMBER} BY {NUMBER} ;")
UNITS  = re.compile(r"DATABASE MICRONS (\d+) ;")


def read_pins(path):
    lines = Path(path).read_text().splitlines()
    units = size = None
    pins = {}
    pin = layer = None
    for number, line in enumerate(lines, 1):
        text = line.strip()
        words = text.split()
        if match := UNITS.fullmatch(text):
            units = int(match.group(1))
        elif match := SIZE.fullmatch(text):
            size = (float(match.group(1)), float(match.group(2)))
        elif words[:1] == ["PIN"] and len(words) == 2:
            pin = words[1]
            pins[pin] = []
        elif words[:1] == ["END"] and pin is not None and words[1:] == [pin]:
            pin = None
        elif words[:1] == ["LAYER"] and pin is not None:
            layer = words[1]
        elif match := RECT.fullmatch(text):
            if pin is None or layer is None:
                raise ValueError(f"{path}:{number}: RECT outside a pin port")
            pins[pin].append((layer, tuple(float(value) for value in match.groups())))
        elif words[:1] == ["OBS"]:
            raise ValueError(f"{path}:{number}: the pin file already has obstructions")
    if units is None or size is None or not pins:
        raise ValueError(f"{path}: units, size or pins missing")
    empty = [name for name, shapes in pins.items() if not shapes]
    if empty:
        raise ValueError(f"{path}: pins without shapes: {empty[:5]}")
    return lines, units, size, pins


def read_layout(gds, lyt):
    """Top cell of the layout and a query of its drawn metal, in LEF units."""
    entries = re.findall(r"'([\w.]+) : (\d+)/(\d+)'", Path(lyt).read_text())
    pairs = {name: (int(layer), int(datatype)) for name, layer, datatype in entries}
    missing = [layer for layer in SIGNAL_LAYERS if layer not in pairs]
    if missing:
        raise ValueError(f"{lyt}: no layer map entry for {missing}")
    layout = db.Layout()
    layout.read(gds)
    top = layout.cell("eq_top")
    if top is None:
        raise ValueError(f"{gds}: no cell eq_top")
    return layout, top, pairs


def metal_in(layout, top, index, area, units):
    scale = layout.dbu * units
    metal = db.Region()
    for polygon in area.each():
        box = polygon.bbox()
        query = db.Box(*(round(value / scale) for value in (box.left, box.bottom, box.right, box.top)))
        metal.insert(db.Region(top.begin_shapes_rec_overlapping(index, query)))
    return metal.merged().transformed(db.ICplxTrans(scale))


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: abstract_obstructions.py PINS.lef GDS LYT OUT.lef")
    pin_file, gds, lyt, out = sys.argv[1:]
    try:
        lines, units, size, pins = read_pins(pin_file)
        layout, top, layer_map = read_layout(gds, lyt)
    except (OSError, ValueError, RuntimeError) as error:
        sys.exit(f"abstract_obstructions.py: {error}")

    def dbu(value):
        return round(value * units)

    outline = db.Box(0, 0, dbu(size[0]), dbu(size[1]))
    free = {layer: db.Region() for layer in SIGNAL_LAYERS + SUPPLY_LAYERS}
    pin_shapes = {layer: db.Region() for layer in SIGNAL_LAYERS}
    faults = []

    # Cut-outs: each signal pin grown by its layer's clearance, within the die
    for name, shapes in pins.items():
        for layer, rect in shapes:
            box = db.Box(*(dbu(value) for value in rect))
            if name in SUPPLY_PINS:
                if layer != "M9":
                    faults.append(f"supply pin {name} on {layer}")
                free["M9"].insert(box)
                continue
            if layer not in CLEARANCE_UM:
                faults.append(f"pin {name} on {layer}, not a signal layer")
                continue
            on_edge = box.left == outline.left or box.right == outline.right or \
                      box.bottom == outline.bottom or box.top == outline.top
            if not on_edge or not outline.contains(box.p1) or not outline.contains(box.p2):
                faults.append(f"pin {name} on {layer} is not on the die edge")
            free[layer].insert(box.enlarged(dbu(CLEARANCE_UM[layer])) & outline)
            pin_shapes[layer].insert(box)
    if faults:
        sys.exit("abstract_obstructions.py: " + "\n".join(faults))

    # Pins on adjacent tracks put the via stack of one pin into the cut-out
    # of its neighbour on another layer. Such metal is taken out of the
    # cut-out, and so is a piece of cut-out that it parts from every pin.
    for layer in SIGNAL_LAYERS:
        if free[layer].is_empty():
            continue
        index = layout.find_layer(*layer_map[layer])
        metal = metal_in(layout, top, index, free[layer].merged(), units)
        foreign = metal.not_interacting(pin_shapes[layer])
        free[layer] = (free[layer].merged() - foreign).interacting(pin_shapes[layer])
        if not foreign.is_empty():
            print(f"{layer}: {foreign.count()} pieces of layout metal kept under the obstruction")

    # Obstructions as rectangles, sliced along the direction that gives fewer
    obstructions = ["  OBS"]
    digits = len(str(units)) - 1
    for layer, cut in free.items():
        region = db.Region(outline) - cut
        pieces = min((list(region.decompose_trapezoids_to_region(mode).each())
                      for mode in (db.Polygon.TD_htrapezoids, db.Polygon.TD_vtrapezoids)), key=len)
        obstructions.append(f"    LAYER {layer} ;")
        for piece in pieces:
            if not piece.is_box():
                sys.exit(f"abstract_obstructions.py: {layer} piece {piece} is not a rectangle")
            box = piece.bbox()
            corners = (box.left, box.bottom, box.right, box.top)
            obstructions.append("      RECT " + " ".join(f"{value / units:.{digits}f}" for value in corners) + " ;")
        print(f"{layer}: {cut.merged().count()} cut-outs, {len(pieces)} rectangles")
    obstructions.append("  END")

    end = lines.index("END eq_top")
    Path(out).write_text("\n".join(lines[:end] + obstructions + lines[end:]) + "\n")
    print(f"abstract_obstructions.py: wrote {out}")


if __name__ == "__main__":
    main()
