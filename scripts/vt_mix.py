#!/usr/bin/env python3
# =============================================================================
# vt_mix.py
# SLVT share of the placed cells
# =============================================================================

import argparse
import re
import sys

import defread

# Limit of the requirements: SLVT at most 32% of cells
SLVT_LIMIT = 0.32

NOT_COUNTED = re.compile(r"^(FILLER|DECAP|TAPCELL)")
FLAVOUR     = re.compile(r"_ASAP7_75t_(SL|L|R|SRAM)$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("defs", nargs="+", help="placed DEF of each level")
    arguments = parser.parse_args()

    counts = {}
    for path in arguments.defs:
        try:
            design = defread.Def(path)
        except (OSError, defread.ParseError, ValueError, IndexError) as error:
            print(f"VT MIX FAIL: cannot read {path}: {error}")
            return 1
        level = {}
        for component in design.components.values():
            master = component["master"]
            if NOT_COUNTED.match(master):
                continue
            match = FLAVOUR.search(master)
            flavour = match.group(1) if match else "macro"
            level[flavour] = level.get(flavour, 0) + 1
        cells = sum(count for flavour, count in level.items() if flavour != "macro")
        if cells == 0:
            print(f"VT MIX FAIL: {path} has no standard cells")
            return 1
        share = level.get("SL", 0) / cells
        print(f"{path}: {cells} cells, " + ", ".join(f"{flavour} {count}" for flavour, count in sorted(level.items()))
              + f", SLVT {100 * share:.1f}%")
        counts[path] = (cells, level.get("SL", 0))

    worst = max(slvt / cells for cells, slvt in counts.values())
    if worst > SLVT_LIMIT:
        print(f"VT MIX FAIL: SLVT share {100 * worst:.1f}% over {100 * SLVT_LIMIT:.0f}%")
        return 1
    print(f"VT MIX PASS: worst SLVT share {100 * worst:.1f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
