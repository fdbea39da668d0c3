#!/usr/bin/env python3
# =============================================================================
# compare_spef.py
# Per-net parasitics of two SPEF files of one layout, side by side
# =============================================================================

# Usage: compare_spef.py REFERENCE.spef OTHER.spef [--bounds total,coupling,res]
#                        [--json FILE]
# REFERENCE is the sign-off's extraction, OTHER the layout flow's. For every
# net with a load (an input pin or an output port) in both files it compares
#   total     capacitance, ground plus coupling, as the *CAP section sums it
#   coupling  capacitance between nets alone
#   res       resistance: the sum of the *RES section, cut resistances included
# and prints, for each figure, OTHER over REFERENCE summed over the nets, and
# the median, 95th percentile and worst of the per-net relative difference.
# Nets whose reference figure is under a floor (0.05 fF, 1 ohm) count by their
# absolute difference against that floor, so that tiny nets do not decide.
# With --bounds, it exits 1 where the 95th percentile of any figure's
# |difference| exceeds its bound (in percent), or where the two files share
# under 99% of their loaded nets. An unreadable file, a net section that does
# not parse, or an empty comparison is an error (exit 2).
import argparse
import json
import re
import statistics
import sys

FLOOR = {"total": 5e-5, "coupling": 5e-5, "res": 1.0}   # pF, pF, ohm
UNIT = {"PF": 1.0, "FF": 1e-3, "NF": 1e3}
RES_UNIT = {"OHM": 1.0, "KOHM": 1e3}


def clean(name):
    """A name with its escapes dropped, so that two writers' spellings meet."""
    return name.replace("\\", "")


def read(path):
    """{net: {'total', 'coupling', 'res', 'loads'}} of one SPEF file."""
    try:
        handle = open(path, errors="replace")
    except OSError as error:
        raise SystemExit(f"compare_spef: ERROR cannot read {path}: {error}") from None
    names = {}
    cap_scale, res_scale = None, None
    nets = {}
    section = None
    current = None
    with handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("//"):
                continue
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                cap_scale = float(value) * UNIT[unit.upper()]
            elif line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                res_scale = float(value) * RES_UNIT[unit.upper()]
            elif line == "*NAME_MAP":
                section = "map"
            elif line.startswith("*D_NET"):
                fields = line.split()
                if len(fields) < 3:
                    raise SystemExit(f"compare_spef: ERROR {path}:{number}: unparsed net header")
                name = clean(names.get(fields[1], fields[1]))
                current = {"total": 0.0, "coupling": 0.0, "res": 0.0, "loads": 0}
                nets[name] = current
                section = "net"
            elif line == "*CONN":
                section = "conn"
            elif line == "*CAP":
                section = "cap"
            elif line == "*RES":
                section = "res"
            elif line == "*END":
                current, section = None, None
            elif line.startswith("*") and section == "map" and not line.startswith("*I ") and not line.startswith("*P "):
                key, _, value = line.partition(" ")
                if key[1:].isdigit():
                    names[key] = value.strip()
                else:
                    section = None
            elif section == "conn":
                fields = line.split()
                if fields[0] not in ("*I", "*P") or len(fields) < 3:
                    raise SystemExit(f"compare_spef: ERROR {path}:{number}: unparsed connection '{line}'")
                direction = fields[2]
                if (fields[0] == "*I" and direction == "I") or (fields[0] == "*P" and direction == "O"):
                    current["loads"] += 1
            elif section == "cap":
                fields = line.split()
                if len(fields) == 3:
                    current["total"] += float(fields[2])
                elif len(fields) == 4:
                    current["total"] += float(fields[3])
                    current["coupling"] += float(fields[3])
                else:
                    raise SystemExit(f"compare_spef: ERROR {path}:{number}: unparsed capacitance '{line}'")
            elif section == "res":
                fields = line.split()
                if len(fields) != 4:
                    raise SystemExit(f"compare_spef: ERROR {path}:{number}: unparsed resistance '{line}'")
                current["res"] += float(fields[3])
    if cap_scale is None or res_scale is None:
        raise SystemExit(f"compare_spef: ERROR {path}: no *C_UNIT or *R_UNIT")
    if not nets:
        raise SystemExit(f"compare_spef: ERROR {path}: no *D_NET")
    for net in nets.values():
        net["total"] *= cap_scale
        net["coupling"] *= cap_scale
        net["res"] *= res_scale
    return nets


def percentile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(share * len(ordered)))]


def compare(reference, other):
    loaded = [name for name, net in reference.items() if net["loads"]]
    shared = [name for name in loaded if name in other]
    if not shared:
        raise SystemExit("compare_spef: ERROR the files share no loaded net")
    result = {"nets": len(shared), "reference_nets": len(loaded),
              "missing": sorted(set(loaded) - set(other))[:10]}
    for figure, floor in FLOOR.items():
        ratios = []
        for name in shared:
            want, got = reference[name][figure], other[name][figure]
            ratios.append(((got - want) / max(want, floor), name))
        magnitudes = [abs(ratio) for ratio, _ in ratios]
        worst = max(ratios, key=lambda item: abs(item[0]))
        total_ref = sum(reference[name][figure] for name in shared)
        total_other = sum(other[name][figure] for name in shared)
        result[figure] = {
            "sum_ratio": total_other / total_ref if total_ref else float("nan"),
            "median": statistics.median(ratio for ratio, _ in ratios) * 100,
            "abs_median": statistics.median(magnitudes) * 100,
            "abs_p95": percentile(magnitudes, 0.95) * 100,
            "worst": worst[0] * 100, "worst_net": worst[1],
            "worst_ref": reference[worst[1]][figure], "worst_other": other[worst[1]][figure],
        }
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference")
    parser.add_argument("other")
    parser.add_argument("--bounds", help="95th-percentile bounds in percent: total,coupling,res")
    parser.add_argument("--json")
    args = parser.parse_args()
    result = compare(read(args.reference), read(args.other))
    print(f"nets with a load: {result['nets']} compared of {result['reference_nets']} in the reference")
    print(f"{'figure':9} {'sum ratio':>9} {'median %':>9} {'|med| %':>8} {'|p95| %':>8} {'worst %':>9}  worst net (reference -> other)")
    units = {"total": ("fF", 1e3), "coupling": ("fF", 1e3), "res": ("ohm", 1.0)}
    for figure in FLOOR:
        entry = result[figure]
        unit, scale = units[figure]
        print(f"{figure:9} {entry['sum_ratio']:9.4f} {entry['median']:9.2f} {entry['abs_median']:8.2f} "
              f"{entry['abs_p95']:8.2f} {entry['worst']:9.1f}  {entry['worst_net']} "
              f"({entry['worst_ref'] * scale:.3f} -> {entry['worst_other'] * scale:.3f} {unit})")
    if args.json:
        with open(args.json, "w") as handle:
            json.dump(result, handle, indent=1)
    failed = []
    if args.bounds:
        bounds = [float(value) for value in args.bounds.split(",")]
        if len(bounds) != 3:
            raise SystemExit("compare_spef: ERROR --bounds takes three numbers")
        for figure, bound in zip(FLOOR, bounds):
            if result[figure]["abs_p95"] > bound:
                failed.append(f"{figure} 95th percentile {result[figure]['abs_p95']:.2f}% over {bound}%")
        if result["nets"] < 0.99 * result["reference_nets"]:
            failed.append(f"only {result['nets']} of {result['reference_nets']} loaded nets in both files")
    for line in failed:
        print(f"SPEF FAIL {line}")
    if args.bounds and not failed:
        print("SPEF PASS")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
