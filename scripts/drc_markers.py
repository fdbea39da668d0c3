#!/usr/bin/env python3
# =============================================================================
# drc_markers.py
# Sign-off DRC markers by rule, window and place
# =============================================================================

# Usage: drc_markers.py --drc DIR --def FINAL.def --tech-lef TECH.lef --lef LEF...
#                       [--tile-def TILE.def [--tile-drc TILE_DIR]]
# DIR is one level's drc folder of a sign-off run, with the run's report.json
# one folder above it. TILE_DIR is the tile's, by default the drc folder beside
# the folder of TILE.def. A window report without markers counts zero when the
# report is whole, and is placed by its GDS clip, so it needs klayout.db.
import argparse
import json
import math
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

import defread

BUCKET_UM    = 2.0
CLASSES      = ("power", "cell", "tile", "signal", "other")
TILE_CLASSES = ("power", "cell", "signal", "other")
TRACE_CAUSES = ("traced", "left out", "not sampled", "not found")
SUPPLIES     = ("VDD", "VSS")
MARKER_GRID  = 4000  # markers are kept in quarter nanometres, the GDS grid
WINDOW_UM    = 10.0
REACH_UM     = 2.0   # farthest a window's marker may lie outside its cell
NEAR         = 4     # 1 nm in the marker grid

FRONT_END_LAYERS = {"WELL", "NWELL", "FIN", "GATE", "GCUT", "ACTIVE", "SDT", "NSELECT", "PSELECT",
                    "SLVT", "LVT", "SRAM", "SRAMDRC", "LISD", "LIG"}
CELL_LAYERS      = FRONT_END_LAYERS | {"M1", "V0"}
ROUTING_LAYER    = re.compile(r"^[MV]\d$")
ORIENTATIONS     = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
WINDOW_FILE      = re.compile(r"^window(\d+)\.(lyrdb|gds)$")
WIRING_STARTS    = ("ROUTED", "FIXED", "COVER", "NOSHIELD")


class Failure(Exception):
    pass


# =============================================================================
# Geometry
# =============================================================================

def orient(x, y, orientation):
    """Point of a shape turned by a DEF orientation about its origin."""
    return {"N": (x, y), "S": (-x, -y), "FN": (-x, y), "FS": (x, -y),
            "E": (y, -x), "W": (-y, x), "FE": (y, x), "FW": (-y, -x)}[orientation]


def turned(rect, orientation):
    x1, y1 = orient(rect[0], rect[1], orientation)
    x2, y2 = orient(rect[2], rect[3], orientation)
    return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


def touches(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


class Index:
    """Boxes in buckets of BUCKET_UM, by key (a layer name or a group)."""

    def __init__(self, units):
        self.size = round(BUCKET_UM * units)
        self.buckets = {}

    def add(self, key, rect, value):
        size = self.size
        for column in range(int(rect[0] // size), int(rect[2] // size) + 1):
            for row in range(int(rect[1] // size), int(rect[3] // size) + 1):
                self.buckets.setdefault((key, column, row), []).append((rect, value))

    def find(self, key, rect):
        size = self.size
        for column in range(int(rect[0] // size), int(rect[2] // size) + 1):
            for row in range(int(rect[1] // size), int(rect[3] // size) + 1):
                for box, value in self.buckets.get((key, column, row), ()):
                    if touches(box, rect):
                        yield box, value


# =============================================================================
# LEF
# =============================================================================

def read_tech_lef(path, units):
    """Default routing widths and the fixed vias of the technology LEF."""
    widths = {}
    vias = {}
    with open(path) as handle:
        lines = handle.read().splitlines()
    layer = None
    via = None
    via_layer = None
    for line in lines:
        words = line.split("#")[0].replace(";", " ; ").split()
        if not words:
            continue
        if words[0] == "LAYER" and via is None and len(words) >= 2 and words[-1] != ";":
            layer = words[1]
        elif words[0] == "END" and layer is not None and words[1:2] == [layer]:
            layer = None
        elif layer is not None and words[0] == "WIDTH" and len(words) == 3 and words[2] == ";":
            widths.setdefault(layer, round(float(words[1]) * units))
        elif words[0] == "VIA" and len(words) >= 2:
            via = words[1]
            vias[via] = []
        elif via is not None and words[0] == "LAYER":
            via_layer = words[1]
        elif via is not None and words[0] == "RECT":
            values = [round(float(word) * units) for word in words[1:5]]
            vias[via].append((via_layer, tuple(values)))
        elif via is not None and words[0] == "END" and words[1:2] == [via]:
            if not vias[via]:
                raise Failure(f"{path}: via {via} has no shapes")
            via = None
    if not widths or not vias:
        raise Failure(f"{path}: no routing widths or no vias")
    return widths, vias


# =============================================================================
# DEF
# =============================================================================

def cell_layers(paths):
    """Layers that each macro of the LEFs draws on, in pins or obstructions."""
    layers = {}
    for path in paths:
        with open(path) as handle:
            name = None
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                    layers[name] = set()
                elif name is not None and len(words) >= 2 and words[0] == "LAYER":
                    layers[name].add(words[1].upper())
    return layers


def section(text, name, path):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}\b", text, re.S | re.M)
    if match is None:
        raise Failure(f"{path}: no {name} section")
    return [statement.split() for statement in match.group(1).split(";") if statement.split()]


def point(words, index, last):
    """( x y [ext] ) at words[index]; returns the point, the extension and the next index."""
    end = words.index(")", index)
    values = words[index + 1:end]
    if len(values) not in (2, 3):
        raise Failure(f"point {' '.join(words[index:end + 1])}")
    x = last[0] if values[0] == "*" else int(values[0])
    y = last[1] if values[1] == "*" else int(values[1])
    extension = int(values[2]) if len(values) == 3 else None
    return (x, y), extension, end + 1


class Layout:
    """Shapes of one routed DEF: supply and signal wiring, cells and blocks."""

    def __init__(self, path, tech_lef, lefs):
        with open(path) as handle:
            text = handle.read()
        units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
        die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
        if units is None or die is None:
            raise Failure(f"{path}: no UNITS or DIEAREA")
        self.path = path
        self.units = int(units.group(1))
        self.die = tuple(int(value) for value in die.groups())
        self.widths, self.vias = read_tech_lef(tech_lef, self.units)
        self.via_cuts = {name: sum(1 for layer, _ in shapes if layer.startswith("V"))
                         for name, shapes in self.vias.items()}
        self.cuts = {}
        self.arrays = {}
        self.supply_vias = []
        self.shapes = Index(self.units)
        self.cells = Index(self.units)
        self.blocks = []
        self.rules = {}

        macros = defread.lef_macros(lefs)
        self.macro_layers = cell_layers(lefs)
        if re.search(r"^VIAS\s+\d+", text, re.M):
            for words in section(text, "VIAS", path):
                self.read_via(words)
        if re.search(r"^NONDEFAULTRULES\s+\d+", text, re.M):
            for words in section(text, "NONDEFAULTRULES", path):
                self.read_rule(words)
        for words in section(text, "COMPONENTS", path):
            self.read_component(words, macros)
        for words in section(text, "PINS", path):
            self.read_pin(words)
        for words in section(text, "SPECIALNETS", path):
            self.read_net(words, special=True)
        for words in section(text, "NETS", path):
            self.read_net(words, special=False)

    # VIAS, generated from a rule or given as rectangles
    def read_via(self, words):
        if words[0] != "-":
            raise Failure(f"{self.path}: via statement {' '.join(words[:4])}")
        name = words[1]
        fields = {}
        shapes = []
        index = 2
        while index < len(words):
            if words[index] != "+":
                raise Failure(f"{self.path}: via {name} at {words[index]}")
            key = words[index + 1]
            end = index + 2
            while end < len(words) and words[end] != "+":
                end += 1
            values = words[index + 2:end]
            if key == "RECT":
                numbers = [int(value) for value in values[1:] if value not in ("(", ")")]
                shapes.append((values[0], tuple(numbers)))
            elif key == "POLYGON":
                numbers = [int(value) for value in values[1:] if value not in ("(", ")")]
                shapes.append((values[0], (min(numbers[0::2]), min(numbers[1::2]),
                                           max(numbers[0::2]), max(numbers[1::2]))))
            else:
                fields[key] = values
            index = end
        cuts = sum(1 for layer, _ in shapes if layer.startswith("V"))
        if "CUTSIZE" in fields:
            shapes = self.generated_via(name, fields)
            rows, columns = (int(value) for value in fields.get("ROWCOL", ("1", "1")))
            cuts = rows * columns
        if not shapes:
            raise Failure(f"{self.path}: via {name} has no shapes")
        self.vias[name] = shapes
        self.via_cuts[name] = cuts

    def generated_via(self, name, fields):
        try:
            cut_x, cut_y = (int(value) for value in fields["CUTSIZE"])
            bottom, cut, top = fields["LAYERS"]
            space_x, space_y = (int(value) for value in fields["CUTSPACING"])
            enclosure = [int(value) for value in fields["ENCLOSURE"]]
            rows, columns = (int(value) for value in fields.get("ROWCOL", ("1", "1")))
            origin_x, origin_y = (int(value) for value in fields.get("ORIGIN", ("0", "0")))
            offset = [int(value) for value in fields.get("OFFSET", ("0", "0", "0", "0"))]
        except (KeyError, ValueError) as error:
            raise Failure(f"{self.path}: via {name}: {error}")
        half_x = (columns * cut_x + (columns - 1) * space_x) / 2
        half_y = (rows * cut_y + (rows - 1) * space_y) / 2
        array = (origin_x - half_x, origin_y - half_y, origin_x + half_x, origin_y + half_y)
        self.arrays[name] = (array[0], array[1], cut_x, cut_y, space_x, space_y, rows, columns)
        shapes = [(cut, array)]
        for layer, (grow_x, grow_y), (shift_x, shift_y) in ((bottom, enclosure[0:2], offset[0:2]),
                                                           (top, enclosure[2:4], offset[2:4])):
            shapes.append((layer, (array[0] - grow_x + shift_x, array[1] - grow_y + shift_y,
                                   array[2] + grow_x + shift_x, array[3] + grow_y + shift_y)))
        return shapes

    def read_rule(self, words):
        widths = {}
        for index, word in enumerate(words):
            if word == "LAYER" and words[index + 2] == "WIDTH":
                widths[words[index + 1]] = int(words[index + 3])
        self.rules[words[1]] = widths

    def read_component(self, words, macros):
        if words[0] != "-":
            raise Failure(f"{self.path}: component statement {' '.join(words[:4])}")
        name, master = words[1], words[2]
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
                break
        else:
            return
        if master not in macros:
            raise Failure(f"{self.path}: no LEF gives the size of {master} ({name})")
        x, y = int(words[index + 2]), int(words[index + 3])
        orientation = words[index + 5]
        width, height = (round(value * self.units) for value in macros[master]["size"])
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        outline = (x, y, x + width, y + height)
        if macros[master]["class"].startswith("BLOCK"):
            self.blocks.append((name.replace("\\", ""), outline, orientation))
        else:
            self.cells.add("cell", outline, master)

    def kind(self, net, use):
        return "power" if net in SUPPLIES or use in ("POWER", "GROUND") else "signal"

    def read_pin(self, words):
        if words[0] != "-":
            raise Failure(f"{self.path}: pin statement {' '.join(words[:4])}")
        net = words[words.index("NET") + 1] if "NET" in words else words[1]
        use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
        kind = self.kind(net, use)
        pending = []
        for index, word in enumerate(words):
            if word == "LAYER" and words[index - 1] == "+":
                start = words.index("(", index)
                numbers = [int(words[start + offset]) for offset in (1, 2, 5, 6)]
                pending.append((words[index + 1], tuple(numbers)))
            elif word == "POLYGON" and words[index - 1] == "+":
                raise Failure(f"{self.path}: pin {words[1]} has a polygon")
            elif word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
                x, y, orientation = int(words[index + 2]), int(words[index + 3]), words[index + 5]
                if orientation not in ORIENTATIONS:
                    raise Failure(f"{self.path}: pin {words[1]} has orientation {orientation}")
                for layer, rect in pending:
                    box = turned(rect, orientation)
                    self.shapes.add(layer, (x + box[0], y + box[1], x + box[2], y + box[3]), kind)
                pending = []

    # Wiring of one net, regular or special
    def read_net(self, words, special):
        if words[0] != "-":
            raise Failure(f"{self.path}: net statement {' '.join(words[:4])}")
        net = words[1]
        use = "SIGNAL"
        rule = {}
        for index in range(len(words) - 2):
            if words[index] == "+" and words[index + 1] == "USE":
                use = words[index + 2]
            elif words[index] == "+" and words[index + 1] == "NONDEFAULTRULE":
                if words[index + 2] not in self.rules:
                    raise Failure(f"{self.path}: net {net} names an unknown rule {words[index + 2]}")
                rule = self.rules[words[index + 2]]
        kind = self.kind(net, use)
        index = 2
        while index < len(words):
            if words[index] != "+":
                index += 1
                continue
            key = words[index + 1] if index + 1 < len(words) else ""
            if key in WIRING_STARTS:
                index = self.read_path(words, index + 2, special, kind, rule)
            elif key == "SHIELD":
                index = self.read_path(words, index + 3, special, kind, rule)
            elif key == "RECT" and special:
                numbers = [int(value) for value in words[index + 3:index + 11] if value not in ("(", ")")]
                self.shapes.add(words[index + 2], tuple(numbers), kind)
                index += 11
            elif key in ("POLYGON", "VIA") and special:
                raise Failure(f"{self.path}: net {net} has special {key} wiring, which is not read")
            else:
                index += 2

    def read_path(self, words, index, special, kind, rule):
        layer = words[index]
        index += 1
        width = None
        if special:
            width = int(words[index])
            index += 1
        last = None
        last_extension = None
        while index < len(words):
            word = words[index]
            if word == "NEW":
                layer = words[index + 1]
                index += 2
                if special:
                    width = int(words[index])
                    index += 1
                last = None
                continue
            if word == "+":
                following = words[index + 1] if index + 1 < len(words) else ""
                if following in ("SHAPE", "STYLE", "MASK"):
                    index += 3
                    continue
                return index
            if word == "(":
                here, extension, index = point(words, index, last)
                wire_width = width if special else rule.get(layer, self.widths.get(layer))
                if wire_width is None:
                    raise Failure(f"{self.path}: no width for layer {layer}")
                if last is not None:
                    self.add_wire(layer, last, here, wire_width, (last_extension, extension), kind)
                last, last_extension = here, extension
            elif word == "RECT":
                if last is None or words[index + 1] != "(":
                    raise Failure(f"{self.path}: RECT without a point in {' '.join(words[:2])}")
                numbers = [int(value) for value in words[index + 2:index + 6]]
                self.shapes.add(layer, (last[0] + numbers[0], last[1] + numbers[1],
                                        last[0] + numbers[2], last[1] + numbers[3]), kind)
                index += 7
            elif word == "VIRTUAL":
                last, _, index = point(words, index + 1, last)
                last_extension = None
            elif word == "TAPER":
                index += 1
            elif word in ("TAPERRULE", "STYLE", "MASK"):
                index += 2
            elif word in self.vias:
                if last is None:
                    raise Failure(f"{self.path}: via {word} without a point")
                orientation = "N"
                if index + 1 < len(words) and words[index + 1] in ORIENTATIONS:
                    orientation = words[index + 1]
                    index += 1
                metals = []
                cut_layer = [via_layer for via_layer, _ in self.vias[word] if via_layer.startswith("V")][0]
                self.cuts[(cut_layer, kind)] = self.cuts.get((cut_layer, kind), 0) + self.via_cuts[word]
                if kind == "power":
                    self.supply_vias.append((cut_layer, word, last, orientation))
                for via_layer, rect in self.vias[word]:
                    box = turned(rect, orientation)
                    self.shapes.add(via_layer, (last[0] + box[0], last[1] + box[1],
                                                last[0] + box[2], last[1] + box[3]), kind)
                    if via_layer.startswith("M") and via_layer not in metals:
                        metals.append(via_layer)
                # A path goes on in the via's other metal
                others = [metal for metal in metals if metal != layer]
                if len(others) == 1 and layer in metals:
                    layer = others[0]
                index += 1
            else:
                raise Failure(f"{self.path}: unknown word {word} in the wiring of {words[1]}")
        return index

    def add_wire(self, layer, start, end, width, extensions, kind):
        if start[0] != end[0] and start[1] != end[1]:
            raise Failure(f"{self.path}: diagonal wire on {layer} from {start} to {end}")
        half = width / 2
        start_extension, end_extension = (half if value is None else value for value in extensions)
        along = 0 if start[1] == end[1] else 1
        across = 1 - along
        (low, low_extension), (high, high_extension) = sorted(
            ((start, start_extension), (end, end_extension)), key=lambda pair: pair[0][along])
        lower = [0, 0]
        upper = [0, 0]
        lower[along] = low[along] - low_extension
        upper[along] = high[along] + high_extension
        lower[across] = low[across] - half
        upper[across] = low[across] + half
        self.shapes.add(layer, (lower[0], lower[1], upper[0], upper[1]), kind)

    def cut_boxes(self, name, at, orientation):
        """Every cut of one placed via."""
        if name in self.arrays:
            left, bottom, cut_x, cut_y, space_x, space_y, rows, columns = self.arrays[name]
            cuts = [(left + column * (cut_x + space_x), bottom + row * (cut_y + space_y),
                     left + column * (cut_x + space_x) + cut_x, bottom + row * (cut_y + space_y) + cut_y)
                    for row in range(rows) for column in range(columns)]
        else:
            cuts = [rect for layer, rect in self.vias[name] if layer.startswith("V")]
        boxes = []
        for rect in cuts:
            box = turned(rect, orientation)
            boxes.append((at[0] + box[0], at[1] + box[1], at[0] + box[2], at[1] + box[3]))
        return boxes

    # Place of one marker box, in layout units
    def place(self, box, layers):
        # Wiring is looked up on the rule's first layer alone, the one whose
        # shapes the deck flags, so a tile's cut under a via landing of the
        # top is not taken for the top's mesh.
        routing = layers[:1] if ROUTING_LAYER.match(layers[0]) else []
        for _, master in self.cells.find("cell", box):
            if (CELL_LAYERS | self.macro_layers[master]) & set(layers):
                return "cell"
        kinds = {kind for layer in routing for _, kind in self.shapes.find(layer, box)}
        if "power" in kinds:
            return "power"
        if "signal" in kinds:
            return "signal"
        for _, outline, _ in self.blocks:
            if touches(outline, box):
                return "tile"
        return "other"


# =============================================================================
# Sign-off DRC output
# =============================================================================

def grid(value):
    return int(round(float(value) * MARKER_GRID))


def rule_name(name, description):
    """Rule of a deck output or a report category, as violations.txt names it."""
    name = name.strip()
    if not name:
        return description.split(" : ")[0].strip()
    if " : " in name:
        head = name.split(" : ")[0].strip()
        half = len(head) // 2
        return head[:half] if head[:half] == head[half:] else head
    return name


def read_report(drc):
    path = os.path.join(os.path.dirname(os.path.abspath(drc)), "report.json")
    with open(path) as handle:
        try:
            report = json.load(handle)
        except json.JSONDecodeError as error:
            raise Failure(f"{path}: {error}")
    check = report.get("checks", {}).get("drc")
    if not isinstance(check, dict) or check.get("status") not in ("pass", "fail"):
        raise Failure(f"{path}: the drc check did not run")
    figures = check.get("figures", {})
    counts = {}
    for name in ("drc_stock_markers", "drc_violations"):
        value = figures.get(name, {}).get("value")
        if not isinstance(value, int):
            raise Failure(f"{path}: no figure {name}")
        counts[name] = value
    notes = check.get("notes", [])
    windows = None
    for note in notes:
        match = re.search(r"ran on (\d+) of the die's (\d+) windows", note)
        if match:
            windows = (int(match.group(1)), int(match.group(2)))
    if windows is None:
        raise Failure(f"{path}: no note of the windows the deck ran on")
    rules_run = None
    for item in check.get("items", []):
        match = re.search(r"\bran (\d+) rules\b", str(item.get("text", "")))
        if item.get("name") == "deck" and match:
            rules_run = int(match.group(1))
    return {"version": report.get("version"), "name": report.get("name"), "notes": notes,
            "counts": counts, "windows": windows, "rules_run": rules_run}


def read_markers(path):
    markers = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            try:
                if len(words) != 5:
                    raise ValueError
                box = tuple(grid(word) for word in words[1:])
            except ValueError:
                raise Failure(f"{path}:{number}: not a marker line: {line.rstrip()[:80]!r}")
            if box[2] < box[0] or box[3] < box[1]:
                raise Failure(f"{path}:{number}: box corners out of order")
            markers.append((words[0], box))
    return markers


def category_rules(element, parent, rules):
    for category in element.findall("category"):
        name = category.findtext("name", default="")
        description = category.findtext("description", default="")
        full = f"{parent}.{name}" if parent else name
        rules[full] = rule_name(name, description)
        nested = category.find("categories")
        if nested is not None:
            category_rules(nested, full, rules)


def read_window(path):
    """Distinct (rule, box) markers of one window report, their extents and its categories."""
    try:
        root = ElementTree.parse(path).getroot()
    except ElementTree.ParseError as error:
        raise Failure(f"{path}: {error}")
    if root.tag != "report-database":
        raise Failure(f"{path}: a {root.tag} file, not a marker database")
    categories = root.find("categories")
    items = root.find("items")
    if categories is None or items is None:
        raise Failure(f"{path}: no categories or items")
    rules = {}
    category_rules(categories, "", rules)
    found = set()
    extents = None
    for item in items.findall("item"):
        reference = (item.findtext("category") or "").strip()
        if len(reference) >= 2 and reference[0] == reference[-1] == "'":
            reference = reference[1:-1]
        if reference not in rules:
            raise Failure(f"{path}: item of an unknown category {reference[:60]!r}")
        numbers = []
        for value in item.iter("value"):
            _, _, shape = (value.text or "").partition(":")
            numbers += re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", shape)
        if len(numbers) < 4 or len(numbers) % 2:
            raise Failure(f"{path}: item of {reference[:40]!r} has no shape")
        xs = [grid(value) for value in numbers[0::2]]
        ys = [grid(value) for value in numbers[1::2]]
        box = (min(xs), min(ys), max(xs), max(ys))
        found.add((rules[reference], box))
        extents = box if extents is None else (min(extents[0], box[0]), min(extents[1], box[1]),
                                               max(extents[2], box[2]), max(extents[3], box[3]))
    if extents is None and len(items):
        raise Failure(f"{path}: {len(items)} elements in items, none of them a marker")
    return found, extents, {"top": (root.findtext("top-cell") or "").strip(), "categories": len(rules)}


def clip_centres(path):
    """Centres of the shapes of a flat window clip, doubled, in the marker grid."""
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Failure(f"{path}: {str(error).splitlines()[0]}")
    tops = layout.top_cells()
    if len(tops) != 1 or layout.cells() != 1:
        raise Failure(f"{path}: {len(tops)} top cells and {layout.cells()} cells, not one flat clip")
    scale = layout.dbu * MARKER_GRID
    if abs(scale - round(scale)) > 1e-9:
        raise Failure(f"{path}: database unit {layout.dbu} um is not a whole number of marker grid steps")
    scale = round(scale)
    centres = []
    for index in layout.layer_indexes():
        for shape in tops[0].shapes(index).each():
            box = shape.bbox()
            centres.append(((box.left + box.right) * scale, (box.bottom + box.top) * scale))
    if not centres:
        raise Failure(f"{path}: no shapes")
    return centres


def finished(path):
    with open(path) as handle:
        return "DECK FINISHED" in (line.strip() for line in handle)


def read_windows(drc, report):
    """Window reports by number; a report without markers is placed by its GDS clip."""
    numbers = {"lyrdb": set(), "gds": set()}
    for name in os.listdir(drc):
        match = WINDOW_FILE.match(name)
        if match:
            numbers[match.group(2)].add(int(match.group(1)))
    count = len(numbers["lyrdb"])
    if count == 0:
        raise Failure(f"{drc}: no window reports")
    if numbers["lyrdb"] != set(range(count)) or numbers["gds"] != numbers["lyrdb"]:
        missing = sorted((set(range(count)) | numbers["gds"]) - numbers["lyrdb"])
        raise Failure(f"{drc}: window reports missing for {missing[:10]}")
    windows = {}
    for number in range(count):
        name = os.path.join(drc, f"window{number}")
        found, extents, head = read_window(name + ".lyrdb")
        clip = None
        if extents is None:
            # An empty marker list is taken as a clean window only when the
            # report is whole: it names the level, holds a category for each
            # rule that the sign-off says ran, and the deck printed its last line.
            if head["top"] != report["name"]:
                raise Failure(f"{name}.lyrdb: no markers, and top cell {head['top']!r}, not {report['name']!r}")
            if report["rules_run"] is None:
                raise Failure(f"{name}.lyrdb: no markers, and the report does not say how many rules ran")
            if head["categories"] != report["rules_run"]:
                raise Failure(f"{name}.lyrdb: no markers, and {head['categories']} categories where "
                              f"{report['rules_run']} rules ran")
            if not finished(name + ".log"):
                raise Failure(f"{name}.log: no markers, and the deck did not print DECK FINISHED")
            clip = clip_centres(name + ".gds")
        windows[number] = (found, extents, clip)
    return windows


def literals(arguments):
    """Arguments of a Ruby call given as string literals; adjacent ones join."""
    values = []
    joined = False
    current = None
    for match in re.finditer(r'"((?:[^"\\]|\\.)*)"|\'((?:[^\'\\]|\\.)*)\'|(,)|(\S)', arguments):
        literal, quoted, comma, other = match.groups()
        if comma:
            values.append(current)
            current = None
        elif other:
            return None, False
        else:
            text = literal if literal is not None else quoted
            if current is not None:
                joined = True
            current = text if current is None else current + text
    values.append(current)
    return values, joined


def read_deck(path):
    """Text and quirks of every rule output by the deck."""
    rules = {}
    with open(path) as handle:
        lines = handle.read().splitlines()
    for number, line in enumerate(lines, 1):
        if line.lstrip().startswith("#") or ".output(" not in line:
            continue
        expression, _, rest = line.partition(".output(")
        arguments = rest.rstrip()
        if not arguments.endswith(")"):
            raise Failure(f"{path}:{number}: output call not closed on its line")
        values, joined = literals(arguments[:-1])
        if not values or values[0] is None:
            raise Failure(f"{path}:{number}: output without a rule name")
        name = values[0]
        description = values[1] if len(values) > 1 and values[1] is not None else ""
        rule = rule_name(name, description)
        quirks = []
        if not name.strip():
            quirks.append("blank name")
        if joined:
            quirks.append("name and text joined")
            description = name[len(rule):]
        head, separator, text = description.partition(" : ")
        if not separator:
            text = f"check {expression.strip()}"
        elif head.strip() != rule:
            text = description
            quirks.append(f"text headed {head.strip()}")
        entry = rules.setdefault(rule, {"texts": [], "quirks": [], "lines": []})
        if text.strip() not in entry["texts"]:
            entry["texts"].append(text.strip())
        entry["quirks"] += [quirk for quirk in quirks if quirk not in entry["quirks"]]
        entry["lines"].append(number)
    if not rules:
        raise Failure(f"{path}: no output calls")
    return rules


# =============================================================================
# Window grid
# =============================================================================

class Grid:
    """Cells of at most WINDOW_UM over one die, and the cell of each window run."""

    def __init__(self, layout, report, windows, name):
        if MARKER_GRID % layout.units:
            raise Failure(f"{layout.path}: {layout.units} units a micron do not divide the marker grid")
        scale = MARKER_GRID // layout.units
        self.origin = (layout.die[0] * scale, layout.die[1] * scale)
        self.size = ((layout.die[2] - layout.die[0]) * scale, (layout.die[3] - layout.die[1]) * scale)
        self.shape = tuple(math.ceil(size / (WINDOW_UM * MARKER_GRID)) for size in self.size)
        if self.shape[0] * self.shape[1] != report["windows"][1]:
            raise Failure(f"{name}: a grid of {self.shape[0]} x {self.shape[1]} windows of at most {WINDOW_UM} um, "
                          f"the report notes {report['windows'][1]}")
        self.cells = {}
        self.reach = 0
        self.clipped = []
        owners = {}

        # A window report also holds markers of a margin round its cell, so the
        # window is put on the cell under the centre of its markers.
        for number, (_, extents, clip) in windows.items():
            if extents is None:
                cell = self.clip_cell(clip, f"{name}: window{number}")
                self.clipped.append(number)
            else:
                cell = self.cell_at((extents[0] + extents[2], extents[1] + extents[3]))
            if not all(0 <= cell[axis] < self.shape[axis] for axis in (0, 1)):
                raise Failure(f"{name}: window{number} lies off the die")
            if cell in owners:
                raise Failure(f"{name}: window{number} and window{owners[cell]} fall on the same cell {cell}")
            if extents is not None:
                low, high = self.bounds(cell)
                reach = max(max(low[axis] - extents[axis], extents[axis + 2] - high[axis]) for axis in (0, 1))
                if reach > REACH_UM * MARKER_GRID:
                    raise Failure(f"{name}: markers of window{number} reach {reach / MARKER_GRID:.3f} um "
                                  "past its cell")
                self.reach = max(self.reach, reach)
            owners[cell] = number
            self.cells[number] = cell
        self.run = set(owners)

    def cell_at(self, doubled):
        """Cell under a point given at twice its coordinates."""
        return tuple((doubled[axis] - 2 * self.origin[axis]) * self.shape[axis] // (2 * self.size[axis])
                     for axis in (0, 1))

    def clip_cell(self, centres, label):
        # A clip keeps whole shapes that touch its area, and a few lie well
        # outside it, so the cell that holds most shape centres is taken rather
        # than the clip's extent. In the sign-off runs of release 1.1 every
        # window held at least 60% of them on the cell of its markers.
        counts = {}
        for point in centres:
            cell = self.cell_at(point)
            counts[cell] = counts.get(cell, 0) + 1
        cell = max(counts, key=lambda key: (counts[key], key))
        if 2 * counts[cell] <= len(centres):
            raise Failure(f"{label} has no markers, and no cell holds most of its clip's shapes "
                          f"(at most {counts[cell] / len(centres):.0%})")
        return cell

    def bounds(self, cell):
        low = tuple(self.origin[axis] + cell[axis] * self.size[axis] / self.shape[axis] for axis in (0, 1))
        high = tuple(self.origin[axis] + (cell[axis] + 1) * self.size[axis] / self.shape[axis] for axis in (0, 1))
        return low, high

    def touched(self, box):
        """Cells that a marker box touches, edges included, in whole numbers."""
        spans = []
        for axis in (0, 1):
            count, size = self.shape[axis], self.size[axis]
            low = (box[axis] - self.origin[axis]) * count
            high = (box[axis + 2] - self.origin[axis]) * count
            spans.append([index for index in range(max(0, low // size - 1), min(count - 1, high // size) + 1)
                          if index * size <= high and low <= (index + 1) * size])
        return {(column, row) for column in spans[0] for row in spans[1]}

    def cell_size(self):
        return tuple(self.size[axis] / self.shape[axis] / MARKER_GRID for axis in (0, 1))


# =============================================================================
# Report
# =============================================================================

def ranges(numbers):
    numbers = sorted(numbers)
    spans = []
    for number in numbers:
        if spans and number == spans[-1][1] + 1:
            spans[-1][1] = number
        else:
            spans.append([number, number])
    return ", ".join(str(low) if low == high else f"{low}-{high}" for low, high in spans)


def to_layout(box, units):
    return tuple(value * units / MARKER_GRID for value in box)


def into_block(box, outline, orientation, width, height):
    """Box of the top in the coordinates of a block placed at outline."""
    inverse = {"E": "W", "W": "E"}.get(orientation, orientation)
    corner = turned((0, 0, width, height), orientation)
    shifted = (box[0] - outline[0] + corner[0], box[1] - outline[1] + corner[1],
               box[2] - outline[0] + corner[0], box[3] - outline[1] + corner[1])
    return turned(shifted, inverse)


def rule_layers(rule):
    layers = []
    for word in rule.split("."):
        if word.upper() in FRONT_END_LAYERS or ROUTING_LAYER.match(word.upper()):
            layers.append(word.upper())
        else:
            break
    if not layers:
        raise Failure(f"rule {rule}: no layer in its name")
    return layers


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    lines = []
    for row in [header] + rows:
        cells = [value.ljust(width) if isinstance(value, str) else str(value).rjust(width)
                 for value, width in zip(row, widths)]
        lines.append("  ".join(cells).rstrip())
    return lines


def read_run(drc):
    """Report, listed markers and window reports of one drc folder, held to each other."""
    report = read_report(drc)
    markers = read_markers(os.path.join(drc, "violations.txt"))
    windows = read_windows(drc, report)
    expected = report["counts"]["drc_stock_markers"] + report["counts"]["drc_violations"]
    if len(markers) != expected:
        raise Failure(f"violations.txt holds {len(markers)} markers, the report counts {expected}")
    if report["windows"][0] != len(windows):
        raise Failure(f"{len(windows)} window reports, the report notes {report['windows'][0]}")
    seen_in = {}
    for number, (found, _, _) in windows.items():
        for key in found:
            seen_in.setdefault(key, set()).add(number)
    lost = [key for key in markers if key not in seen_in]
    if lost:
        raise Failure(f"{len(lost)} markers of violations.txt are in no window report, first {lost[0][0]} "
                      f"at {[value / MARKER_GRID for value in lost[0][1]]}")
    return report, markers, windows, seen_in


def read_inputs(arguments):
    report, markers, windows, seen_in = read_run(arguments.drc)
    deck = read_deck(os.path.join(arguments.drc, "deck.drc"))
    for rule in {rule for rule, _ in markers}:
        if rule not in deck:
            raise Failure(f"rule {rule} of violations.txt is not output by the deck")

    layout = Layout(arguments.def_path, arguments.tech_lef, arguments.lef)
    grid = Grid(layout, report, windows, "window reports")
    tile = tile_run = None
    if arguments.tile_def:
        tile = Layout(arguments.tile_def, arguments.tech_lef, arguments.lef)
        if not layout.blocks:
            raise Failure(f"{arguments.def_path}: --tile-def given, but the layout places no block")
        tile_drc = arguments.tile_drc or os.path.join(os.path.dirname(os.path.dirname(
            os.path.abspath(arguments.tile_def))), "drc")
        try:
            tile_report, tile_markers, tile_windows, tile_seen = read_run(tile_drc)
        except Failure as error:
            raise Failure(f"tile {tile_drc}: {error}")
        tile_run = (tile_markers, tile_seen, Grid(tile, tile_report, tile_windows, f"tile {tile_drc}"), tile_drc)
    return report, markers, windows, seen_in, deck, layout, grid, tile, tile_run


def classify(markers, layers, layout, tile):
    counts = {}
    inside = {}
    in_blocks = []
    for rule, box in markers:
        top_box = to_layout(box, layout.units)
        place = layout.place(top_box, layers[rule])
        counts.setdefault(rule, dict.fromkeys(CLASSES, 0))[place] += 1
        if place == "tile":
            in_blocks.append((rule, box))
        if place != "tile" or tile is None:
            continue
        name, outline, orientation = next(block for block in layout.blocks if touches(block[1], top_box))
        scale = tile.units / layout.units
        width, height = tile.die[2] - tile.die[0], tile.die[3] - tile.die[1]
        local = into_block(tuple(value * scale for value in top_box), tuple(value * scale for value in outline),
                           orientation, width, height)
        local = (local[0] + tile.die[0], local[1] + tile.die[1], local[2] + tile.die[0], local[3] + tile.die[1])
        inside.setdefault(rule, dict.fromkeys(TILE_CLASSES, 0))[tile.place(local, layers[rule])] += 1
    return counts, inside, in_blocks


def supply_cuts(markers, layers, layout):
    """Cuts of every VDD and VSS via by cut layer, and how many carry a marker."""
    marked = {}
    for rule, box in markers:
        marked.setdefault(layers[rule][0], set()).add(box)
    rows = []
    for cut_layer in sorted(layer for layer in marked if layer.startswith("V")):
        cuts = flagged = 0
        vias = {"all": 0, "some": 0, "none": 0}
        for layer, name, at, orientation in layout.supply_vias:
            if layer != cut_layer:
                continue
            boxes = layout.cut_boxes(name, at, orientation)
            hits = sum(1 for box in boxes
                       if tuple(round(value * MARKER_GRID / layout.units) for value in box) in marked[cut_layer])
            cuts += len(boxes)
            flagged += hits
            vias["none" if hits == 0 else "all" if hits == len(boxes) else "some"] += 1
        if cuts:
            rows.append([cut_layer, cuts, flagged, vias["all"], vias["some"], vias["none"]])
    return rows


# =============================================================================
# Accounts of the window markers
# =============================================================================

def left_out(markers, seen_in, grid, layout, layers):
    """Window markers that violations.txt leaves out, by rule, place and class."""
    listed = set(markers)

    def in_own_cell(key):
        return any(grid.cells[number] in grid.touched(key[1]) for number in seen_in[key])

    account = {"listed_in_cell": sum(1 for key in listed if in_own_cell(key)), "left_in_cell": 0,
               "overlaps": sum(1 for key in listed if len(seen_in[key]) > 1), "rules": {}, "places": {}}
    for key in seen_in:
        if key in listed:
            continue
        rule, box = key
        if in_own_cell(key):
            account["left_in_cell"] += 1
        if rule not in layers:
            layers[rule] = rule_layers(rule)
        where = "run" if grid.touched(box) & grid.run else "outside"
        place = layout.place(to_layout(box, layout.units), layers[rule])
        account["places"][key] = place
        row = account["rules"].setdefault(rule, dict.fromkeys(("run", "outside") + CLASSES, 0))
        row[where] += 1
        row[place] += 1
    return account


class TileMap:
    """Marker boxes of the top moved into the tile's own marker grid."""

    def __init__(self, layout, tile):
        for level in (layout, tile):
            if MARKER_GRID % level.units:
                raise Failure(f"{level.path}: {level.units} units a micron do not divide the marker grid")
        self.scale = MARKER_GRID // layout.units
        tile_scale = MARKER_GRID // tile.units
        self.origin = (tile.die[0] * tile_scale, tile.die[1] * tile_scale)
        self.width = (tile.die[2] - tile.die[0]) * tile_scale
        self.height = (tile.die[3] - tile.die[1]) * tile_scale
        self.blocks = [(name, tuple(value * self.scale for value in outline), orientation)
                       for name, outline, orientation in layout.blocks]

    def local(self, box):
        """Block that holds the box and the box in the tile's coordinates, or None."""
        blocks = [block for block in self.blocks if touches(block[1], box)]
        if len(blocks) != 1:
            return None
        name, outline, orientation = blocks[0]
        moved = into_block(box, outline, orientation, self.width, self.height)
        return name, (moved[0] + self.origin[0], moved[1] + self.origin[1],
                      moved[2] + self.origin[0], moved[3] + self.origin[1])


def trace_tiles(in_blocks, tile_map, tile_run):
    """Top markers of the tile class against the markers of the tile's own run."""
    tile_markers, tile_seen, tile_grid, _ = tile_run
    listed = set(tile_markers)
    rules_seen = {}
    for rule, box in tile_seen:
        rules_seen.setdefault(rule, []).append(box)
    account = {"rules": {}, "blocks": {}, "near": 0, "tile_left_seen": set()}
    for rule, box in in_blocks:
        found = tile_map.local(box)
        if found is None:
            raise Failure(f"marker of {rule} at {[value / MARKER_GRID for value in box]} lies in no single block")
        name, local = found
        key = (rule, local)
        if key in listed:
            cause = "traced"
        elif key in tile_seen:
            cause = "left out"
            account["tile_left_seen"].add(key)
        elif not tile_grid.touched(local) & tile_grid.run:
            cause = "not sampled"
        else:
            cause = "not found"
            if any(all(abs(a - b) <= NEAR for a, b in zip(other, local)) for other in rules_seen.get(rule, ())):
                account["near"] += 1
        account["rules"].setdefault(rule, dict.fromkeys(TRACE_CAUSES, 0))[cause] += 1
        account["blocks"].setdefault(name, dict.fromkeys(TRACE_CAUSES, 0))[cause] += 1
    return account


def main():
    parser = argparse.ArgumentParser(description="Sign-off DRC markers by rule, window and place")
    parser.add_argument("--drc", required=True, help="drc folder of one level's sign-off run")
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF of the same run")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", action="append", required=True, help="cell and block LEFs")
    parser.add_argument("--tile-def", help="routed DEF of the tile, to class the markers inside it")
    parser.add_argument("--tile-drc", help="drc folder of the tile's sign-off run, to trace the markers inside it "
                                           "(default: the drc folder beside the folder of --tile-def)")
    arguments = parser.parse_args()

    try:
        report, markers, windows, seen_in, deck, layout, grid, tile, tile_run = read_inputs(arguments)
        totals = {}
        for rule, _ in markers:
            totals[rule] = totals.get(rule, 0) + 1
        rules = sorted(totals, key=lambda rule: (-totals[rule], rule))
        layers = {rule: rule_layers(rule) for rule in rules}
        counts, inside, in_blocks = classify(markers, layers, layout, tile)
        cut_rows = supply_cuts(markers, layers, layout)
        left = left_out(markers, seen_in, grid, layout, layers)
        trace = left_trace = None
        if tile_run is not None:
            tile_map = TileMap(layout, tile)
            trace = trace_tiles(in_blocks, tile_map, tile_run)
            left_trace = trace_tiles([key for key, place in left["places"].items() if place == "tile"],
                                     tile_map, tile_run)
    except (OSError, Failure, defread.ParseError, ValueError, IndexError, KeyError) as error:
        print(f"DRC MARKERS FAIL: {error}")
        return 1

    level = report["name"] or os.path.basename(os.path.dirname(os.path.abspath(arguments.drc)))
    rule_windows = {rule: set() for rule in rules}
    for key in markers:
        rule_windows[key[0]] |= seen_in[key]
    print(f"DRC markers of {level}, sign-off {report['version']} ({arguments.drc})")
    for note in report["notes"]:
        print(f"note: {note}")
    print(f"violations.txt: {len(markers)} markers in {len(rules)} rules, the report counts "
          f"{report['counts']['drc_stock_markers']} stock markers and {report['counts']['drc_violations']} violations")
    listed = set(markers)
    print(f"window reports: {len(windows)} read, {len(seen_in)} distinct markers, "
          f"{len(listed & set(seen_in))} of them in violations.txt")
    print("classes, tried in this order: cell (rule on M1, V0, a front-end layer or a layer of the cell's own LEF, "
          "in a placed cell's outline), power (touches a VDD or VSS wire, via or pin on the rule's first layer), "
          "signal (a regular net's), tile (in a block's outline), other")

    # By rule
    print()
    rows = []
    for rule in rules:
        rows.append([rule, totals[rule], len(rule_windows[rule])] + [counts[rule][name] for name in CLASSES]
                    + [" / ".join(deck[rule]["texts"])])
    rows.append(["Total", len(markers), len(set().union(*rule_windows.values()))]
                + [sum(counts[rule][name] for rule in rules) for name in CLASSES] + [""])
    for line in table(["Rule", "Markers", "Windows"] + [name.capitalize() for name in CLASSES] + ["Text"], rows):
        print(line)

    if tile is not None:
        print()
        print(f"Markers of the tile class, on the tile's own layout ({arguments.tile_def})")
        rows = [[rule, counts[rule]["tile"]] + [inside[rule][name] for name in TILE_CLASSES]
                for rule in rules if counts[rule]["tile"]]
        rows.append(["Total"] + [sum(row[index] for row in rows) for index in range(1, 2 + len(TILE_CLASSES))])
        for line in table(["Rule", "In tiles"] + [name.capitalize() for name in TILE_CLASSES], rows):
            print(line)

    # Tile markers traced to the tile's run
    if trace is not None:
        print()
        print(f"Markers of the tile class against the tile's own run ({tile_run[3]}): traced (equal in rule and box "
              "to a marker of its violations.txt), left out (found by a tile window outside its cell), not sampled "
              "(outside the cell of every tile window), not found (in a tile window's cell, found by none)")
        header = [name.capitalize() for name in TRACE_CAUSES]
        rows = [[rule, counts[rule]["tile"]] + [trace["rules"][rule][cause] for cause in TRACE_CAUSES]
                for rule in rules if rule in trace["rules"]]
        rows.append(["Total"] + [sum(row[index] for row in rows) for index in range(1, 2 + len(TRACE_CAUSES))])
        for line in table(["Rule", "In tiles"] + header, rows):
            print(line)
        print()
        orientations = {name: orientation for name, _, orientation in layout.blocks}
        rows = [[name, orientations[name]] + [trace["blocks"][name][cause] for cause in TRACE_CAUSES]
                for name in sorted(trace["blocks"])]
        for line in table(["Block", "Orientation"] + header, rows):
            print(line)
        print(f"not found, yet within 1 nm of a tile marker of the same rule: {trace['near']}")
        print(f"markers that the tile's run left out and that equal one of these: "
              f"{len(trace['tile_left_seen'])} distinct")

    # Supply vias
    print()
    print(f"Via cuts of the whole layout by cut layer ({arguments.def_path})")
    rows = [[layer, layout.cuts.get((layer, "power"), 0), layout.cuts.get((layer, "signal"), 0)]
            for layer in sorted({layer for layer, _ in layout.cuts})]
    for line in table(["Layer", "VDD and VSS", "Signal"], rows):
        print(line)
    print()
    print("VDD and VSS vias of the whole layout, with the cuts that carry a marker of a rule on their layer")
    for line in table(["Layer", "Cuts", "With a marker", "Vias, every cut", "Some cuts", "No cut"], cut_rows):
        print(line)

    # Window reports
    print()
    width, height = grid.cell_size()
    print(f"window grid: {grid.shape[0]} x {grid.shape[1]} cells of {width:.3f} x {height:.3f} um, each window "
          f"report on the cell under the centre of its markers, which reach at most {grid.reach / MARKER_GRID:.3f} um "
          "past it")
    if grid.clipped:
        print(f"windows without markers, each placed by the shapes of its GDS clip: "
              f"{', '.join(f'window{number}' for number in sorted(grid.clipped))}")
    print(f"violations.txt: {left['listed_in_cell']} of {len(listed)} markers touch the cell of a window that "
          f"found them, edges included; {left['overlaps']} were found by two or more windows and are listed once")
    left_total = len(set(seen_in) - listed)
    print(f"left out: {left_total} distinct markers of the window reports, {left['left_in_cell']} of them touching "
          "the cell of a window that found them")
    if left_trace is not None:
        causes = {cause: sum(row[cause] for row in left_trace["rules"].values()) for cause in TRACE_CAUSES}
        print(f"left out and of the tile class: {sum(causes.values())}, against the tile's own run "
              + ", ".join(f"{cause} {count}" for cause, count in causes.items()))
        rows = [[rule] + [left_trace["rules"][rule][cause] for cause in TRACE_CAUSES]
                for rule in sorted(left_trace["rules"])]
        for line in table(["Rule"] + [name.capitalize() for name in TRACE_CAUSES], rows):
            print(f"  {line}")
    print()
    print("Left-out markers by rule: run (touches the cell of a window that was run, which did not find it), "
          "outside (touches only cells that no window ran), and by class")
    rows = []
    for rule in sorted(left["rules"], key=lambda rule: (-sum(left["rules"][rule][name] for name in CLASSES), rule)):
        row = left["rules"][rule]
        rows.append([rule, row["run"] + row["outside"], row["run"], row["outside"]] + [row[name] for name in CLASSES]
                    + ["yes" if rule in totals else "no"])
    if rows:
        rows.append(["Total"] + [sum(row[index] for row in rows) for index in range(1, 4 + len(CLASSES))] + [""])
    for line in table(["Rule", "Left out", "Run", "Outside"] + [name.capitalize() for name in CLASSES]
                      + ["In violations.txt"], rows or [["none", 0, 0, 0] + [0] * len(CLASSES) + [""]]):
        print(line)
    print()
    print("Windows on their cells")
    rows = []
    for number in sorted(windows):
        cell = grid.cells[number]
        low, high = grid.bounds(cell)
        centre = tuple((low[axis] + high[axis]) / 2 * layout.units / MARKER_GRID for axis in (0, 1))
        blocks = [name for name, outline, _ in layout.blocks if touches(outline, centre + centre)]
        rows.append([f"window{number}", f"{cell[0]}, {cell[1]}",
                     f"{low[0] / MARKER_GRID:.3f} {low[1] / MARKER_GRID:.3f} {high[0] / MARKER_GRID:.3f} "
                     f"{high[1] / MARKER_GRID:.3f}", blocks[0] if blocks else "-"])
    for line in table(["Window", "Cell", "Cell outline (um)", "Block"], rows):
        print(line)
    print()
    print("Windows of each rule")
    for rule in rules:
        print(f"{rule}: {ranges(rule_windows[rule])}")

    # Deck
    print()
    print("Deck lines and quirks of each rule")
    for rule in rules:
        quirks = "; ".join(deck[rule]["quirks"]) or "none"
        print(f"{rule}: line {', '.join(str(line) for line in deck[rule]['lines'])}; {quirks}")

    print()
    print(f"DRC MARKERS {level}: {len(markers)} markers in {len(rules)} rules from {len(windows)} windows")
    return 0


if __name__ == "__main__":
    sys.exit(main())
