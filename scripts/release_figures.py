#!/usr/bin/env python3
# =============================================================================
# release_figures.py
# Main sign-off figures of two builds side by side
# =============================================================================

# Usage: release_figures.py OLD_BUILD NEW_BUILD LEF...
# Each build folder holds signoff/LEVEL/report.json and LEVEL/final/LEVEL.def
# of both levels. Prints, for each level, the worst setup and hold slack of
# every mode and corner, the placed cells, the hold buffers of timing repair
# with their area, the workload power and the static drop of each rail.
import json
import os
import re
import subprocess
import sys

LEVELS  = ("eq_tile", "eq_top")
CORNERS = ("SS", "TT", "FF")
MODES   = ("func", "shift")
HERE    = os.path.dirname(os.path.abspath(__file__))


def report(build, level):
    path = os.path.join(build, "signoff", level, "report.json")
    with open(path) as handle:
        data = json.load(handle)
    if data.get("checks", {}).get("slack", {}).get("status") != "pass":
        raise SystemExit(f"release_figures.py: {path} has no passing slack check")
    return data


def figure(data, name):
    value = data.get("figures", {}).get(name)
    if value is None:
        raise SystemExit(f"release_figures.py: no figure {name}")
    return value


def drops(data):
    found = {}
    for item in data["checks"].get("ir", {}).get("items", []):
        match = re.fullmatch(r"drop/(\w+)", item["name"])
        value = re.match(r"\s*([0-9.]+) %", item["text"])
        if match and value:
            found[match.group(1)] = float(value.group(1))
    if set(found) != {"VDD", "VSS"}:
        raise SystemExit("release_figures.py: no drop of both rails")
    return found


def hold_buffers(build, level, lefs):
    definition = os.path.join(build, level, "final", f"{level}.def")
    output = subprocess.run([sys.executable, os.path.join(HERE, "hold_buffers.py"), definition, *lefs],
                            capture_output=True, text=True)
    if output.returncode:
        raise SystemExit(f"release_figures.py: hold_buffers.py failed: {output.stderr.strip()}")
    values = dict(re.findall(r"^FIGURE (\S+) (\S+)$", output.stdout, re.M))
    return int(values["hold_buffers"]), float(values["hold_buffer_area_um2"])


def rows(build, level, lefs):
    data = report(build, level)
    table = []
    for mode in MODES:
        for corner in CORNERS:
            for side in ("setup", "hold"):
                value = figure(data, f"{side}_slack_{mode}_{corner}_ns") * 1000
                table.append((f"{side} slack {mode} {corner} (ps)", f"{value:.1f}"))
    count, area = hold_buffers(build, level, lefs)
    table.append(("hold buffers", f"{count}"))
    table.append(("hold buffer area (um2)", f"{area:.1f}"))
    table.append(("placed cells", f"{int(figure(data, 'placed_cells'))}"))
    table.append(("workload power (mW)", f"{figure(data, 'power_mw'):.2f}"))
    for rail, value in sorted(drops(data).items()):
        table.append((f"static drop {rail} (%)", f"{value:.3f}"))
    return table


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: release_figures.py OLD_BUILD NEW_BUILD LEF...")
    old, new, lefs = sys.argv[1], sys.argv[2], sys.argv[3:]
    for level in LEVELS:
        before, after = rows(old, level, lefs), rows(new, level, lefs)
        print(f"{level}")
        for (name, first), (_, second) in zip(before, after):
            print(f"  {name:30s} {first:>10s} {second:>10s}")


if __name__ == "__main__":
    main()
