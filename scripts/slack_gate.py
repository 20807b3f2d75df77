#!/usr/bin/env python3
"""Fails on negative setup or hold slack of the routed layout unless signoff/pending lists it."""
import re
import sys

KEYS = {"max": "setup_slack", "min": "hold_slack"}


def pending_keys(path):
    keys = set()
    for line in open(path):
        words = line.split()
        if words and not line.startswith("#"):
            keys.add(words[0])
    return keys


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: slack_gate.py FINISH_LOG PENDING")
    slacks = {}
    for line in open(sys.argv[1]):
        match = re.match(r"worst slack (max|min) (\S+)$", line.strip())
        if match:
            slacks[match[1]] = float(match[2])
    missing = [kind for kind in KEYS if kind not in slacks]
    if missing:
        print(f"FAIL slack: no worst {' or '.join(missing)} slack in {sys.argv[1]}")
        return 1
    listed = pending_keys(sys.argv[2])
    failed = False
    for kind, key in KEYS.items():
        slack = slacks[kind]
        if slack >= 0:
            print(f"{key}: {slack:.1f} ps")
        elif key in listed:
            print(f"{key}: {slack:.1f} ps, listed in {sys.argv[2]}")
        else:
            print(f"FAIL slack: {key} {slack:.1f} ps is negative and not listed in {sys.argv[2]}")
            failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
