#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

EXCEPTIONS = ("set_false_path", "set_multicycle_path", "set_max_delay", "set_min_delay", "set_case_analysis",
              "set_disable_timing", "set_clock_groups", "create_generated_clock")
HELPER_WORDS = ("at_mean_arrival", "mean_clock_arrival")


def references(path):
    """{clock: (pin, early, late)} from the resolve step's list."""
    found = {}
    for line in pathlib.Path(path).read_text().splitlines():
        words = line.split()
        if len(words) != 6 or words[0] != "reference":
            raise SystemExit(f"{path}: unreadable line: {line}")
        found[words[1]] = (words[2], float(words[3]), float(words[4]))
    if not found:
        raise SystemExit(f"{path} names no reference register")
    return found


def statements(lines):
    """(first line index, text) of each command, joined over its continuation lines."""
    index = 0
    while index < len(lines):
        first = index
        text = lines[index]
        while text.endswith("\\") and index + 1 < len(lines):
            index += 1
            text = text[:-1] + " " + lines[index].strip()
        yield first, index, text
        index += 1


def write(arguments):
    """The project's SDC with each port budget counted from the clock's port, as numbers."""
    source = pathlib.Path(arguments.sdc)
    found = references(arguments.references)
    lines = source.read_text().splitlines()
    output = [f"# Written by scripts/handoff_sdc.py from {arguments.name} for the {arguments.corner} corner of the "
              f"routed layout.",
              "# Each port budget counts from the clock's arrival at the sink nearest its mean arrival, found on this",
              "# layout at this corner. The arrival there is given above each group, so that a chip that times the",
              "# block by its timing view can add it to an input's budget (late for -max, early for -min) and take",
              "# it from an output's (early for -max, late for -min).",
              ""]
    faults = []
    clock = None
    comment = []
    for first, last, text in statements(lines):
        stripped = text.strip()
        number = first + 1
        if stripped.startswith("#") or not stripped:
            comment = comment + [stripped] if stripped.startswith("#") else []
            output.append(text)
            continue
        if stripped.startswith("source "):
            # The sign-off's port budget helper, whose results the references hold.
            if not stripped.endswith("signoff/sdc.tcl"):
                faults.append(f"{source}:{number}: sources a file: {stripped}")
            continue
        match = re.fullmatch(r"set\s+outside\s+\[at_mean_arrival\s+(\w+)\]", stripped)
        if match:
            clock = match.group(1)
            if clock not in found:
                faults.append(f"{source}:{number}: no reference register for {clock}")
                continue
            pin, early, late = found[clock]
            output.append(f"# {clock} reaches {pin} at {early:.3f} ps early and {late:.3f} ps late.")
            comment = []
            continue
        if "{*}$outside" in stripped:
            if clock is None or clock not in found:
                faults.append(f"{source}:{number}: port budget before any reference clock")
                continue
            pin, early, late = found[clock]

            def resolve(match):
                return f"-clock {clock} -reference_pin [get_pins {{{pin}}}] -{match.group(1)} {match.group(2)}"

            resolved, count = re.subn(r"\{\*\}\$outside\s+-(max|min)\s+([-\d.]+)", resolve, stripped)
            if count != 1:
                faults.append(f"{source}:{number}: unreadable port budget: {stripped}")
            output.append(resolved)
            comment = []
            continue
        if any(word in stripped for word in HELPER_WORDS):
            faults.append(f"{source}:{number}: the helper is still used: {stripped}")
        command = stripped.split()[0]
        if command in EXCEPTIONS and not comment:
            faults.append(f"{source}:{number}: {command} has no reason written above it")
        if command not in EXCEPTIONS:
            comment = []
        output.extend(lines[first:last + 1])
    output += ["", "# The block's clock trees are built.", "set_propagated_clock [all_clocks]"]
    for index, line in enumerate(output):
        if any(word in line for word in ("at_mean_arrival", "mean_clock_arrival")) and not line.lstrip().startswith("#"):
            faults.append(f"{arguments.output}:{index + 1}: the helper is still used: {line.strip()}")
        if re.match(r"\s*source\s", line):
            faults.append(f"{arguments.output}:{index + 1}: sources a file: {line.strip()}")
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        return 1
    pathlib.Path(arguments.output).write_text("\n".join(output) + "\n")
    print(f"wrote {arguments.output} from {source} for {arguments.corner}: "
          + ", ".join(f"{name} {late:.1f}/{early:.1f} ps" for name, (pin, early, late) in sorted(found.items())))
    return 0


def figures(path):
    values = {}
    for line in pathlib.Path(path).read_text().splitlines():
        words = line.split()
        if len(words) < 3:
            raise SystemExit(f"{path}: unreadable line: {line}")
        values[" ".join(words[:-1])] = words[-1]
    if "worst max" not in values or "worst min" not in values:
        raise SystemExit(f"{path} has no worst slack")
    return values


def compare(arguments):
    """Every slack figure of the project's constraints against the hand-off's, to 0.01 ps."""
    project = figures(arguments.project)
    handoff = figures(arguments.handoff)
    faults = []
    for key in sorted(set(project) | set(handoff)):
        left, right = project.get(key, "missing"), handoff.get(key, "missing")
        same = left == right
        if not same and "missing" not in (left, right) and "-" not in (left, right):
            same = abs(float(left) - float(right)) <= 0.01
        if not same:
            faults.append(f"{key}: {left} with the project's SDC, {right} with the hand-off SDC")
    print(f"{arguments.project} against {arguments.handoff}: {len(project)} figures, {len(faults)} differ")
    if arguments.constraints:
        # The constraints as each session resolved and wrote them, comments and stamps aside.
        written = [[line for line in pathlib.Path(path).read_text().splitlines() if not line.startswith("#")]
                   for path in arguments.constraints]
        if not written[0]:
            faults.append(f"{arguments.constraints[0]} holds no constraint")
        for number, (left, right) in enumerate(zip(*written), 1):
            if left != right:
                faults.append(f"constraint {number} differs: {left} against {right}")
                break
        if len(written[0]) != len(written[1]):
            faults.append(f"{len(written[0])} constraints written from the project's SDC, {len(written[1])} from the hand-off's")
        print(f"{arguments.constraints[0]} against {arguments.constraints[1]}: {len(written[0])} constraints, "
              f"{'the same' if not faults else 'not the same'}")
    for fault in faults:
        print(f"FAIL {fault}")
    return 1 if faults else 0


def main():
    parser = argparse.ArgumentParser()
    steps = parser.add_subparsers(dest="step", required=True)
    writing = steps.add_parser("write")
    writing.add_argument("sdc")
    writing.add_argument("references")
    writing.add_argument("output")
    writing.add_argument("--corner", required=True)
    writing.add_argument("--name", help="the source's name as written in the header")
    comparing = steps.add_parser("compare")
    comparing.add_argument("project")
    comparing.add_argument("handoff")
    comparing.add_argument("--constraints", nargs=2, metavar=("PROJECT", "HANDOFF"),
                           help="the constraints that each session wrote")
    arguments = parser.parse_args()
    if arguments.step == "write":
        arguments.name = arguments.name or arguments.sdc
        return write(arguments)
    return compare(arguments)


if __name__ == "__main__":
    sys.exit(main())
