#!/usr/bin/env python3
# =============================================================================
# ir_total.py
# Static drop of both levels added, at 1.25 times the virus power
# =============================================================================

# Usage: ir_total.py TILE_REPORT.json TOP_REPORT.json
# The drops of the two levels add, because the top feeds the tile's pins. Static
# drop is linear in current, so 1.25 times the power scales it by 1.25.
import json
import re
import sys

LIMIT_PCT   = 3.0
POWER_SCALE = 1.25
RAILS       = ("VDD", "VSS")


def drops(path):
    with open(path) as handle:
        report = json.load(handle)
    check = report.get("checks", {}).get("ir")
    if check is None or check.get("status") not in ("pass", "fail"):
        raise ValueError(f"{path}: the ir check did not run")
    found = {}
    for item in check.get("items", []):
        match = re.fullmatch(r"drop/(\w+)", item.get("name", ""))
        value = re.match(r"\s*([0-9.]+) %", item.get("text", ""))
        if match and value:
            found[match.group(1)] = float(value.group(1))
    missing = [rail for rail in RAILS if rail not in found]
    if missing:
        raise ValueError(f"{path}: no drop for {', '.join(missing)}")
    return found


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: ir_total.py TILE_REPORT.json TOP_REPORT.json")
    try:
        tile = drops(sys.argv[1])
        top = drops(sys.argv[2])
    except (OSError, ValueError, json.JSONDecodeError) as error:
        print(f"IR TOTAL FAIL: {error}")
        return 1
    worst = 0.0
    for rail in RAILS:
        total = POWER_SCALE * (tile[rail] + top[rail])
        worst = max(worst, total)
        print(f"{rail}: tile {tile[rail]:.3f}% + top {top[rail]:.3f}% = {tile[rail] + top[rail]:.3f}% "
              f"at the virus power, {total:.3f}% at {POWER_SCALE} times it")
    print(f"FIGURE ir_total_pct {worst:.3f}")
    if worst > LIMIT_PCT:
        print(f"IR TOTAL FAIL: {worst:.3f}% over {LIMIT_PCT}%")
        return 1
    print(f"IR TOTAL PASS: {worst:.3f}% at most, limit {LIMIT_PCT}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
