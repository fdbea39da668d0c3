#!/usr/bin/env python3
# =============================================================================
# check_handoff_sdc.py
# Hand-off SDC slacks against the sign-off figures
# =============================================================================

# Usage: check_handoff_sdc.py SIGNOFF_REPORT.json TIMING_REPORT...
# Each timing report is one of check_sdc.tcl, for one level, mode and corner.
import json
import re
import sys

TOLERANCE_PS = 1.0
CORNERS      = ("SS", "TT", "FF")
CHECKS       = ("setup", "hold")

HEAD   = re.compile(r"level (\w+) mode (\w+) corner (\w+)")
SLACK  = re.compile(r"(setup|hold)_wns_ps (-?[0-9]+\.[0-9]+)")
FIGURE = re.compile(r"(setup|hold)_slack_(\w+)_(\w+)_ns")


def signoff_figures(path):
    with open(path) as handle:
        report = json.load(handle)
    if report.get("verdict") is None:
        raise ValueError(f"{path}: no verdict, the run did not finish")
    found = {}
    for name, value in report.get("figures", {}).items():
        match = FIGURE.fullmatch(name)
        if match and match.group(3) in CORNERS:
            if not isinstance(value, (int, float)):
                raise ValueError(f"{path}: {name} is not a number")
            found[match.group(2), match.group(3), match.group(1)] = value * 1000.0
    return report.get("top", report.get("name", "?")), found


def timing_report(path):
    with open(path) as handle:
        lines = [handle.readline() for _ in range(3)]
    head = HEAD.fullmatch(lines[0].strip())
    if not head:
        raise ValueError(f"{path}: first line not read: {lines[0].strip()!r}")
    slacks = {}
    for line in lines[1:]:
        match = SLACK.fullmatch(line.strip())
        if not match:
            raise ValueError(f"{path}: slack line not read: {line.strip()!r}")
        slacks[match.group(1)] = float(match.group(2))
    if set(slacks) != set(CHECKS):
        raise ValueError(f"{path}: setup and hold slacks not both given")
    return head.groups(), slacks


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: check_handoff_sdc.py SIGNOFF_REPORT.json TIMING_REPORT...")
    try:
        level, figures = signoff_figures(sys.argv[1])
        measured = {}
        for path in sys.argv[2:]:
            (report_level, mode, corner), slacks = timing_report(path)
            if report_level != level:
                raise ValueError(f"{path}: level {report_level}, but the sign-off report is of {level}")
            if (mode, corner, "setup") in measured:
                raise ValueError(f"{path}: {mode} at {corner} is given twice")
            for check in CHECKS:
                measured[mode, corner, check] = slacks[check]
    except (OSError, ValueError) as error:
        print(f"HANDOFF SDC FAIL: {error}")
        return 1

    failures = []
    if not figures:
        failures.append(f"no setup or hold figure at {' or '.join(CORNERS)} in {sys.argv[1]}")
    modes = {mode for mode, _, _ in figures} | {mode for mode, _, _ in measured}
    wanted = {(mode, corner, check) for mode in modes for corner in CORNERS for check in CHECKS}
    for key in sorted(set(figures) | set(measured) | wanted):
        mode, corner, check = key
        label = f"{level} {mode} {corner} {check}"
        if key not in figures:
            failures.append(f"{label}: no sign-off figure {check}_slack_{mode}_{corner}_ns")
        elif key not in measured:
            failures.append(f"{label}: not timed with the hand-off SDC")
        else:
            difference = measured[key] - figures[key]
            verdict = "ok" if abs(difference) <= TOLERANCE_PS else "DIFFERS"
            print(f"{label}: sign-off {figures[key]:.3f} ps, hand-off {measured[key]:.3f} ps, "
                  f"difference {difference:+.3f} ps, {verdict}")
            if verdict != "ok":
                failures.append(f"{label}: {difference:+.3f} ps from the sign-off, more than {TOLERANCE_PS} ps")
    for failure in failures:
        print(f"HANDOFF SDC FAIL: {failure}")
    if failures:
        return 1
    print(f"HANDOFF SDC PASS {level}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
