#!/usr/bin/env python3
# =============================================================================
# tile_maps.py
# Tile density and drop maps around the keep-out corner
# =============================================================================

# Usage: tile_maps.py --def FINAL.def --lef LEF... --voltage VDD.voltage.csv --out PREFIX
# Writes PREFIX_density.png and PREFIX_drop.png, and prints the cell density
# of each output slice and the worst drop of each region, as a table.
import argparse
import csv
import re
import struct
import sys
import zlib

import defread

BIN_UM    = 2.0  # one bin a picture cell of PIXELS squared
SLICES    = 6
SUPPLY_V  = 0.7
NOT_CELLS = re.compile(r"^(FILLER|DECAP)")


PIXELS    = 10


def write_png(path, grid, low, high):
    """Grey-scale PNG of a grid of values, dark for low and light for high."""
    height = len(grid) * PIXELS
    width = len(grid[0]) * PIXELS
    rows = b""
    for row in reversed(grid):
        line = bytearray([0])
        for value in row:
            level = 0 if value is None else int(255 * min(1.0, max(0.0, (value - low) / (high - low or 1))))
            line.extend([level] * PIXELS)
        rows += bytes(line) * PIXELS

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 0, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows))
                     + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--voltage", required=True)
    parser.add_argument("--slices", required=True, help="x edges of the output slices in um, comma separated")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        design = defread.Def(arguments.def_path)
        macros = defread.lef_macros(arguments.lef)
        edges = [float(value) for value in arguments.slices.split(",")]
        with open(arguments.voltage) as handle:
            points = [(float(row["X location"]), float(row["Y location"]), float(row["Voltage"]))
                      for row in csv.DictReader(handle)]
    except (OSError, defread.ParseError, ValueError, KeyError) as error:
        print(f"TILE MAPS FAIL: {error}")
        return 1
    if len(edges) != SLICES + 1 or not points:
        print("TILE MAPS FAIL: slice edges or voltage points missing")
        return 1

    units = design.units
    width = (design.die[2] - design.die[0]) / units
    height = (design.die[3] - design.die[1]) / units
    columns = int(width / BIN_UM) + 1
    rows = int(height / BIN_UM) + 1

    # Cell area by bin and by slice
    area = [[0.0] * columns for _ in range(rows)]
    slice_area = [0.0] * SLICES
    for component in design.components.values():
        master = component["master"]
        if NOT_CELLS.match(master) or component["place"] is None or master not in macros:
            continue
        cell_width, cell_height = macros[master]["size"]
        x = component["place"][0] / units + cell_width / 2
        y = component["place"][1] / units + cell_height / 2
        area[min(rows - 1, int(y / BIN_UM))][min(columns - 1, int(x / BIN_UM))] += cell_width * cell_height
        for index in range(SLICES):
            if edges[index] <= x < edges[index + 1]:
                slice_area[index] += cell_width * cell_height
    density = [[value / (BIN_UM * BIN_UM) for value in row] for row in area]

    # Worst drop by bin
    drop = [[None] * columns for _ in range(rows)]
    for x, y, volts in points:
        row, column = min(rows - 1, int(y / BIN_UM)), min(columns - 1, int(x / BIN_UM))
        value = 100 * (SUPPLY_V - volts) / SUPPLY_V
        drop[row][column] = value if drop[row][column] is None else max(drop[row][column], value)

    write_png(f"{arguments.out}_density.png", density, 0.0, 1.0)
    worst = max(value for row in drop for value in row if value is not None)
    write_png(f"{arguments.out}_drop.png", drop, 0.0, worst)

    # Slices: cell density over the slice's height, keep-out excluded
    keepout = [b["rect"] for b in design.blockages if b["kind"] == "placement"]
    print(f"{'slice':<6} {'x from':>8} {'x to':>8} {'cells um2':>10} {'free um2':>9} {'density':>8}")
    for index in range(SLICES):
        slice_box = edges[index + 1] - edges[index]
        blocked = 0.0
        for rect in keepout:
            overlap_x = max(0.0, min(rect[2] / units, edges[index + 1]) - max(rect[0] / units, edges[index]))
            blocked += overlap_x * (rect[3] - rect[1]) / units
        free = slice_box * height - blocked
        print(f"{index:<6} {edges[index]:>8.2f} {edges[index + 1]:>8.2f} {slice_area[index]:>10.1f} "
              f"{free:>9.1f} {slice_area[index] / free:>8.3f}")

    # Drop near the keep-out corner against the rest of the tile
    corner = [value for row_index, row in enumerate(drop) for column_index, value in enumerate(row)
              if value is not None and column_index * BIN_UM >= width - 24 and row_index * BIN_UM >= height - 24]
    print(f"worst drop {worst:.3f}% of the supply, worst within 24 um of the keep-out corner "
          f"{max(corner) if corner else float('nan'):.3f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
