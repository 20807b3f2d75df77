#!/usr/bin/env python3
import argparse
import pathlib
import sys

INSERTION_LIMIT = {"clk_link": 380.0, "clk_half": 450.0, "clk_quarter": 450.0}
SKEW_LIMIT = 60.0
RATIO_CLOCKS = ("clk_link", "clk_half", "clk_quarter")
MODE_CLOCKS = {"func": RATIO_CLOCKS + ("clk_reg",), "shift": ("scan_clk",)}


def read_dump(path):
    """Sinks and crossings of one corner, as written by clock_report.tcl."""
    dump = {"sinks": [], "crossings": [], "unclocked": [], "unordered": None, "corner": None, "stage": None,
            "mode": None}
    lines = pathlib.Path(path).read_text().splitlines()
    if not lines or lines[-1] != "end":
        raise ValueError(f"{path} is cut short: no end line")
    for number, line in enumerate(lines[:-1], 1):
        fields = line.split()
        try:
            kind = fields[0]
            if kind in ("stage", "corner", "mode"):
                dump[kind] = fields[1]
            elif kind == "sink":
                clock, role, early, late, pin = fields[1:]
                dump["sinks"].append((clock, role, float(early), float(late), pin))
            elif kind == "crossing":
                launch, capture, arrival, least, most, pin = fields[1:]
                dump["crossings"].append((launch, capture, float(arrival), float(least), float(most), pin))
            elif kind == "unclocked":
                dump["unclocked"].append(line)
            elif kind == "unordered":
                dump["unordered"] = int(fields[1])
            else:
                raise ValueError
        except ValueError:
            raise ValueError(f"{path}:{number}: unreadable line: {line}") from None
    if dump["corner"] is None or dump["mode"] not in MODE_CLOCKS:
        raise ValueError(f"{path} has no corner or no known mode line")
    if dump["mode"] == "func" and dump["unordered"] is None:
        raise ValueError(f"{path} has no unordered line")
    return dump


def judge(dump, faults):
    """Insertion and skew go by the nominal arrival, halfway between the early
    and the late one, since the derates are a margin of the timing checks."""
    corner = dump["corner"]
    mode = dump["mode"]
    print(f"Corner {corner}, mode {mode}, stage {dump['stage']}")
    print()
    print(f"{'clock':12s} {'registers':>9s} {'macro pins':>10s} {'least':>7s} {'insertion':>9s} {'limit':>6s} "
          f"{'late':>7s} {'skew':>6s} {'limit':>6s}")
    for clock in MODE_CLOCKS[mode]:
        sinks = [sink for sink in dump["sinks"] if sink[0] == clock]
        if not sinks:
            faults.append(f"{corner} {mode}: no sink of {clock}")
            continue
        nominal = [(early + late) / 2 for _, _, early, late, _ in sinks]
        insertion = max(nominal)
        late = max(sink[3] for sink in sinks)
        skew = max(nominal) - min(nominal)
        registers = sum(1 for sink in sinks if sink[1] == "register")
        limit = INSERTION_LIMIT.get(clock)
        skew_limit = SKEW_LIMIT
        print(f"{clock:12s} {registers:9d} {len(sinks) - registers:10d} {min(nominal):7.1f} {insertion:9.1f} "
              f"{limit if limit else '-':>6} {late:7.1f} {skew:6.1f} {skew_limit:>6}")
        if limit and insertion > limit:
            faults.append(f"{corner} {mode}: {clock} insertion {insertion:.1f} ps is over {limit:.0f} ps")
        if skew > skew_limit:
            worst = max(sinks, key=lambda sink: abs((sink[2] + sink[3]) / 2 - sum(nominal) / len(nominal)))
            faults.append(f"{corner} {mode}: {clock} skew {skew:.1f} ps is over {skew_limit:.0f} ps (farthest {worst[4]})")

    print()
    if mode != "func":
        if dump["unclocked"]:
            faults.append(f"{corner} {mode}: {len(dump['unclocked'])} sinks without exactly one clock, "
                          f"first {dump['unclocked'][0]}")
        return
    print(f"{'crossing':28s} {'pins':>6s} {'capture later':>14s} {'launch later':>13s}  worst pin")
    for launch in RATIO_CLOCKS:
        for capture in RATIO_CLOCKS:
            if launch == capture:
                continue
            paths = [path for path in dump["crossings"] if path[0] == launch and path[1] == capture]
            name = f"{launch} -> {capture}"
            if not paths:
                print(f"{name:28s} {0:6d} {'-':>14s} {'-':>13s}")
                continue
            later_capture = max(paths, key=lambda path: path[2] - path[3])
            later_launch = max(paths, key=lambda path: path[4] - path[2])
            hold_side = later_capture[2] - later_capture[3]
            setup_side = later_launch[4] - later_launch[2]
            worst = later_capture if hold_side >= setup_side else later_launch
            print(f"{name:28s} {len(paths):6d} {hold_side:14.1f} {setup_side:13.1f}  {worst[5]}")
            if max(hold_side, setup_side) > SKEW_LIMIT:
                faults.append(f"{corner} {mode}: {name} skew {max(hold_side, setup_side):.1f} ps at {worst[5]} "
                              f"is over {SKEW_LIMIT:.0f} ps")
    print()
    if dump["unclocked"]:
        faults.append(f"{corner} {mode}: {len(dump['unclocked'])} sinks without exactly one clock, "
                      f"first {dump['unclocked'][0]}")
    if dump["unordered"]:
        faults.append(f"{corner} {mode}: {dump['unordered']} cells left out of the order of the logic, "
                      "so crossings behind them were not traced")


def main():
    parser = argparse.ArgumentParser(description="Insertion, skew per clock domain and skew across the "
                                     "crossings among the ratio clocks, from one dump a corner.")
    parser.add_argument("dumps", nargs="+")
    options = parser.parse_args()
    faults = []
    for path in options.dumps:
        try:
            dump = read_dump(path)
        except (OSError, ValueError) as error:
            faults.append(str(error))
            continue
        judge(dump, faults)
    for fault in faults:
        print("FAIL", fault)
    if not faults:
        print("PASS insertion and skew within the limits at every corner")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
