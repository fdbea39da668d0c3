#!/usr/bin/env python3
# =============================================================================
# hold_buffers.py
# Hold buffers of a routed layout, count and area
# =============================================================================

# Usage: hold_buffers.py DEF LEF...
# Timing repair names the buffers that it inserts for hold 'hold<N>'. Prints
# their count and area by master, and the total. A DEF without a COMPONENTS
# section, or a master that no LEF gives, is an error.
import re
import sys
from collections import Counter

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
HOLD_NAME = re.compile(r"^hold\d+$")


def master_areas(paths):
    areas = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    name = words[1]
                elif name and words[:1] == ["SIZE"] and len(words) >= 4:
                    areas[name] = float(words[1]) * float(words[3])
    return areas


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: hold_buffers.py DEF LEF...")
    areas = master_areas(sys.argv[2:])
    counts = Counter()
    inside = False
    seen = False
    with open(sys.argv[1]) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside, seen = True, True
            elif line.startswith("END COMPONENTS"):
                inside = False
            elif inside:
                match = COMPONENT.match(line)
                if match and HOLD_NAME.match(match.group(1)):
                    counts[match.group(2)] += 1
    if not seen:
        sys.exit(f"hold_buffers.py: {sys.argv[1]} has no COMPONENTS section")
    missing = sorted(set(counts) - set(areas))
    if missing:
        sys.exit(f"hold_buffers.py: no LEF gives {', '.join(missing)}")
    for master, count in sorted(counts.items()):
        print(f"{master:24s} {count:6d} {count * areas[master]:9.2f} um2")
    total = sum(counts.values())
    area = sum(count * areas[master] for master, count in counts.items())
    print(f"FIGURE hold_buffers {total}")
    print(f"FIGURE hold_buffer_area_um2 {area:.2f}")


if __name__ == "__main__":
    main()
