#!/usr/bin/env python3
# =============================================================================
# flat_summary.py
# Flat timing reports of every mode and corner judged together
# =============================================================================

# Usage: flat_summary.py REPORT...
# Each report begins with the mode, the corner and the three slacks.
import re
import sys

KEYS = ("setup_wns_ps", "setup_tns_ps", "hold_wns_ps")


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: flat_summary.py REPORT...")
    failures = 0
    for path in sys.argv[1:]:
        values = {}
        try:
            with open(path) as handle:
                head = [next(handle) for _ in range(4)]
        except (OSError, StopIteration) as error:
            print(f"FLAT TIMING FAIL: {path}: {error or 'report too short'}")
            return 1
        for line in head[1:]:
            match = re.fullmatch(r"(\w+) (-?[0-9.]+|-?inf|nan)\s*", line)
            if match and match.group(1) in KEYS:
                values[match.group(1)] = float(match.group(2))
        if set(values) != set(KEYS) or any(value != value for value in values.values()):
            print(f"FLAT TIMING FAIL: {path}: slacks not read")
            return 1
        verdict = "met" if values["setup_wns_ps"] >= 0 and values["hold_wns_ps"] >= 0 else "MISSED"
        failures += verdict == "MISSED"
        print(f"{head[0].strip()}: setup {values['setup_wns_ps']:.1f} ps (TNS {values['setup_tns_ps']:.1f}), "
              f"hold {values['hold_wns_ps']:.1f} ps, {verdict}")
    if failures:
        print(f"FLAT TIMING FAIL: {failures} of {len(sys.argv) - 1} mode and corner pairs missed")
        return 1
    print("FLAT TIMING PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
