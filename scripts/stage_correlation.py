#!/usr/bin/env python3
# =============================================================================
# stage_correlation.py
# Placed and tree slacks against routed slacks
# =============================================================================

# Usage: stage_correlation.py PLACED.rpt TREE.rpt ROUTED.rpt
# The reports are those of flow/correlation/stage_slacks.tcl for one level and
# corner. Over the routed stage's endpoints, the 1,000 worst and all, it prints
# for each earlier stage the mean and standard deviation of its slack less the
# routed slack, the worst slack of both, and their correlation coefficient.
# Routed endpoints that an earlier stage lacks are counted and left out. Exit 2
# on an unparsed line, reports of different levels or corners, or a missing
# share over 1%.
import math
import sys

WORST = 1000
MISSING_SHARE = 0.01


def fail(message):
    print(f"STAGE CORRELATION ERROR {message}")
    sys.exit(2)


def read(path):
    header, slacks = {}, {}
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if line.startswith("# "):
                if len(fields) >= 3 and fields[1] in ("level", "endpoints"):
                    header.update(zip(fields[1::2], fields[2::2]))
                continue
            try:
                if len(fields) != 2:
                    raise ValueError
                endpoint, slack = fields[0], float(fields[1])
            except ValueError:
                fail(f"{path}:{number}: unparsed line '{line.rstrip()}'")
            if endpoint in slacks:
                fail(f"{path}:{number}: {endpoint} given twice")
            slacks[endpoint] = slack
    for key in ("level", "stage", "corner", "check", "endpoints"):
        if key not in header:
            fail(f"{path}: no {key} in the header")
    if int(header["endpoints"]) != len(slacks):
        fail(f"{path}: header counts {header['endpoints']} endpoints, {len(slacks)} listed")
    if not slacks:
        fail(f"{path}: no endpoint")
    return header, slacks


def statistics(pairs):
    count = len(pairs)
    offsets = [stage - routed for stage, routed in pairs]
    mean = sum(offsets) / count
    deviation = math.sqrt(sum((value - mean) ** 2 for value in offsets) / count)
    stage_mean = sum(stage for stage, _ in pairs) / count
    routed_mean = sum(routed for _, routed in pairs) / count
    covariance = sum((stage - stage_mean) * (routed - routed_mean) for stage, routed in pairs)
    spread = math.sqrt(sum((stage - stage_mean) ** 2 for stage, _ in pairs)
                       * sum((routed - routed_mean) ** 2 for _, routed in pairs))
    correlation = covariance / spread if spread else float("nan")
    return mean, deviation, min(stage for stage, _ in pairs), min(routed for _, routed in pairs), correlation


def main():
    if len(sys.argv) != 4:
        print("usage: stage_correlation.py PLACED.rpt TREE.rpt ROUTED.rpt")
        return 2
    reports = [read(path) for path in sys.argv[1:]]
    routed_header, routed = reports[-1]
    for path, (header, _) in zip(sys.argv[1:], reports):
        for key in ("level", "corner", "check"):
            if header[key] != routed_header[key]:
                fail(f"{path}: {key} {header[key]} against {routed_header[key]} of the routed report")
    ranked = sorted(routed, key=lambda endpoint: (routed[endpoint], endpoint))
    print(f"{routed_header['level']} {routed_header['corner']} {routed_header['check']}: "
          f"{len(routed)} routed endpoints, routed stage {routed_header['stage']}")
    print(f"{'stage':11} {'endpoints':>10} {'missing':>8} {'mean ps':>9} {'sd ps':>8} "
          f"{'worst ps':>9} {'routed ps':>10} {'r':>7}")
    failed = False
    for header, slacks in reports[:-1]:
        missing = [endpoint for endpoint in ranked if endpoint not in slacks]
        for label, endpoints in ((f"worst {WORST}", ranked[:WORST]), ("all", ranked)):
            pairs = [(slacks[endpoint], routed[endpoint]) for endpoint in endpoints if endpoint in slacks]
            if not pairs:
                fail(f"{header['stage']}: no endpoint shared with the routed stage")
            mean, deviation, worst, routed_worst, correlation = statistics(pairs)
            lost = len(endpoints) - len(pairs)
            print(f"{header['stage']:11} {label:>10} {lost:8d} {mean:9.2f} {deviation:8.2f} "
                  f"{worst:9.2f} {routed_worst:10.2f} {correlation:7.3f}")
        if missing:
            print(f"  {len(missing)} routed endpoints not at {header['stage']}, such as {', '.join(missing[:3])}")
        if len(missing) > MISSING_SHARE * len(routed):
            print(f"STAGE CORRELATION ERROR {header['stage']} lacks {len(missing)} of {len(routed)} routed endpoints")
            failed = True
    return 2 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
