#!/usr/bin/env python3
# =============================================================================
# ir_maps.py
# Static drop maps and worst places of one level
# =============================================================================

# Usage: ir_maps.py LEVEL [--run DIR] [--pictures PREFIX] [--table FILE]
# Reads the sign-off run of LEVEL (build/signoff/LEVEL by default) with its
# configuration signoff/LEVEL.toml, draws PREFIX_VDD.png and PREFIX_VSS.png, and
# prints the worst places of each rail and the drop at its worst clock buffer.
import argparse
import csv
import json
import math
import os
import re
import struct
import sys
import tomllib
import zlib

import defread

RAILS     = ("VDD", "VSS")

# Places listed, their bin, and the radius and count of the cells named there
PLACES    = 10
BIN_UM    = 2.0
RADIUS_UM = 1.5
NAMED     = 6

NOT_CELLS = re.compile(r"^(FILLER|DECAP|TAPCELL)")
FLOPS     = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")
KIT_LEFS  = ("asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
             "asap7sc7p5t_28_R_1x_220121a.lef")

# Picture width, map cell and the least distance between two listed places
LEVELS = {
    "eq_tile": {"width_px": 800,  "cell_um": 0.5, "apart_um": 4.0},
    "eq_top":  {"width_px": 1200, "cell_um": 1.0, "apart_um": 12.0},
}

PIN_FLIPS = {"N": (1, 1), "S": (-1, -1), "FN": (-1, 1), "FS": (1, -1)}


class Failure(Exception):
    pass


# =============================================================================
# Inputs
# =============================================================================

class Layout(defread.Def):
    """DEF with the use of each net and the shapes of the supply pins."""

    def __init__(self, path):
        self.net_use = {}
        self.supply_shapes = {}
        super().__init__(path)

    def _pin(self, words):
        super()._pin(words)
        if "SPECIAL" not in words:
            return
        net = self.pins[words[1]]["net"]
        port = []
        for index, word in enumerate(words):
            if word == "LAYER" and words[index + 2] == "(":
                port.append((words[index + 1], *(int(words[index + offset]) for offset in (3, 4, 7, 8))))
            elif word in ("FIXED", "PLACED") and words[index + 1] == "(":
                x, y, orient = int(words[index + 2]), int(words[index + 3]), words[index + 5]
                if orient not in PIN_FLIPS:
                    raise defread.ParseError(f"pin {words[1]} has orientation {orient}")
                sign_x, sign_y = PIN_FLIPS[orient]
                for layer, x0, y0, x1, y1 in port:
                    xs = sorted((x + sign_x * x0, x + sign_x * x1))
                    ys = sorted((y + sign_y * y0, y + sign_y * y1))
                    self.supply_shapes.setdefault(net, []).append((layer, xs[0], ys[0], xs[1], ys[1]))
                port = []

    def _net(self, words):
        super()._net(words)
        for index in range(len(words) - 2):
            if words[index] == "+" and words[index + 1] == "USE":
                self.net_use[words[1]] = words[index + 2]


def plain(name):
    return name.replace("\\", "")


def load_toml(path):
    try:
        with open(path, "rb") as handle:
            return tomllib.load(handle)
    except tomllib.TOMLDecodeError as error:
        raise Failure(f"{path}: {error}")


def read_config(path):
    """The configuration with its included files merged."""
    config = load_toml(path)
    includes = config.pop("include", [])
    for include in [includes] if isinstance(includes, str) else includes:
        for key, value in load_toml(include).items():
            if isinstance(value, dict) and isinstance(config.get(key), dict):
                config[key] = {**value, **config[key]}
            else:
                config.setdefault(key, value)
    return config


def read_supply(run):
    """Supply of the drop analysis, from the two ir figures of the run's report."""
    path = os.path.join(run, "report.json")
    with open(path) as handle:
        try:
            report = json.load(handle)
        except json.JSONDecodeError as error:
            raise Failure(f"{path}: {error}")
    figures = report.get("checks", {}).get("ir", {}).get("figures", {})
    percent = figures.get("ir_drop_pct", {}).get("value")
    millivolts = figures.get("ir_drop_mv", {}).get("value")
    if not isinstance(percent, (int, float)) or not isinstance(millivolts, (int, float)) or percent <= 0:
        raise Failure(f"{path}: no ir_drop_pct and ir_drop_mv figures to take the supply from")
    # The report gives the worst drop both in mV and in % of the supply, so
    # their ratio is the supply that the analysis used.
    return round(millivolts / percent / 10, 4), percent


def read_voltages(path):
    """Rows of one rail: (x, y, volts, instance)."""
    rows = []
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        needed = {"Instance", "X location", "Y location", "Voltage"}
        if reader.fieldnames is None or not needed <= set(reader.fieldnames):
            raise Failure(f"{path}: no header with {', '.join(sorted(needed))}")
        for row in reader:
            try:
                values = [float(row[key]) for key in ("X location", "Y location", "Voltage")]
            except (TypeError, ValueError):
                values = []
            if len(values) != 3 or not all(math.isfinite(value) for value in values):
                raise Failure(f"{path}, line {reader.line_num}: cannot read {row}")
            rows.append((*values, plain(row["Instance"])))
    if not rows:
        raise Failure(f"{path}: no voltage rows")
    return rows


def macro_supply_pins(paths, names):
    """VDD and VSS pin rectangles of the named macros, in um, from LEF."""
    pins = {}
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1] if words[1] in names else None
                elif macro is None:
                    continue
                elif words[0] == "PIN":
                    pin = words[1] if words[1] in RAILS else None
                elif words[0] == "END" and words[1:] in ([macro], [pin]):
                    pin = None
                    if words[1] == macro:
                        macro = None
                elif pin is not None and words[0] == "RECT":
                    rect = tuple(float(word) for word in words[1:5])
                    pins.setdefault(macro, {}).setdefault(pin, []).append(rect)
    return pins


# =============================================================================
# Geometry
# =============================================================================

def placed_box(place, size, units):
    x, y, orient = place
    width, height = size
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x / units, y / units, x / units + width, y / units + height)


def placed_rect(rect, place, size, units):
    """A macro rectangle at its placed position."""
    x0, y0, x1, y1 = rect
    width, height = size
    orient = place[2]
    if orient not in PIN_FLIPS:
        raise Failure(f"macro orientation {orient} is not handled")
    if PIN_FLIPS[orient][0] < 0:
        x0, x1 = width - x1, width - x0
    if PIN_FLIPS[orient][1] < 0:
        y0, y1 = height - y1, height - y0
    return (place[0] / units + x0, place[1] / units + y0, place[0] / units + x1, place[1] / units + y1)


def box_distance(box, x, y):
    dx = max(box[0] - x, 0.0, x - box[2])
    dy = max(box[1] - y, 0.0, y - box[3])
    return math.hypot(dx, dy)


class Regions:
    """Tiles, spine band and channels of the top."""

    def __init__(self, tiles, die):
        self.tiles = tiles
        self.spine = None
        rows = sorted({box[1] for box in tiles.values()})
        if len(rows) == 2:
            south = max(box[3] for box in tiles.values() if box[1] == rows[0])
            north = min(box[1] for box in tiles.values() if box[1] == rows[1])
            if north > south:
                self.spine = (die[0], south, die[2], north)
        self.columns = sorted({(box[0], box[2]) for box in tiles.values()})

    def name(self, x, y):
        for tile, box in self.tiles.items():
            if box[0] <= x <= box[2] and box[1] <= y <= box[3]:
                return tile
        if self.spine and self.spine[1] <= y <= self.spine[3]:
            return "spine"
        for left, right in zip(self.columns, self.columns[1:]):
            if left[1] < x < right[0]:
                return "channel"
        return "edge"


# =============================================================================
# Picture
# =============================================================================

# Palette: a heat scale, then the marker colours
SHADES = 200
MARKS = {
    "black": (0, 0, 0),
    "white": (255, 255, 255),
    "light": (200, 200, 200),
    "clock": (0, 255, 255),
    "gate":  (255, 0, 255),
    "bump":  (0, 255, 0),
    "pin":   (170, 170, 170),
    "empty": (45, 50, 70),
}
COLOUR = {name: SHADES + index for index, name in enumerate(MARKS)}


def heat(level):
    """Black through red and yellow to white."""
    red = min(1.0, level * 2.2)
    green = min(1.0, max(0.0, level * 2.2 - 0.9))
    blue = min(1.0, max(0.0, level * 3.0 - 2.0))
    return tuple(int(255 * value) for value in (red, green, blue))


PALETTE = [heat(index / (SHADES - 1)) for index in range(SHADES)] + list(MARKS.values())

GLYPHS = {
    "0": "01110 10001 10011 10101 11001 10001 01110", "1": "00100 01100 00100 00100 00100 00100 01110",
    "2": "01110 10001 00001 00010 00100 01000 11111", "3": "11111 00010 00100 00010 00001 10001 01110",
    "4": "00010 00110 01010 10010 11111 00010 00010", "5": "11111 10000 11110 00001 00001 10001 01110",
    "6": "00110 01000 10000 11110 10001 10001 01110", "7": "11111 00001 00010 00100 01000 01000 01000",
    "8": "01110 10001 10001 01110 10001 10001 01110", "9": "01110 10001 10001 01111 00001 00010 01100",
    "A": "01110 10001 10001 11111 10001 10001 10001", "B": "11110 10001 10001 11110 10001 10001 11110",
    "C": "01110 10001 10000 10000 10000 10001 01110", "D": "11110 10001 10001 10001 10001 10001 11110",
    "E": "11111 10000 10000 11110 10000 10000 11111", "F": "11111 10000 10000 11110 10000 10000 10000",
    "G": "01110 10001 10000 10111 10001 10001 01111", "H": "10001 10001 10001 11111 10001 10001 10001",
    "I": "01110 00100 00100 00100 00100 00100 01110", "K": "10001 10010 10100 11000 10100 10010 10001",
    "L": "10000 10000 10000 10000 10000 10000 11111", "M": "10001 11011 10101 10101 10001 10001 10001",
    "N": "10001 10001 11001 10101 10011 10001 10001", "O": "01110 10001 10001 10001 10001 10001 01110",
    "P": "11110 10001 10001 11110 10000 10000 10000", "R": "11110 10001 10001 11110 10100 10010 10001",
    "S": "01111 10000 10000 01110 00001 00001 11110", "T": "11111 00100 00100 00100 00100 00100 00100",
    "U": "10001 10001 10001 10001 10001 10001 01110", "V": "10001 10001 10001 10001 10001 01010 00100",
    "W": "10001 10001 10001 10101 10101 10101 01010", "Y": "10001 10001 10001 01010 00100 00100 00100",
    "m": "00000 00000 11010 10101 10101 10001 10001", ".": "00000 00000 00000 00000 00000 01100 01100",
    "%": "11000 11001 00010 00100 01000 10011 00011", "-": "00000 00000 00000 11111 00000 00000 00000",
    ",": "00000 00000 00000 00000 01100 00100 01000", "(": "00010 00100 01000 01000 01000 00100 00010",
    ")": "01000 00100 00010 00010 00010 00100 01000", " ": "00000 00000 00000 00000 00000 00000 00000",
}
TEXT_STEP = 12


class Canvas:
    def __init__(self, width, height, fill):
        self.width = width
        self.height = height
        self.pixels = bytearray([fill]) * (width * height)

    def dot(self, x, y, colour):
        if 0 <= x < self.width and 0 <= y < self.height:
            self.pixels[y * self.width + x] = colour

    def fill(self, x0, y0, x1, y1, colour):
        left, right = max(0, x0), min(self.width - 1, x1)
        if left > right:
            return
        for y in range(max(0, y0), min(self.height, y1 + 1)):
            start = y * self.width
            self.pixels[start + left:start + right + 1] = bytes([colour]) * (right - left + 1)

    def frame(self, x0, y0, x1, y1, colour, dash=0):
        for x in range(x0, x1 + 1):
            if not dash or (x // dash) % 2 == 0:
                self.dot(x, y0, colour)
                self.dot(x, y1, colour)
        for y in range(y0, y1 + 1):
            if not dash or (y // dash) % 2 == 0:
                self.dot(x0, y, colour)
                self.dot(x1, y, colour)

    def text(self, x, y, words, colour):
        for character in words:
            for row_index, row in enumerate(GLYPHS[character].split()):
                for column_index, bit in enumerate(row):
                    if bit == "1":
                        self.fill(x + 2 * column_index, y + 2 * row_index,
                                  x + 2 * column_index + 1, y + 2 * row_index + 1, colour)
            x += TEXT_STEP
        return x

    def write(self, path, comment):
        raw = b"".join(b"\x00" + bytes(self.pixels[row * self.width:(row + 1) * self.width])
                       for row in range(self.height))

        def chunk(kind, data):
            body = kind + data
            return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 3, 0, 0, 0)
        palette = b"".join(bytes(colour) for colour in PALETTE)
        with open(path, "wb") as handle:
            handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"PLTE", palette)
                         + chunk(b"tEXt", b"Comment\x00" + comment.encode("latin-1"))
                         + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def drop_grid(points, die, cell_um, blocks):
    """Worst drop of each map cell. A block's area takes the worst drop at its
    own pins, and an empty cell next to a filled one takes its value."""
    columns = int(math.ceil((die[2] - die[0]) / cell_um))
    rows = int(math.ceil((die[3] - die[1]) / cell_um))
    grid = [[None] * columns for _ in range(rows)]
    for box, drop in blocks:
        for row in range(int((box[1] - die[1]) / cell_um), min(rows, int(math.ceil((box[3] - die[1]) / cell_um)))):
            for column in range(int((box[0] - die[0]) / cell_um),
                                min(columns, int(math.ceil((box[2] - die[0]) / cell_um)))):
                grid[row][column] = drop
    for x, y, drop in points:
        row = min(rows - 1, max(0, int((y - die[1]) / cell_um)))
        column = min(columns - 1, max(0, int((x - die[0]) / cell_um)))
        if grid[row][column] is None or drop > grid[row][column]:
            grid[row][column] = drop

    # Gaps between rows of pins, one cell wide
    found = {}
    for row in range(rows):
        for column in range(columns):
            if grid[row][column] is None:
                around = [grid[r][c] for r in (row - 1, row, row + 1) for c in (column - 1, column, column + 1)
                          if 0 <= r < rows and 0 <= c < columns and grid[r][c] is not None]
                if around:
                    found[(row, column)] = max(around)
    for (row, column), value in found.items():
        grid[row][column] = value
    return grid


def draw_map(path, comment, rail, supply, worst, die, settings, grid, marks):
    scale = settings["width_px"] / (die[2] - die[0])
    cell_um = settings["cell_um"]
    width = settings["width_px"]
    map_height = int(round((die[3] - die[1]) * scale))
    canvas = Canvas(width, map_height + 58, COLOUR["black"])

    def px(x):
        return int((x - die[0]) * scale)

    def py(y):
        return map_height - 1 - int((y - die[1]) * scale)

    # Drop
    for y_pixel in range(map_height):
        line = grid[min(len(grid) - 1, int((map_height - 0.5 - y_pixel) / scale / cell_um))]
        start = y_pixel * width
        for x_pixel in range(width):
            value = line[min(len(line) - 1, int((x_pixel + 0.5) / scale / cell_um))]
            if value is None:
                colour = COLOUR["empty"]
            else:
                colour = min(SHADES - 1, max(0, int((SHADES - 1) * value / worst)))
            canvas.pixels[start + x_pixel] = colour

    # Outlines, supply pins and feeds
    for box in marks.get("keepout", []):
        canvas.frame(px(box[0]), py(box[3]), px(box[2]) - 1, py(box[1]), COLOUR["light"], dash=4)
    for box in marks.get("pins", []):
        middle = px((box[0] + box[2]) / 2)
        canvas.fill(middle, py(box[3]), middle, py(box[1]), COLOUR["pin"])
    for box in marks.get("tiles", []):
        canvas.frame(px(box[0]), py(box[3]), px(box[2]) - 1, py(box[1]), COLOUR["white"])
    if marks.get("spine"):
        box = marks["spine"]
        canvas.frame(px(box[0]), py(box[3]), px(box[2]) - 1, py(box[1]), COLOUR["white"], dash=6)
    for x, y in marks.get("bumps", []):
        canvas.fill(px(x) - 4, py(y) - 1, px(x) + 4, py(y) + 1, COLOUR["black"])
        canvas.fill(px(x) - 1, py(y) - 4, px(x) + 1, py(y) + 4, COLOUR["black"])
        canvas.fill(px(x) - 3, py(y), px(x) + 3, py(y), COLOUR["bump"])
        canvas.fill(px(x), py(y) - 3, px(x), py(y) + 3, COLOUR["bump"])
    for box, drop in marks.get("tile_drops", []):
        words = f"{drop:.3f}%"
        canvas.text((px(box[0]) + px(box[2]) - TEXT_STEP * len(words)) // 2, (py(box[1]) + py(box[3])) // 2 - 7,
                    words, COLOUR["white"])

    # Clock cells, filled, at least three pixels on a side
    for kind in ("clock", "gate"):
        for box in marks.get(kind, []):
            x0, y0, x1, y1 = px(box[0]), py(box[3]), px(box[2]), py(box[1])
            if x1 - x0 < 2:
                x0, x1 = (x0 + x1) // 2 - 1, (x0 + x1) // 2 + 1
            if y1 - y0 < 2:
                y0, y1 = (y0 + y1) // 2 - 1, (y0 + y1) // 2 + 1
            canvas.fill(x0 - 1, y0 - 1, x1 + 1, y1 + 1, COLOUR["black"])
            canvas.fill(x0, y0, x1, y1, COLOUR[kind])

    # Legend: scale on one line, keys on the next
    top = map_height + 8
    x = canvas.text(8, top, f"{rail} DROP, % OF {supply:.3f} V  0", COLOUR["white"]) + 6
    for offset in range(240):
        canvas.fill(x + offset, top, x + offset, top + 13, int((SHADES - 1) * offset / 239))
    canvas.frame(x - 1, top - 1, x + 240, top + 14, COLOUR["light"])
    canvas.text(x + 248, top, f"{worst:.3f}% ({worst * supply * 10:.2f} mV)", COLOUR["white"])
    keys = [("clock", "CLOCK BUFFER"), ("gate", "CLOCK GATE"), ("pin", marks["pin_key"]), ("empty", "NO CELL")]
    if marks.get("bumps"):
        keys.insert(0, ("bump", "BUMP FEED"))
    if marks.get("tiles"):
        keys += [("tile", "TILE, DROP AT ITS PIN"), ("spine", "SPINE")]
    if marks.get("keepout"):
        keys.append(("keepout", "KEEP-OUT"))
    x, top = 8, top + 24
    for kind, words in keys:
        if kind in ("tile", "spine", "keepout"):
            canvas.frame(x, top + 1, x + 11, top + 12, COLOUR["light" if kind == "keepout" else "white"],
                         dash=0 if kind == "tile" else 4)
        elif kind == "pin":
            canvas.fill(x + 5, top + 1, x + 6, top + 12, COLOUR["pin"])
        elif kind == "bump":
            canvas.fill(x + 1, top + 5, x + 11, top + 8, COLOUR["black"])
            canvas.fill(x + 4, top + 2, x + 7, top + 12, COLOUR["black"])
            canvas.fill(x + 2, top + 6, x + 10, top + 7, COLOUR["bump"])
            canvas.fill(x + 5, top + 3, x + 6, top + 11, COLOUR["bump"])
        else:
            canvas.fill(x, top + 1, x + 11, top + 12, COLOUR["black"])
            canvas.fill(x + 1, top + 2, x + 10, top + 11, COLOUR[kind])
        x = canvas.text(x + 18, top, words, COLOUR["white"]) + 18
    canvas.write(path, comment)


# =============================================================================
# Places
# =============================================================================

def worst_places(points, apart):
    """Worst row of each bin, and the worst bins at least `apart` um from each other."""
    bins = {}
    for x, y, drop in points:
        key = (int(x // BIN_UM), int(y // BIN_UM))
        if key not in bins or drop > bins[key][2]:
            bins[key] = (x, y, drop)
    places = []
    for x, y, drop in sorted(bins.values(), key=lambda item: -item[2]):
        if all(math.hypot(x - other[0], y - other[1]) >= apart for other in places):
            places.append((x, y, drop))
            if len(places) == PLACES:
                break
    return places


def describe(cells, x, y):
    """The cells near a place counted by kind, then the nearest and every clock cell by name."""
    near = sorted((distance, name, cell) for name, cell in cells.items()
                  if (distance := box_distance(cell["box"], x, y)) <= RADIUS_UM)
    clocks = [item for item in near if item[2]["kind"]]
    counts = [sum(1 for item in near if item[2]["flop"])]
    counts += [sum(1 for item in clocks if item[2]["kind"] == kind) for kind in ("clock buffer", "clock gate")]
    lines = [f"{len(near)} cells: {counts[0]} flip-flops, {counts[1]} clock buffers, {counts[2]} clock gates"]
    others = [item for item in near if not item[2]["kind"]][:max(0, NAMED - len(clocks))]
    for distance, name, cell in sorted(clocks + others, key=lambda item: item[0]):
        flag = f"  [{cell['kind']}]" if cell["kind"] else ""
        lines.append(f"{distance:4.2f} um  {name} ({cell['master']}){flag}")
    return lines


# =============================================================================
# Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser(description="Static drop maps and worst places of one level.")
    parser.add_argument("level", choices=sorted(LEVELS))
    parser.add_argument("--run", help="sign-off run folder (default build/signoff/LEVEL)")
    parser.add_argument("--config", help="sign-off configuration (default signoff/LEVEL.toml)")
    parser.add_argument("--lef", action="append", help="cell LEF (default the kit's L, SL and R cells)")
    parser.add_argument("--pictures", help="prefix of the maps PREFIX_VDD.png and PREFIX_VSS.png")
    parser.add_argument("--table", help="file for a copy of the printed tables")
    arguments = parser.parse_args()

    run = arguments.run or os.path.join("build", "signoff", arguments.level)
    config = arguments.config or os.path.join("signoff", f"{arguments.level}.toml")
    try:
        lines = report(arguments.level, run, config, arguments.lef, arguments.pictures)
    except OSError as error:
        print(f"IR MAPS FAIL: {error.filename}: {error.strerror}")
        return 1
    except (Failure, defread.ParseError, ValueError, KeyError, IndexError) as error:
        print(f"IR MAPS FAIL: {error}")
        return 1
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if arguments.table:
        os.makedirs(os.path.dirname(arguments.table) or ".", exist_ok=True)
        with open(arguments.table, "w") as handle:
            handle.write(text)
    return 0


def report(level, run, config_path, lefs, pictures):
    settings = LEVELS[level]

    # Configuration, layout and supply
    config = read_config(config_path)
    def_path = os.path.join(run, "layout", "final.def")
    if not os.path.exists(def_path):
        def_path = config.get("files", {}).get("def")
        if not def_path:
            raise Failure(f"no {run}/layout/final.def and no [files] def in {config_path}")
    platform = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
    lefs = lefs or [os.path.join(platform, "lef", name) for name in KIT_LEFS]
    macro_lefs = [macro["lef"] for macro in config.get("macro", [])]
    macros = defread.lef_macros(lefs + macro_lefs)
    layout = Layout(def_path)
    units = layout.units
    die = tuple(value / units for value in layout.die)
    supply, reported = read_supply(run)

    # Clock nets: USE CLOCK, or driven by a clock tree buffer
    drivers = {}
    for net, connections in layout.nets.items():
        for instance, pin in connections:
            component = layout.components.get(instance)
            if component and macros.get(component["master"], {}).get("pins", {}).get(pin) == "OUTPUT":
                drivers.setdefault(net, []).append(instance)
    clock_nets = {net for net, use in layout.net_use.items() if use == "CLOCK"}
    clock_nets |= {net for net, names in drivers.items() if any(plain(name).startswith("clkbuf_") for name in names)}

    # Cells and their kind
    cells = {}
    for name, component in layout.components.items():
        master = component["master"]
        if NOT_CELLS.match(master) or component["place"] is None:
            continue
        if master not in macros:
            raise Failure(f"{def_path}: master {master} of {plain(name)} is in no LEF")
        cells[plain(name)] = {"master": master, "place": component["place"], "flop": bool(FLOPS.match(master)),
                              "box": placed_box(component["place"], macros[master]["size"], units),
                              "kind": "clock gate" if master.startswith("ICG") else ""}
    for net in clock_nets:
        for driver in drivers.get(net, []):
            cell = cells.get(plain(driver))
            if cell and cell["master"].startswith("BUF"):
                cell["kind"] = "clock buffer"
    clock_buffers = {name: cell for name, cell in cells.items() if cell["kind"] == "clock buffer"}
    if not clock_buffers:
        raise Failure(f"{def_path}: no clock buffer")

    # Tiles, spine and tile pins of the top
    blocks = {name: cell for name, cell in cells.items() if macros[cell["master"]]["class"].startswith("BLOCK")}
    regions = Regions({name: cell["box"] for name, cell in blocks.items()}, die) if blocks else None
    block_pins = macro_supply_pins(macro_lefs, {cell["master"] for cell in blocks.values()})
    keepout = [tuple(value / units for value in blockage["rect"]) for blockage in layout.blockages
               if blockage["kind"] == "placement"]

    # Voltage files, which must hold the drop that the report gives
    voltages = {rail: read_voltages(os.path.join(run, "ir", f"{rail}.voltage.csv")) for rail in RAILS}
    worst_of = {rail: max(100 * abs(volts - (supply if rail == "VDD" else 0.0)) / supply
                          for _, _, volts, _ in rows) for rail, rows in voltages.items()}
    if abs(max(worst_of.values()) - reported) > 0.001:
        raise Failure(f"the voltage files give {max(worst_of.values()):.4f}% at worst, "
                      f"and {run}/report.json {reported:.4f}%")

    lines = [f"{level}: static drop of the run in {run}, supply {supply:.3f} V"]
    for rail in RAILS:
        nominal = supply if rail == "VDD" else 0.0
        rows = voltages[rail]
        points = [(x, y, 100 * abs(volts - nominal) / supply) for x, y, volts, _ in rows]
        worst = worst_of[rail]

        # Feeds: the configured sources, else the net's pins on their highest layer
        sources = config.get("power", {}).get("sources", {}).get(rail)
        if sources:
            feed_points = [(float(x), float(y)) for _, x, y in sources]
            feed_boxes = [(x, y, x, y) for x, y in feed_points]
            feed_name = "bump feed point"
        else:
            shapes = layout.supply_shapes.get(rail, [])
            if not shapes:
                raise Failure(f"{def_path}: {rail} has no pin shapes and {config_path} no sources")
            highest = max((shape[0] for shape in shapes), key=lambda layer: int(re.sub(r"\D", "", layer) or 0))
            feed_points = []
            feed_boxes = [tuple(value / units for value in shape[1:]) for shape in shapes if shape[0] == highest]
            feed_name = f"{highest} pin strap"

        # Drop at the pin of each tile
        at_block = {}
        for (_, _, drop), (_, _, _, instance) in zip(points, rows):
            if instance in blocks:
                at_block[instance] = max(drop, at_block.get(instance, 0.0))

        # Map
        if pictures:
            tile_pins = [placed_rect(rect, cell["place"], macros[cell["master"]]["size"], units)
                         for cell in blocks.values() for rect in block_pins.get(cell["master"], {}).get(rail, [])]
            marks = {"clock": [cell["box"] for cell in clock_buffers.values()],
                     "gate": [cell["box"] for cell in cells.values() if cell["kind"] == "clock gate"],
                     "tiles": [cell["box"] for cell in blocks.values()],
                     "spine": regions.spine if regions else None,
                     "bumps": feed_points,
                     "pins": tile_pins if blocks else feed_boxes,
                     "pin_key": "TILE PIN" if blocks else "SUPPLY PIN",
                     "keepout": [] if blocks else keepout,
                     "tile_drops": [(blocks[name]["box"], drop) for name, drop in at_block.items()]}
            grid = drop_grid([point for point, row in zip(points, rows) if row[3] not in blocks], die,
                             settings["cell_um"], [(blocks[name]["box"], drop) for name, drop in at_block.items()])
            os.makedirs(os.path.dirname(pictures) or ".", exist_ok=True)
            draw_map(f"{pictures}_{rail}.png", f"Generated by scripts/ir_maps.py from {run}", rail, supply, worst,
                     die, settings, grid, marks)

        # Worst places
        lines += ["", f"{rail}: worst {worst:.3f}% of the supply ({worst * supply * 10:.2f} mV) over "
                      f"{len(points)} pins. A place is a {BIN_UM:g} um bin, at least {settings['apart_um']:g} um "
                      f"from a worse one. Feed is the distance to the nearest {feed_name}, cells are those "
                      f"within {RADIUS_UM:g} um.", ""]
        heading = f"{'#':>2} {'drop %':>7} {'mV':>6} {'x um':>7} {'y um':>7}"
        if regions:
            heading += f"  {'region':<11}"
        heading += f" {'feed um':>7}"
        lines += [heading + "  cells", "-" * (len(heading) + 60)]
        for rank, (x, y, drop) in enumerate(worst_places(points, settings["apart_um"]), 1):
            row = f"{rank:>2} {drop:>7.3f} {drop * supply * 10:>6.2f} {x:>7.2f} {y:>7.2f}"
            if regions:
                row += f"  {regions.name(x, y):<11}"
            row += f" {min(box_distance(box, x, y) for box in feed_boxes):>7.1f}"
            found = describe(cells, x, y)
            lines.append(f"{row}  {found[0]}")
            lines += [" " * (len(row) + 4) + text for text in found[1:]]

        # Tiles of the top
        if at_block:
            lines += ["", f"{rail} drop at the pin of each tile:"]
            for name in sorted(at_block):
                lines.append(f"  {name:<11} {at_block[name]:.3f}% ({at_block[name] * supply * 10:.2f} mV)")

        # Worst clock buffer, from the rows of its own pins
        at_buffer = {}
        for (_, _, drop), (_, _, _, instance) in zip(points, rows):
            if instance in clock_buffers:
                at_buffer[instance] = max(drop, at_buffer.get(instance, 0.0))
        if not at_buffer:
            raise Failure(f"{rail}: no voltage row for any clock buffer")
        name = max(at_buffer, key=at_buffer.get)
        box = clock_buffers[name]["box"]
        lines += ["", f"{rail} worst clock buffer: {name} ({clock_buffers[name]['master']}) at "
                      f"({(box[0] + box[2]) / 2:.2f}, {(box[1] + box[3]) / 2:.2f}) um, "
                      f"{at_buffer[name]:.3f}% ({at_buffer[name] * supply * 10:.2f} mV); "
                      f"{len(at_buffer)} of {len(clock_buffers)} clock buffers have a row"]
    return lines


if __name__ == "__main__":
    sys.exit(main())
