#!/usr/bin/env python3
# =============================================================================
# signoff_verdict.py
# Whole sign-off run passed, or failed only where pending
# =============================================================================
"""Reads a sign-off run's report.json and the project's pending list. Passes
when the verdict is PASS, or when every failed item of the run is listed in
the pending list (NAME:CHECK:ITEM, with * allowed); the hand-off package is
then made from that run and says so. A run without a verdict fails."""

import fnmatch
import json
import sys

PASSED = {"pass", "n/a", "na", "not applicable"}


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: signoff_verdict.py REPORT.json PENDING")
    try:
        with open(sys.argv[1]) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        print("VERDICT FAIL: %s" % error)
        sys.exit(1)
    name = report.get("name")
    verdict = report.get("verdict")
    if not name or not verdict:
        print("VERDICT FAIL: %s has no name or verdict, the run did not finish" % sys.argv[1])
        sys.exit(1)
    if verdict == "PASS":
        print("VERDICT PASS %s: SIGNOFF PASS" % name)
        return

    rows = []
    with open(sys.argv[2]) as handle:
        for line in handle:
            if line.strip() and not line.startswith("#"):
                rows.append(line.split()[0])
    failed = []
    for check, result in report.get("checks", {}).items():
        if str(result.get("status", "")).lower() in PASSED:
            continue
        items = [item["name"] for item in result.get("items", [])
                 if str(item.get("status", "")).lower() not in PASSED]
        failed += ["%s:%s:%s" % (name, check, item) for item in items] or ["%s:%s" % (name, check)]
    unlisted = [key for key in failed
                if not any(fnmatch.fnmatchcase(key, row) or fnmatch.fnmatchcase(key.rsplit(":", 1)[0], row)
                           for row in rows)]
    for key in failed:
        print("%s %s" % ("unlisted" if key in unlisted else "pending", key))
    if not failed or unlisted:
        print("VERDICT FAIL %s: SIGNOFF %s, %d failed items not in the pending list" % (name, verdict, len(unlisted)))
        sys.exit(1)
    print("VERDICT OPEN %s: SIGNOFF %s, every failed item is in the pending list" % (name, verdict))


if __name__ == "__main__":
    main()
