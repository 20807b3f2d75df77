#!/usr/bin/env python3
"""Fails on negative setup or hold slack of the routed layout unless signoff/pending lists it at that figure."""
import re
import sys

KEYS = {"max": "setup_slack", "min": "hold_slack"}

# A row's figure is rounded to 0.1 ps, and the flow repeats exactly at its fixed thread count, so
# a slack more than half a picosecond below the row's figure is a new miss.
TOLERANCE_PS = 0.5


def pending_rows(path):
    rows = {}
    for line in open(path):
        words = line.split(maxsplit=1)
        if words and not line.startswith("#"):
            rows[words[0]] = words[1] if len(words) > 1 else ""
    return rows


def row_figure(text):
    match = re.search(r"(-?\d+(?:\.\d+)?) ps\b", text)
    return float(match[1]) if match else None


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
    rows = pending_rows(sys.argv[2])
    failed = False
    for kind, key in KEYS.items():
        slack = slacks[kind]
        if slack >= 0:
            print(f"{key}: {slack:.2f} ps")
            continue
        if key not in rows:
            print(f"FAIL slack: {key} {slack:.2f} ps is negative and not listed in {sys.argv[2]}")
            failed = True
            continue
        figure = row_figure(rows[key])
        if figure is None:
            print(f"FAIL slack: the {key} row of {sys.argv[2]} gives no figure in ps")
            failed = True
        elif slack < figure - TOLERANCE_PS:
            print(f"FAIL slack: {key} {slack:.2f} ps is worse than the {figure} ps that {sys.argv[2]} lists"
                  f" (tolerance {TOLERANCE_PS} ps)")
            failed = True
        else:
            print(f"{key}: {slack:.2f} ps, listed in {sys.argv[2]} at {figure} ps")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
