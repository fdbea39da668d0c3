#!/usr/bin/env python3
# =============================================================================
# check_floorplan.py
# Placed tile against floorplan and scan targets
# =============================================================================

import argparse
import re
import sys

import chains
import defread

# Targets of the specification, section 6.1 and 9
UTILIZATION_TARGET = 0.52
UTILIZATION_BAND   = 0.03
ASPECT_TARGET      = 2.0
ASPECT_BAND        = 0.02
KEEPOUT_UM         = 16.0
KEEPOUT_LAYERS     = ("M1", "M2", "M3", "M4")
SIGNAL_LAYERS      = ("M1", "M2", "M3", "M4", "M5", "M6")
TILE_CHAINS        = 4

NOT_PLACED_AREA = re.compile(r"^(FILLER|DECAP)")
SCAN_FLOP       = re.compile(r"^SDF")
PLAIN_FLOP      = re.compile(r"^DFF")


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def covers(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and outer[2] >= inner[2] and outer[3] >= inner[3]


def check_outline(design, misses, report):
    x0, y0, x1, y1 = design.die
    aspect = (x1 - x0) / (y1 - y0)
    report.append(f"die {(x1 - x0) / design.units:.3f} x {(y1 - y0) / design.units:.3f} um, aspect {aspect:.3f}")
    if abs(aspect - ASPECT_TARGET) > ASPECT_BAND * ASPECT_TARGET:
        misses.append(f"aspect ratio {aspect:.3f}, target {ASPECT_TARGET} (long edge horizontal)")


def find_keepout(design, misses):
    size = round(KEEPOUT_UM * design.units)
    x0, y0, x1, y1 = design.die
    found = None
    for blockage in design.blockages:
        if blockage["kind"] != "placement":
            continue
        bx0, by0, bx1, by1 = blockage["rect"]
        if bx1 - bx0 < size or by1 - by0 < size:
            continue
        at_top = by1 >= y1 - size // 2
        at_side = bx0 <= x0 + size // 2 or bx1 >= x1 - size // 2
        if at_top and at_side:
            found = blockage["rect"]
    if found is None:
        misses.append("no 16 x 16 um placement blockage at an outer (top) corner")
        return None
    for layer in KEEPOUT_LAYERS:
        if not any(b["kind"] == "routing" and b["layer"] == layer and covers(b["rect"], found)
                   for b in design.blockages):
            misses.append(f"keep-out has no routing blockage on {layer}")
    return found


def check_cells(design, macros, keepout, misses, report):
    cell_area = 0.0
    for name, component in design.components.items():
        master = component["master"]
        if master not in macros:
            misses.append(f"cell {name}: master {master} not in the LEF files")
            continue
        if component["place"] is None:
            misses.append(f"cell {name} is not placed")
            continue
        width, height = macros[master]["size"]
        if not NOT_PLACED_AREA.match(master):
            cell_area += width * height
        if keepout is not None:
            x, y, orient = component["place"]
            box = (x, y, x + round(width * design.units), y + round(height * design.units))
            if orient in ("E", "W", "FE", "FW"):
                box = (x, y, x + round(height * design.units), y + round(width * design.units))
            if overlaps(box, keepout):
                misses.append(f"cell {name} lies in the keep-out")
    return cell_area


def check_utilization(design, cell_area, keepout, misses, report):
    if not design.rows:
        misses.append("no rows")
        return
    site_height = sorted({row["y"] for row in design.rows})
    row_height = site_height[1] - site_height[0] if len(site_height) > 1 else 0
    core = (min(row["x"] for row in design.rows), min(row["y"] for row in design.rows),
            max(row["x"] + row["count"] * row["step"] for row in design.rows),
            max(row["y"] for row in design.rows) + row_height)
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / design.units ** 2
    keepout_area = 0.0
    if keepout is not None:
        clipped = (max(keepout[0], core[0]), max(keepout[1], core[1]),
                   min(keepout[2], core[2]), min(keepout[3], core[3]))
        if clipped[2] > clipped[0] and clipped[3] > clipped[1]:
            keepout_area = (clipped[2] - clipped[0]) * (clipped[3] - clipped[1]) / design.units ** 2
    utilization = cell_area / (core_area - keepout_area)
    report.append(f"cell area {cell_area:.1f} um2, core {core_area:.1f} um2 less keep-out "
                  f"{keepout_area:.1f} um2, utilization {100 * utilization:.1f}%")
    if abs(utilization - UTILIZATION_TARGET) > UTILIZATION_BAND:
        misses.append(f"utilization {100 * utilization:.1f}%, target {100 * UTILIZATION_TARGET:.0f}% "
                      f"+- {100 * UTILIZATION_BAND:.0f} points")


def bit_index(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else 0


def check_pins(design, misses, report):
    x0, y0, x1, y1 = design.die
    off_edge = []
    signal_pins = [pin for pin in design.pins.values() if pin["use"] not in ("POWER", "GROUND")]
    for pin in signal_pins:
        if pin["place"] is None:
            misses.append(f"pin {pin['name']} is not placed")
            continue
        if pin["layer"] not in SIGNAL_LAYERS:
            misses.append(f"pin {pin['name']} on layer {pin['layer']}, above the tile's signal layers")
        if pin["place"][1] - y0 > design.units:
            off_edge.append(pin["name"])
    if off_edge:
        misses.append(f"{len(off_edge)} pins not on the bottom edge, e.g. {off_edge[:3]}")
    report.append(f"{len(signal_pins)} signal pins, {len(signal_pins) - len(off_edge)} on the bottom edge")

    # Sample order: each bus runs west to east with its index
    for bus in ("win_data", "sym_hard", "sym_soft"):
        pins = sorted((bit_index(p["name"]), p["place"][0]) for p in design.pins.values()
                      if p["name"].startswith(bus + "[") and p["place"])
        if not pins:
            misses.append(f"bus {bus} has no pins")
            continue
        xs = [x for _, x in pins]
        if xs != sorted(xs):
            misses.append(f"bus {bus} is not in sample order along the edge")


def check_chains(design, macros, misses, report):
    flops = {name for name, c in design.components.items() if SCAN_FLOP.match(c["master"])}
    plain = sorted(name for name, c in design.components.items() if PLAIN_FLOP.match(c["master"])
                   and not c["master"].startswith("DFFASRHQN"))
    if plain:
        misses.append(f"{len(plain)} flip-flops without scan, e.g. {plain[:3]}")
    lengths, _, on_chain, chain_misses = chains.trace(design, macros, range(TILE_CHAINS))
    misses.extend(chain_misses)
    off_chain = sorted(flops - on_chain)
    if off_chain:
        misses.append(f"{len(off_chain)} scan flops off the chains, e.g. {off_chain[:3]}")
    values = list(lengths.values())
    if values and max(values) - min(values) > 1:
        misses.append(f"chain lengths {values} are not balanced")
    report.append(f"{len(flops)} scan flops, chains {values}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--settings", required=True, help="flow settings of the tile")
    arguments = parser.parse_args()

    try:
        design = defread.Def(arguments.def_path)
        macros = defread.lef_macros(arguments.lef)
        with open(arguments.settings) as handle:
            settings = handle.read()
    except (OSError, defread.ParseError, ValueError, IndexError) as error:
        print(f"FLOORPLAN CHECK FAIL: cannot read the inputs: {error}")
        return 1

    misses = []
    report = []
    check_outline(design, misses, report)
    keepout = find_keepout(design, misses)
    cell_area = check_cells(design, macros, keepout, misses, report)
    check_utilization(design, cell_area, keepout, misses, report)
    check_pins(design, misses, report)
    check_chains(design, macros, misses, report)

    # Routing layers of the flow settings
    layers = re.findall(r"^\s*set\s+signal_layers\s+(M\d)-(M\d)\s*$", settings, re.M)
    if not layers:
        misses.append("settings: no 'signal_layers' entry of the form Mi-Mj")
    elif layers[-1][0] not in SIGNAL_LAYERS or layers[-1][1] != SIGNAL_LAYERS[-1]:
        misses.append(f"settings: signal layers {'-'.join(layers[-1])}, the tile's top layer is M6")

    for line in report:
        print(line)
    for miss in misses:
        print(f"miss: {miss}")
    if misses:
        print(f"FLOORPLAN CHECK FAIL: {len(misses)} misses")
        return 1
    print("FLOORPLAN CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
