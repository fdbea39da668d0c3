#!/usr/bin/env python3
# =============================================================================
# cell_total.py
# Placed cells of eight tiles and the top against the plan
# =============================================================================

# Usage: cell_total.py TILE_REPORT.json TOP_REPORT.json
# Placed cells exclude fill, decap and taps, as the sign-off counts them.
import json
import sys

# Corrected plan of the specification (section 1.1); the first estimate was 212,000
PLANNED   = 114000
TOLERANCE = 0.10
TILES     = 8


def placed_cells(path):
    with open(path) as handle:
        report = json.load(handle)
    figure = report.get("checks", {}).get("placement", {}).get("figures", {}).get("placed_cells")
    if not figure or not isinstance(figure.get("value"), (int, float)):
        raise ValueError(f"{path}: no placed_cells figure")
    return int(figure["value"])


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: cell_total.py TILE_REPORT.json TOP_REPORT.json")
    try:
        tile = placed_cells(sys.argv[1])
        top = placed_cells(sys.argv[2])
    except (OSError, ValueError, json.JSONDecodeError) as error:
        print(f"CELL TOTAL FAIL: {error}")
        return 1
    total = TILES * tile + top
    share = total / PLANNED
    print(f"tile {tile}, top {top}, total {total} placed cells, {100 * share:.1f}% of the planned {PLANNED}")
    print(f"FIGURE placed_cells_total {total}")
    if abs(share - 1.0) > TOLERANCE:
        print(f"CELL TOTAL FAIL: {total} is not within {100 * TOLERANCE:.0f}% of {PLANNED}")
        return 1
    print("CELL TOTAL PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
