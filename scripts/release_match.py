#!/usr/bin/env python3
# =============================================================================
# release_match.py
# Files of the build against a release's manifests
# =============================================================================
"""Compares files of the build with the SHA-256 sums of a hand-off manifest,
and prints the sums of further files for the record. Every named file must
exist and match; an entry that the manifest lacks fails."""

import hashlib
import sys


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def read_manifest(path):
    entries = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 2:
                sys.exit("release_match.py: %s: unreadable line: %s" % (path, line.rstrip()))
            entries[fields[1][2:] if fields[1].startswith("./") else fields[1]] = fields[0]
    return entries


def parse(words):
    """Items NAME=PATH follow the --manifest that they are compared with."""
    groups = []
    records = []
    words = list(words)
    while words:
        word = words.pop(0)
        if word in ("--manifest", "--record"):
            if not words:
                sys.exit("release_match.py: %s needs a file" % word)
            if word == "--manifest":
                groups.append((words.pop(0), []))
            else:
                records.append(words.pop(0))
        elif "=" in word and groups:
            groups[-1][1].append(word.split("=", 1))
        else:
            sys.exit("usage: release_match.py --manifest FILE NAME=PATH.. [--manifest ..] [--record FILE]..")
    return groups, records


def main():
    groups, records = parse(sys.argv[1:])
    failures = 0
    compared = 0
    for manifest, items in groups:
        entries = read_manifest(manifest)
        for name, path in items:
            try:
                actual = digest(path)
            except OSError as error:
                print("FAIL %s: %s" % (name, error))
                failures += 1
                continue
            expected = entries.get(name)
            compared += 1
            if expected is None:
                print("FAIL %s: not in %s" % (name, manifest))
                failures += 1
            elif expected != actual:
                print("FAIL %s: %s, manifest %s" % (name, actual, expected))
                failures += 1
            else:
                print("same %s: %s" % (name, actual))
    for path in records:
        try:
            print("record %s: %s" % (path, digest(path)))
        except OSError as error:
            print("FAIL %s: %s" % (path, error))
            failures += 1
    if compared == 0:
        print("FAIL nothing compared")
        failures += 1
    print("RELEASE MATCH %s: %d compared, %d failed" % ("FAIL" if failures else "PASS", compared, failures))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
