#!/usr/bin/env python3
# =============================================================================
# compare_slacks.py
# Endpoint slacks of two parasitic extractions, side by side
# =============================================================================

# Usage: compare_slacks.py REFERENCE.rpt OTHER.rpt [--count N]
# Both files are written by flow/correlation/slacks.tcl for one level, mode and
# corner. REFERENCE is timed with the sign-off's parasitics. The N worst
# endpoints of the reference are looked up in OTHER, and each difference
# (OTHER minus REFERENCE) must stay within max(1 ps, 1% of the reference
# slack). Exit 1 on a miss, 2 on a file that cannot be used.
import argparse
import re
import statistics
import sys

FLOOR_PS = 1.0
SHARE = 0.01
HEADER = re.compile(r"^# level (\S+) mode (\S+) corner (\S+) check (\S+)$")
ENDPOINT = re.compile(r"^(\S+) (-?\d+\.\d+)$")


def fail(message):
    print(f"compare_slacks: ERROR {message}")
    sys.exit(2)


def read(path):
    """(header, {endpoint: slack in ps}) of one report."""
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    header = None
    slacks = {}
    with handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            match = HEADER.match(line)
            if match:
                header = match.groups()
                continue
            if line.startswith("# "):
                continue
            match = ENDPOINT.match(line)
            if not match:
                fail(f"{path}:{number}: unparsed line '{line}'")
            name, slack = match.group(1), float(match.group(2))
            if name in slacks:
                fail(f"{path}:{number}: endpoint {name} given twice")
            slacks[name] = slack
    if header is None:
        fail(f"{path}: no '# level ... check ...' line")
    if not slacks:
        fail(f"{path}: no endpoint")
    return header, slacks


def percentile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(share * len(ordered)))]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference")
    parser.add_argument("other")
    parser.add_argument("--count", type=int, default=1000)
    args = parser.parse_args()
    if args.count < 1:
        fail("--count must be at least 1")

    reference_header, reference = read(args.reference)
    other_header, other = read(args.other)
    if reference_header != other_header:
        fail(f"the reports differ in level, mode, corner or check: "
             f"{' '.join(reference_header)} against {' '.join(other_header)}")
    print("level {} mode {} corner {} check {}".format(*reference_header))

    worst = sorted(reference, key=lambda name: (reference[name], name))[:args.count]
    missing = [name for name in worst if name not in other]
    if missing:
        fail(f"{len(missing)} of the {len(worst)} worst reference endpoints are not in "
             f"{args.other}, first {missing[0]}")
    if len(worst) < args.count:
        print(f"note: the reference has {len(reference)} endpoints, fewer than the {args.count} asked")

    differences = []
    misses = []
    for name in worst:
        difference = other[name] - reference[name]
        bound = max(FLOOR_PS, SHARE * abs(reference[name]))
        differences.append((difference, name))
        if abs(difference) > bound + 1e-9:
            misses.append((difference, name, bound))
    magnitudes = [abs(difference) for difference, _ in differences]
    largest = max(differences, key=lambda item: (abs(item[0]), item[1]))
    reference_worst = worst[0]
    other_worst = min(other, key=lambda name: (other[name], name))

    print(f"endpoints compared: {len(worst)} worst of {len(reference)} in the reference, "
          f"{len(other)} in the other")
    print(f"reference slack: {reference[reference_worst]:.3f} to {reference[worst[-1]]:.3f} ps, "
          f"worst at {reference_worst}")
    print(f"other worst slack: {other[other_worst]:.3f} ps at {other_worst}")
    print(f"difference (other - reference): median {statistics.median(d for d, _ in differences):+.3f} ps, "
          f"|p95| {percentile(magnitudes, 0.95):.3f} ps, worst {largest[0]:+.3f} ps at {largest[1]} "
          f"({reference[largest[1]]:.3f} -> {other[largest[1]]:.3f})")
    print(f"over the bound max({FLOOR_PS:g} ps, {SHARE * 100:g}% of |reference|): {len(misses)}")
    for difference, name, bound in sorted(misses, key=lambda item: -abs(item[0]))[:10]:
        print(f"  {name} {reference[name]:.3f} -> {other[name]:.3f} ({difference:+.3f}, bound {bound:.3f})")
    if misses:
        print("SLACK FAIL")
        sys.exit(1)
    print("SLACK PASS")


if __name__ == "__main__":
    main()
