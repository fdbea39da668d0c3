#!/usr/bin/env python3
# =============================================================================
# compare_views.py
# Arc tables of two timing views side by side
# =============================================================================

# Usage: compare_views.py [--bound PS,SHARE] REFERENCE.lib OTHER.lib [...]  (pairs)
# Prints, for each pair, the largest difference OTHER minus REFERENCE of each
# timing type and table, and the pin where it lies. A clock-tree arc has no
# related pin. With --bound, every entry must lie within PS or SHARE of the
# reference entry, whichever is larger, and every table must be compared.
import re
import sys
from collections import defaultdict

PIN    = re.compile(r'\bpin\s*\(\s*"?([^")\s]+)"?\s*\)')
TIMING = re.compile(r'\btiming\s*\(\s*\)\s*\{')
TABLE  = re.compile(r'(\w+)\s*\(\s*\w+\s*\)\s*\{([^{}]*)\}')
VALUES = re.compile(r'values\s*\((.*?)\)\s*;', re.S)
NUMBER = re.compile(r'-?\d+(?:\.\d*)?(?:[eE]-?\d+)?')


def timing_bodies(text):
    """Each timing group's text, with the pin that holds it."""
    pins = [(match.start(), match.group(1)) for match in PIN.finditer(text)]
    for match in TIMING.finditer(text):
        depth, end = 1, match.end()
        while depth:
            brace = text.find("}", end) if text.find("{", end) == -1 else min(text.find("{", end), text.find("}", end))
            if brace == -1:
                raise ValueError("a timing group is not closed")
            depth += 1 if text[brace] == "{" else -1
            end = brace + 1
        owner = [name for start, name in pins if start < match.start()]
        if not owner:
            raise ValueError("a timing group outside any pin")
        yield owner[-1], text[match.end():end - 1]


def arcs(path):
    with open(path) as handle:
        text = handle.read()
    found = {}
    for pin, body in timing_bodies(text):
        related = re.search(r'related_pin\s*:\s*"?(\w+)', body)
        kind = re.search(r'timing_type\s*:\s*"?(\w+)', body)
        if not kind:
            raise ValueError(f"{path}: a timing group of {pin} has no type")
        source = related.group(1) if related else "-"
        for table, content in TABLE.findall(body):
            values = VALUES.search(content)
            if values:
                found[(pin, source, kind.group(1), table)] = [float(number) for number in NUMBER.findall(values.group(1))]
    if not found:
        raise ValueError(f"{path}: no timing table")
    return found


def main():
    arguments = sys.argv[1:]
    bound = None
    if arguments[:1] == ["--bound"]:
        try:
            bound = tuple(float(value) for value in arguments[1].split(","))
            if len(bound) != 2:
                raise ValueError
        except (IndexError, ValueError):
            sys.exit("usage: --bound takes PS,SHARE")
        arguments = arguments[2:]
    if len(arguments) < 2 or len(arguments) % 2 != 0:
        sys.exit("usage: compare_views.py [--bound PS,SHARE] REFERENCE.lib OTHER.lib [...]")
    failed = False
    for reference_path, other_path in zip(arguments[0::2], arguments[1::2]):
        try:
            reference, other = arcs(reference_path), arcs(other_path)
        except (OSError, ValueError) as error:
            print(f"VIEWS COMPARE FAIL: {error}")
            failed = True
            continue
        unmatched = sorted(set(reference) ^ set(other))
        if unmatched:
            print(f"VIEWS COMPARE FAIL: {len(unmatched)} tables in one view only ({unmatched[:2]})")
            failed = True
            continue

        # Output tables whose load index ends at another limit have other
        # sizes, and their entries do not correspond
        shapes = sorted(key for key in reference if len(reference[key]) != len(other[key]))
        worst = defaultdict(lambda: (0.0, ""))
        outside = []
        for key, values in reference.items():
            if key in shapes:
                continue
            difference = max((b - a for a, b in zip(values, other[key])), key=abs)
            kind = (key[2], key[3])
            if abs(difference) > abs(worst[kind][0]):
                worst[kind] = (difference, key[0])
            if bound:
                outside += [(b - a, key) for a, b in zip(values, other[key])
                            if abs(b - a) > max(bound[0], bound[1] * abs(a))]
        print(f"{other_path} against {reference_path}: {len(reference) - len(shapes)} tables compared, "
              f"{len(shapes)} of other sizes not compared")
        for (kind, table), (difference, pin) in sorted(worst.items()):
            print(f"  {kind:20s} {table:18s} {difference:+8.2f} at {pin}")
        if bound and shapes:
            print(f"VIEWS COMPARE FAIL: {len(shapes)} tables of other sizes, first {shapes[0]}")
            failed = True
        if outside:
            difference, key = max(outside, key=lambda item: abs(item[0]))
            print(f"VIEWS COMPARE FAIL: {len(outside)} entries beyond {bound[0]:g} ps or {bound[1]:.0%}, "
                  f"worst {difference:+.2f} in {key}")
            failed = True
    if bound and not failed:
        print(f"VIEWS COMPARE PASS within {bound[0]:g} ps or {bound[1]:.0%}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
