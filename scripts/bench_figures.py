#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Lists the FIGURE lines that the bench runs of a sign-off "
                                     "run printed, and fails where a required figure is missing.")
    parser.add_argument("folder", help="output folder of the sign-off run")
    parser.add_argument("--require", nargs="*", default=[], help="figures that some bench run must print")
    options = parser.parse_args()

    logs = sorted(pathlib.Path(options.folder).glob("bench/run.*.log"))
    faults = []
    if not logs:
        faults.append(f"no bench run log in {options.folder}/bench")
    figures = {}
    print(f"{'run':24s} {'figure':20s} {'value':>10s}")
    for log in logs:
        run = log.name.removeprefix("run.").removesuffix(".log")
        for line in log.read_text(errors="replace").splitlines():
            match = re.fullmatch(r"FIGURE (\w+) (\S+)", line.strip())
            if match:
                name, value = match.groups()
                figures.setdefault(name, []).append(run)
                print(f"{run:24s} {name:20s} {value:>10s}")
    for name in options.require:
        if name not in figures:
            faults.append(f"no bench run prints the figure {name}")
    for fault in faults:
        print("FAIL", fault)
    if not faults:
        print(f"PASS {len(logs)} bench runs print {', '.join(sorted(figures))}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
