#!/usr/bin/env python3
# =============================================================================
# check_abstract.py
# eq_top abstract against the routed top and its GDS
# =============================================================================

# Usage: check_abstract.py --lef L --def D --gds G --netlist V --bumps B
#                          --tech-lef T --lyt Y
import argparse
import re
import sys
import tomllib
from pathlib import Path

import klayout.db as db

from abstract_obstructions import metal_in

TOP = "eq_top"

# -----------------------------------------------------------------------------
# Rules
# -----------------------------------------------------------------------------

# Pin edges, from the Reddingite-EQ Equalizer Specification, section 6.2, the
# Reddingite-EQ Interface, section 1.1, and the Reddingite-EQ Integration
# Notes, sections 3 and 7. The spine is the band between the tile rows, the
# channel the centre channel between tile columns 1 and 2. The first rule that
# a port matches applies.
EDGE_RULES = (
    # ports                                                   edge     span
    (r"core_clk|core_rst_n",                                  "west",  "spine"),
    (r"adc_valid|adc_data\[\d+\]",                            "west",  "spine"),
    (r"dec_valid|dec_hard\[\d+\]|dec_soft\[\d+\]",            "east",  "spine"),
    (r"reg_(clk|rst_n|req|write|ack)|reg_(addr|wdata|rdata)\[\d+\]",
                                                              "south", "channel"),
    (r"test_mode|scan_en|scan_(in|out)\[\d+\]",               "south", "channel"),
)

# Tile and floorplan sizes in um, from the specification, sections 6.1 and 6.2
TILE_SIZE     = (82.62, 41.31)
SPINE_HEIGHT  = 30.24
CHANNEL_WIDTH = 11.988
DIE_SIZE      = (378.864, 125.280)
TILES         = 8

# Layers. M1 to M7 carry the top's signals and M8 and M9 its supply mesh
# (specification, section 7). M9 is covered outside the supply pins.
SIGNAL_LAYERS = ("M1", "M2", "M3", "M4", "M5", "M6", "M7")
MESH_LAYERS   = ("M8", "M9")
SUPPLY        = {"VDD": "POWER", "VSS": "GROUND"}
DIRECTIONS    = {"input": "INPUT", "output": "OUTPUT", "inout": "INOUT"}


class ParseError(Exception):
    pass


# -----------------------------------------------------------------------------
# Abstract
# -----------------------------------------------------------------------------

class Tokens:
    def __init__(self, path):
        text = re.sub(r"#[^\n]*", "", Path(path).read_text())
        self.words = text.replace(";", " ; ").split()
        self.index = 0
        self.path = path

    def next(self):
        if self.index >= len(self.words):
            raise ParseError(f"{self.path}: file ends inside a statement")
        word = self.words[self.index]
        self.index += 1
        return word

    def statement(self):
        words = []
        while (word := self.next()) != ";":
            words.append(word)
        return words

    def expect(self, word):
        found = self.next()
        if found != word:
            raise ParseError(f"{self.path}: '{word}' expected, '{found}' found")

    def done(self):
        return self.index >= len(self.words)


def read_shapes(tokens, owner):
    shapes = []
    layer = None
    while True:
        word = tokens.next()
        if word == "END":
            return shapes
        if word == "LAYER":
            words = tokens.statement()
            if len(words) != 1:
                raise ParseError(f"{owner}: LAYER {' '.join(words)} not read")
            layer = words[0]
        elif word == "RECT" and layer is not None:
            words = tokens.statement()
            if len(words) != 4:
                raise ParseError(f"{owner}: RECT {' '.join(words)} not read")
            shapes.append((layer, tuple(float(value) for value in words)))
        else:
            raise ParseError(f"{owner}: statement '{word}' not read")


def read_lef(path):
    tokens = Tokens(path)
    lef = {"units": None, "macro": None, "class": None, "origin": None, "size": None,
           "pins": {}, "obs": []}
    while not tokens.done():
        word = tokens.next()
        if word in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"):
            tokens.statement()
        elif word == "UNITS":
            words = tokens.statement()
            if words[:2] != ["DATABASE", "MICRONS"] or len(words) != 3:
                raise ParseError(f"{path}: UNITS {' '.join(words)} not read")
            lef["units"] = int(words[2])
            tokens.expect("END")
            tokens.expect("UNITS")
        elif word == "MACRO":
            if lef["macro"] is not None:
                raise ParseError(f"{path}: more than one MACRO")
            lef["macro"] = tokens.next()
            read_macro(tokens, lef)
        elif word == "END":
            tokens.expect("LIBRARY")
        else:
            raise ParseError(f"{path}: statement '{word}' not read")
    return lef


def read_macro(tokens, lef):
    name = lef["macro"]
    while True:
        word = tokens.next()
        if word == "CLASS":
            lef["class"] = " ".join(tokens.statement())
        elif word in ("FOREIGN", "SYMMETRY", "SITE"):
            tokens.statement()
        elif word == "ORIGIN":
            lef["origin"] = tuple(float(value) for value in tokens.statement())
        elif word == "SIZE":
            words = tokens.statement()
            if len(words) != 3 or words[1] != "BY":
                raise ParseError(f"MACRO {name}: SIZE {' '.join(words)} not read")
            lef["size"] = (float(words[0]), float(words[2]))
        elif word == "PIN":
            pin_name = tokens.next()
            if pin_name in lef["pins"]:
                raise ParseError(f"MACRO {name}: pin {pin_name} given twice")
            lef["pins"][pin_name] = read_pin(tokens, pin_name)
        elif word == "OBS":
            lef["obs"].extend(read_shapes(tokens, f"MACRO {name} OBS"))
        elif word == "END":
            tokens.expect(name)
            return
        else:
            raise ParseError(f"MACRO {name}: statement '{word}' not read")


def read_pin(tokens, name):
    pin = {"direction": None, "use": None, "shapes": []}
    while True:
        word = tokens.next()
        if word == "DIRECTION":
            pin["direction"] = " ".join(tokens.statement())
        elif word == "USE":
            pin["use"] = " ".join(tokens.statement())
        elif word == "SHAPE":
            tokens.statement()
        elif word == "PORT":
            pin["shapes"].extend(read_shapes(tokens, f"PIN {name} PORT"))
        elif word == "END":
            tokens.expect(name)
            return pin
        else:
            raise ParseError(f"PIN {name}: statement '{word}' not read")


# -----------------------------------------------------------------------------
# Routed DEF
# -----------------------------------------------------------------------------

def def_sections(path):
    """Statements of the sections that the check reads, by section."""
    wanted = {"COMPONENTS", "PINS", "SPECIALNETS"}
    head = []
    sections = {name: [] for name in wanted}
    counts = {}
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in wanted:
                    section = words[0]
                    counts[section] = int(words[1])
                elif words[0] in ("UNITS", "DIEAREA", "DESIGN"):
                    head.append(words)
                elif words[0] == "NETS":
                    break
                continue
            if words[:2] == ["END", section]:
                if statement:
                    raise ParseError(f"{path}: {section} ends inside a statement")
                section = None
                continue
            if section == "COMPONENTS" and "u_tile" not in line:
                continue
            statement.extend(words)
            if statement[-1] == ";":
                sections[section].append(statement[:-1])
                statement = []
    for name in wanted:
        if name not in counts:
            raise ParseError(f"{path}: no {name} section")
    return head, sections, counts


def transform(rect, origin, orient, path):
    if orient != "N":
        raise ParseError(f"{path}: pin orientation {orient} not handled")
    x0, y0, x1, y1 = rect
    return (x0 + origin[0], y0 + origin[1], x1 + origin[0], y1 + origin[1])


def read_def(path):
    head, sections, counts = def_sections(path)
    design = {"units": None, "die": None, "name": None, "tiles": {}, "pins": {}, "straps": {}}
    for words in head:
        if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
            design["units"] = int(words[3])
        elif words[0] == "DESIGN":
            design["name"] = words[1]
        elif words[0] == "DIEAREA":
            points = re.findall(r"\( (-?\d+) (-?\d+) \)", " ".join(words))
            if len(points) != 2:
                raise ParseError(f"{path}: DIEAREA is not a rectangle")
            design["die"] = tuple(int(value) for point in points for value in point)
    if design["units"] is None or design["die"] is None:
        raise ParseError(f"{path}: no UNITS or DIEAREA")

    tile = re.compile(r"- u_tile\\?\[(\d)\\?\] eq_tile \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)")
    for words in sections["COMPONENTS"]:
        match = tile.fullmatch(" ".join(words))
        if not match:
            raise ParseError(f"{path}: component not read: {' '.join(words)}")
        design["tiles"][int(match.group(1))] = (int(match.group(2)), int(match.group(3)), match.group(4))

    if len(sections["PINS"]) != counts["PINS"]:
        raise ParseError(f"{path}: {len(sections['PINS'])} pins read, {counts['PINS']} declared")
    for words in sections["PINS"]:
        design["pins"].update(read_def_pin(words, path))

    if len(sections["SPECIALNETS"]) != counts["SPECIALNETS"]:
        raise ParseError(f"{path}: {len(sections['SPECIALNETS'])} special nets read, "
                         f"{counts['SPECIALNETS']} declared")
    for words in sections["SPECIALNETS"]:
        name, use, straps = read_special_net(words, path)
        design["straps"][name] = (use, straps)
    return design


def read_def_pin(words, path):
    if words[0] != "-":
        raise ParseError(f"{path}: pin statement not read: {' '.join(words[:6])}")
    name = words[1]
    pin = {"net": None, "direction": None, "use": None, "shapes": []}
    pending = []
    index = 2
    while index < len(words):
        word = words[index]
        if word != "+":
            raise ParseError(f"{path}: pin {name}: '{word}' not read")
        key = words[index + 1]
        if key in ("NET", "DIRECTION", "USE"):
            pin[key.lower()] = words[index + 2]
            index += 3
        elif key in ("SPECIAL", "PORT"):
            index += 2
        elif key == "LAYER":
            layer = words[index + 2]
            numbers = words[index + 3:index + 11]
            if [numbers[0], numbers[3], numbers[4], numbers[7]] != ["(", ")", "(", ")"]:
                raise ParseError(f"{path}: pin {name}: LAYER shape not read")
            rect = tuple(int(numbers[position]) for position in (1, 2, 5, 6))
            pending.append((layer, rect))
            index += 11
        elif key in ("PLACED", "FIXED", "COVER"):
            if words[index + 2] != "(" or words[index + 5] != ")":
                raise ParseError(f"{path}: pin {name}: place not read")
            origin = (int(words[index + 3]), int(words[index + 4]))
            orient = words[index + 6]
            pin["shapes"].extend((layer, transform(rect, origin, orient, path)) for layer, rect in pending)
            pending = []
            index += 7
        else:
            raise ParseError(f"{path}: pin {name}: '+ {key}' not read")
    if pending or not pin["shapes"]:
        raise ParseError(f"{path}: pin {name} has shapes that are not placed")
    return {name: pin}


def read_special_net(words, path):
    """Name, use and the M9 strap rectangles of one special net."""
    name = words[1]
    text = " ".join(words)
    use = re.search(r"\+ USE (\w+)", text)
    segments = re.split(r"(?:\+ ROUTED|\bNEW) ", text)
    if use is None or len(segments) < 2:
        raise ParseError(f"{path}: special net {name} not read")
    segment = re.compile(r"(\w+) (\d+) \+ SHAPE (\w+) \( (-?\d+) (-?\d+) \)"
                         r"(?: \( (-?\d+|\*) (-?\d+|\*) \)| (\w+))")
    straps = []
    for item in segments[1:]:
        match = segment.fullmatch(item.strip())
        if not match:
            raise ParseError(f"{path}: special net {name}: wire not read: {item.strip()[:80]}")
        layer, width, _, x0, y0, x1, y1, via = match.groups()
        if layer != "M9" or via is not None:
            continue
        x0, y0, width = int(x0), int(y0), int(width)
        x1 = x0 if x1 == "*" else int(x1)
        y1 = y0 if y1 == "*" else int(y1)
        half = width // 2
        # Special wires end at their points, as the layout tool writes them
        if x0 == x1:
            straps.append((x0 - half, min(y0, y1), x0 + half, max(y0, y1)))
        elif y0 == y1:
            straps.append((min(x0, x1), y0 - half, max(x0, x1), y0 + half))
        else:
            raise ParseError(f"{path}: special net {name}: diagonal M9 wire")
    return name, use.group(1), straps


# -----------------------------------------------------------------------------
# Netlist, bumps, technology, GDS
# -----------------------------------------------------------------------------

def read_ports(path):
    text = Path(path).read_text()
    module = re.search(rf"\bmodule\s+{TOP}\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if module is None:
        raise ParseError(f"{path}: no module {TOP}")
    names = [name.strip() for name in module.group(1).split(",")]
    declared = {}
    for direction, msb, lsb, name in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", module.group(2), re.M):
        if msb:
            for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                declared[f"{name}[{bit}]"] = DIRECTIONS[direction]
        else:
            declared[name] = DIRECTIONS[direction]
    bases = {re.sub(r"\[\d+\]$", "", name) for name in declared}
    missing = [name for name in names if name not in bases]
    if missing or not declared:
        raise ParseError(f"{path}: ports without a declaration: {missing[:5]}")
    return declared


def read_bumps(path):
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    sources = config.get("power", {}).get("sources", {})
    for net in SUPPLY:
        if not sources.get(net):
            raise ParseError(f"{path}: no feed points of {net}")
    return sources


def clearances(path):
    """Widest spacing of a minimum-width wire to a wide shape, by routing layer."""
    text = re.sub(r"#[^\n]*", "", Path(path).read_text())
    found = {}
    for layer, body in re.findall(r"^LAYER (\w+)\s*\n(.*?)^END \1\b", text, re.M | re.S):
        if not re.search(r"TYPE ROUTING", body):
            continue
        values = [float(value) for value in re.findall(r"\bSPACING\s+([0-9.]+)", body)]
        values += [float(value) for value in re.findall(r"\bENDTOEND\s+([0-9.]+)", body)]
        values += [float(value) for value in
                   re.findall(r"EOLKEEPOUT\s+[0-9.]+\s+EXTENSION\s+[0-9.]+\s+[0-9.]+\s+([0-9.]+)", body)]
        table = re.search(r"SPACINGTABLE\s+PARALLELRUNLENGTH[^;]*?((?:\bWIDTH\s+[0-9.\s]+)+);", body)
        if table:
            values += [float(row.split()[1]) for row in re.findall(r"WIDTH\s+([0-9.\s]+)", table.group(1))]
        if values:
            found[layer] = max(values)
    if not all(layer in found for layer in SIGNAL_LAYERS):
        raise ParseError(f"{path}: no spacing rule for some of {SIGNAL_LAYERS}")
    return found


def gds_layers(path):
    """GDS layer and datatype of each metal's drawing, pins and labels."""
    text = Path(path).read_text()
    pairs = dict(re.findall(r"'([\w.]+) : (\d+/\d+)'", text))
    found = {}
    for layer in SIGNAL_LAYERS + MESH_LAYERS:
        for kind in ("", ".PIN", ".LABEL"):
            if layer + kind not in pairs:
                raise ParseError(f"{path}: no layer map entry {layer + kind}")
            found[layer + kind] = tuple(int(value) for value in pairs[layer + kind].split("/"))
    return found


def read_gds(path, layers, units):
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(TOP)
    if top is None:
        raise ParseError(f"{path}: no cell {TOP}")
    scale = layout.dbu * units
    pins, labels = {}, []
    for layer in SIGNAL_LAYERS + MESH_LAYERS:
        for kind in (".PIN", ".LABEL"):
            index = layout.find_layer(*layers[layer + kind])
            if index is None:
                continue
            for shape in top.shapes(index).each():
                if kind == ".PIN":
                    if not shape.is_box():
                        raise ParseError(f"{path}: {layer} pin shape is not a box")
                    box = shape.box
                    corners = [value * scale for value in (box.left, box.bottom, box.right, box.top)]
                    if any(abs(value - round(value)) > 1e-6 for value in corners):
                        raise ParseError(f"{path}: {layer} pin box off the DEF grid")
                    pins.setdefault(layer, []).append(tuple(round(value) for value in corners))
                elif shape.is_text():
                    text = shape.text
                    labels.append((layer, text.string, text.x * scale, text.y * scale))
    if not pins or not labels:
        raise ParseError(f"{path}: no pin shapes or labels")
    return layout, top, pins, labels


# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

def to_dbu(rect, units, owner, faults):
    values = [value * units for value in rect]
    if any(abs(value - round(value)) > 1e-6 for value in values):
        faults.append(f"{owner}: {rect} off the {1 / units} um grid")
    return tuple(round(value) for value in values)


def edge_regions(design, faults):
    """Spine band in y and centre channel in x, from the tile placements."""
    units = design["units"]
    width, height = (round(value * units) for value in TILE_SIZE)
    tiles = design["tiles"]
    if sorted(tiles) != list(range(TILES)):
        faults.append(f"tiles {sorted(tiles)} placed, {TILES} expected")
        return None
    south_top = max(tiles[index][1] + height for index in range(1, TILES, 2))
    north_bottom = min(tiles[index][1] for index in range(0, TILES, 2))
    column_1_right = max(tiles[index][0] + width for index in (2, 3))
    column_2_left = min(tiles[index][0] for index in (4, 5))
    spine = (south_top, north_bottom)
    channel = (column_1_right, column_2_left)
    print(f"spine y {spine[0] / units:.3f} to {spine[1] / units:.3f} um, "
          f"centre channel x {channel[0] / units:.3f} to {channel[1] / units:.3f} um")
    if abs(spine[1] - spine[0] - round(SPINE_HEIGHT * units)) > 1:
        faults.append(f"spine {(spine[1] - spine[0]) / units:.3f} um high, {SPINE_HEIGHT} in the specification")
    if abs(channel[1] - channel[0] - round(CHANNEL_WIDTH * units)) > 1:
        faults.append(f"centre channel {(channel[1] - channel[0]) / units:.3f} um wide, "
                      f"{CHANNEL_WIDTH} in the specification")
    return {"spine": spine, "channel": channel}


def check_edge(name, shapes, die, regions, faults):
    rule = next((rule for rule in EDGE_RULES if re.fullmatch(rule[0], name)), None)
    if rule is None:
        faults.append(f"pin {name}: no edge rule")
        return
    _, edge, span = rule
    low, high = regions[span]
    x0, y0, x1, y1 = die
    for layer, (a, b, c, d) in shapes:
        touches = {"west": a == x0, "east": c == x1, "south": b == y0}[edge]
        inside = low <= b and d <= high if edge in ("west", "east") else low <= a and c <= high
        if not touches or not inside:
            faults.append(f"pin {name}: {layer} shape ({a} {b} {c} {d}) not on the {edge} edge in the {span}")


def region_of(boxes):
    region = db.Region()
    for box in boxes:
        region.insert(box if isinstance(box, db.Box) else db.Box(*box))
    return region.merged()


def describe(region, units, limit=3):
    boxes = [polygon.bbox() for polygon in region.each()][:limit]
    return ", ".join(f"({box.left / units:.3f} {box.bottom / units:.3f} {box.right / units:.3f} "
                     f"{box.top / units:.3f})" for box in boxes)


def main():
    parser = argparse.ArgumentParser(description="Checks the eq_top abstract against the routed top.")
    parser.add_argument("--lef", required=True, help="abstract")
    parser.add_argument("--def", dest="def_file", required=True, help="routed top")
    parser.add_argument("--gds", required=True, help="layout with the tiles merged in")
    parser.add_argument("--netlist", required=True, help="final netlist")
    parser.add_argument("--bumps", required=True, help="feed points of the drop analysis")
    parser.add_argument("--tech-lef", required=True, help="technology LEF of the kit")
    parser.add_argument("--lyt", required=True, help="KLayout technology of the kit, for the GDS layer map")
    args = parser.parse_args()

    faults = []
    try:
        for path in (args.lef, args.def_file, args.gds, args.netlist, args.bumps, args.tech_lef, args.lyt):
            if not Path(path).is_file():
                raise ParseError(f"missing file {path}")
        lef = read_lef(args.lef)
        design = read_def(args.def_file)
        ports = read_ports(args.netlist)
        bumps = read_bumps(args.bumps)
        spacing = clearances(args.tech_lef)
        layers = gds_layers(args.lyt)
        layout, gds_top, gds_pins, gds_labels = read_gds(args.gds, layers, design["units"])
        check(lef, design, ports, bumps, spacing, layers, layout, gds_top, gds_pins, gds_labels, faults)
    except (OSError, ValueError, KeyError, IndexError, ParseError, tomllib.TOMLDecodeError) as error:
        faults.append(f"not read: {error}")
    for fault in faults:
        print(f"fault: {fault}")
    print(f"ABSTRACT {'FAIL' if faults else 'PASS'} {TOP}")
    sys.exit(1 if faults else 0)


def check(lef, design, ports, bumps, spacing, layers, layout, gds_top, gds_pins, gds_labels, faults):
    units = design["units"]
    die = design["die"]
    if lef["units"] is None or lef["macro"] != TOP or design["name"] != TOP:
        faults.append(f"abstract macro {lef['macro']}, design {design['name']}, units {lef['units']}")
        return
    if not lef["pins"] or not lef["obs"]:
        faults.append("abstract has no pins or no obstructions")

    # Outline
    size = to_dbu(lef["size"] or (0, 0), units, "SIZE", faults)
    origin = to_dbu(lef["origin"] or (0, 0), units, "ORIGIN", faults)
    if lef["size"] is None or lef["origin"] is None:
        faults.append("abstract has no SIZE or no ORIGIN")
    if (die[0], die[1]) != (0, 0) or origin != (0, 0):
        faults.append(f"die at ({die[0]} {die[1]}), abstract origin {origin}: both must be 0 0")
    if size != (die[2] - die[0], die[3] - die[1]):
        faults.append(f"SIZE {size[0] / units} x {size[1] / units} um, DIEAREA "
                      f"{(die[2] - die[0]) / units} x {(die[3] - die[1]) / units} um")
    if size != tuple(round(value * units) for value in DIE_SIZE):
        faults.append(f"SIZE {size[0] / units} x {size[1] / units} um, specification {DIE_SIZE}")
    if lef["class"] != "BLOCK":
        faults.append(f"CLASS {lef['class']}, BLOCK expected")
    print(f"outline {size[0] / units:.3f} x {size[1] / units:.3f} um")

    # Pins against the netlist and the DEF
    pins = {name: dict(pin, shapes=[(layer, to_dbu(rect, units, f"pin {name}", faults))
                                    for layer, rect in pin["shapes"]])
            for name, pin in lef["pins"].items()}
    signals = {name for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    for name in sorted(set(ports) - signals):
        faults.append(f"port {name} of the netlist is not a signal pin of the abstract")
    for name in sorted(signals - set(ports)):
        faults.append(f"pin {name} of the abstract is not a port of the netlist")
    for name in sorted(signals & set(ports)):
        if pins[name]["direction"] != ports[name]:
            faults.append(f"pin {name}: direction {pins[name]['direction']}, netlist {ports[name]}")
    for name in sorted(set(design["pins"]) - set(pins)):
        faults.append(f"pin {name} of the DEF is not in the abstract")
    regions = edge_regions(design, faults)
    for name in sorted(signals):
        shapes = pins[name]["shapes"]
        if not shapes:
            faults.append(f"pin {name} has no shape")
            continue
        if name in design["pins"] and sorted(shapes) != sorted(design["pins"][name]["shapes"]):
            faults.append(f"pin {name}: shapes {shapes} differ from the DEF's {design['pins'][name]['shapes']}")
        if regions:
            check_edge(name, shapes, die, regions, faults)

    # Supply pins against the special nets and the bumps
    special = {name: value for name, value in design["straps"].items() if name in SUPPLY}
    for net, use in SUPPLY.items():
        if net not in pins:
            faults.append(f"supply pin {net} missing")
            continue
        pin = pins[net]
        if pin["use"] != use or pin["direction"] != "INOUT":
            faults.append(f"pin {net}: USE {pin['use']} DIRECTION {pin['direction']}, {use} INOUT expected")
        if net not in special or special[net][0] != use:
            faults.append(f"no special net {net} with USE {use} in the DEF")
            continue
        straps = special[net][1]
        if not straps:
            faults.append(f"special net {net} has no M9 strap")
        if sorted(shapes for shapes in pin["shapes"]) != sorted(("M9", strap) for strap in straps):
            faults.append(f"pin {net}: {len(pin['shapes'])} shapes, not the {len(straps)} M9 straps of its net")
        if net in design["pins"] and sorted(pin["shapes"]) != sorted(design["pins"][net]["shapes"]):
            faults.append(f"pin {net}: shapes differ from the DEF pin")
        missed = []
        for point in bumps[net]:
            layer, x, y = point[0], round(point[1] * units), round(point[2] * units)
            if not any(shape_layer == layer and a <= x <= c and b <= y <= d
                       for shape_layer, (a, b, c, d) in pin["shapes"]):
                missed.append(f"{layer} ({point[1]} {point[2]})")
        for text in missed:
            faults.append(f"feed point of {net} at {text} lies on no {net} pin shape")
        print(f"supply {net}: {len(pin['shapes'])} M9 straps, {len(bumps[net])} feed points, {len(missed)} off")

    # Pin shapes and labels in the GDS
    owner = {}
    for name, pin in pins.items():
        for shape in pin["shapes"]:
            owner.setdefault(shape, []).append(name)
    gds_shapes = [(layer, box) for layer, boxes in gds_pins.items() for box in boxes]
    for shape in gds_shapes:
        if shape not in owner:
            faults.append(f"GDS pin box {shape} is no shape of an abstract pin")
    gds_set = set(gds_shapes)
    for name, pin in pins.items():
        for shape in pin["shapes"]:
            if shape not in gds_set:
                faults.append(f"pin {name}: {shape} is not a pin box of the GDS")
    labelled = set()
    for layer, text, x, y in gds_labels:
        on = [name for (shape_layer, (a, b, c, d)), names in owner.items()
              if shape_layer == layer and a <= x <= c and b <= y <= d for name in names]
        if text not in on:
            faults.append(f"GDS label {text} on {layer} at ({x / units:.4f} {y / units:.4f}) lies on no shape "
                          f"of pin {text}")
        else:
            labelled.add(text)
    for name in sorted(set(pins) - labelled):
        faults.append(f"pin {name} has no label in the GDS")
    print(f"pins: {len(signals)} signal, {len(pins) - len(signals)} supply; GDS {len(gds_shapes)} pin boxes, "
          f"{len(gds_labels)} labels")

    # Obstructions
    outline = db.Region(db.Box(0, 0, die[2], die[3]))
    obstructions = {}
    for layer, rect in lef["obs"]:
        obstructions.setdefault(layer, []).append(to_dbu(rect, units, f"OBS {layer}", faults))
    for layer in sorted(set(obstructions) - set(SIGNAL_LAYERS + MESH_LAYERS)):
        faults.append(f"obstruction on {layer}, not a routing layer of the top")
    drawing = {layer: layout.find_layer(*layers[layer]) for layer in SIGNAL_LAYERS}
    for layer in SIGNAL_LAYERS + MESH_LAYERS:
        blocked = region_of(obstructions.get(layer, []))
        if blocked.is_empty():
            faults.append(f"no obstruction on {layer}")
            continue
        layer_pins = [(name, box) for name, pin in pins.items() for shape_layer, box in pin["shapes"]
                      if shape_layer == layer]
        for name, box in layer_pins:
            if not (blocked & db.Region(db.Box(*box))).is_empty():
                faults.append(f"pin {name}: buried under the {layer} obstruction")
        if layer in MESH_LAYERS:
            open_area = outline - blocked - region_of(box for _, box in layer_pins)
            if not open_area.is_empty():
                faults.append(f"{layer}: {open_area.count()} areas open outside the supply pins, "
                              f"at {describe(open_area, units)}")
            continue
        # A cut-out is the pin grown by the layer's clearance. Layout metal in it
        # that touches no pin must stay covered.
        clearance = round(spacing[layer] * units)
        pin_region = region_of(box for _, box in layer_pins)
        cutouts = (region_of(db.Box(*box).enlarged(clearance) for _, box in layer_pins) & outline).merged()
        foreign = metal_in(layout, gds_top, drawing[layer], cutouts, units).not_interacting(pin_region)
        open_area = (outline - blocked).merged()
        for name, box in layer_pins:
            near = (db.Region(db.Box(*box).enlarged(clearance)) & outline & blocked) - foreign
            if not near.is_empty():
                faults.append(f"pin {name}: {layer} obstruction within {spacing[layer]} um, "
                              f"at {describe(near, units)}")
        extra = open_area - cutouts
        if not extra.is_empty():
            faults.append(f"{layer}: {extra.count()} areas open beyond the pin cut-outs, at {describe(extra, units)}")
        exposed = open_area & foreign
        if not exposed.is_empty():
            faults.append(f"{layer}: {exposed.count()} pieces of layout metal off the pins left open, "
                          f"at {describe(exposed, units)}")
        empty = open_area.not_interacting(pin_region)
        if not empty.is_empty():
            faults.append(f"{layer}: {empty.count()} cut-outs hold no pin, at {describe(empty, units)}")
        edge = outline - db.Region(db.Box(1, 1, die[2] - 1, die[3] - 1))
        inner = open_area.not_interacting(edge)
        if not inner.is_empty():
            faults.append(f"{layer}: {inner.count()} cut-outs do not reach the die edge, at {describe(inner, units)}")
        print(f"{layer}: {len(obstructions[layer])} obstructions, {open_area.count()} cut-outs, "
              f"clearance {spacing[layer]} um")


if __name__ == "__main__":
    main()
