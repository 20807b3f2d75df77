#!/usr/bin/env python3
import argparse
import glob
import os
import pathlib
import re
import shlex
import subprocess
import sys

from handoff_lef import netlist_ports

CORNERS = ("SS", "FF")
MEMORIES = ("fakeram_256x128", "fakeram_256x64", "fakeregfile_128x64")
GROUPS = ("pcs", "div", "gen", "ana", "cap", "reg", "scan")
# Divided clocks seen from the chip: the timing view relates every port to
# clk_link, so each becomes a virtual clock of its ratio, with the multicycle
# that puts the view's clk_link edge on the divided clock's edge.
DIVIDED = {"clk_half": (2, ("gen_*", "ana_*")), "clk_quarter": (4, ("cap_*",))}

SLACK_PROCS = r"""
proc worst {arguments} {
    set paths [find_timing_paths {*}$arguments -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $paths]} { return - }
    format %.2f [sta::time_sta_ui [[lindex $paths 0] slack]]
}

proc slack_report {path {memory_pins {}}} {
    set channel [open $path w]
    foreach side {max min} {
        puts $channel "worst $side [worst [list -path_delay $side]]"
        foreach {name pattern} {pcs pcs_* div div_* gen gen_* ana ana_* cap cap_* reg reg_* scan scan_*} {
            set inputs [get_ports -quiet -filter "direction == input" $pattern]
            set outputs [get_ports -quiet -filter "direction == output" $pattern]
            set from [expr {[llength $inputs] ? [worst [list -path_delay $side -from $inputs]] : "-"}]
            set to [expr {[llength $outputs] ? [worst [list -path_delay $side -to $outputs]] : "-"}]
            puts $channel "port $name in $side $from"
            puts $channel "port $name out $side $to"
            if {[llength $memory_pins]} {
                set from [expr {[llength $inputs] ? [worst [list -path_delay $side -from $inputs -through $memory_pins]] : "-"}]
                set to [expr {[llength $outputs] ? [worst [list -path_delay $side -through $memory_pins -to $outputs]] : "-"}]
                puts $channel "memory $name in $side $from"
                puts $channel "memory $name out $side $to"
            }
        }
    }
    close $channel
}
"""


def kit_libraries(corner):
    platform = os.environ.get("PLATFORM_DIR")
    if not platform:
        raise SystemExit("PLATFORM_DIR is not set, so the kit's Liberty cannot be found")
    libraries = []
    # The slow files name the cell releases, as in the flow, since the kit holds two fast releases of some.
    for vt in ("RVT", "LVT", "SLVT"):
        for family in ("SEQ", "INVBUF", "SIMPLE", "AO", "OA"):
            found = glob.glob(f"{platform}/lib/NLDM/asap7sc7p5t_{family}_{vt}_SS_nldm_*.lib*")
            if len(found) != 1:
                raise SystemExit(f"{len(found)} slow Liberty files for {family} {vt}")
            library = found[0].replace("_SS_", f"_{corner}_")
            if not os.path.isfile(library):
                raise SystemExit(f"{library} is missing")
            libraries.append(library)
    return libraries, [f"{platform}/lib/NLDM/{memory}.lib" for memory in MEMORIES]


def wrapper(netlist, path):
    """A chip-side module holding the block as a box, with the block's ports."""
    text = pathlib.Path(netlist).read_text()
    declarations = re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([A-Za-z_]\w*)\s*;", text, re.M)
    names = [name for direction, width, name in declarations]
    lines = [f"module llx_chip ({', '.join(names)});"]
    lines += [f"  {direction} {width or ''}{name};" for direction, width, name in declarations]
    lines.append("  llx_port u_port (" + ", ".join(f".{name}({name})" for name in names) + ");")
    lines.append("endmodule")
    pathlib.Path(path).write_text("\n".join(lines) + "\n")


def black_box_sdc(handoff_sdc, path):
    """The hand-off SDC as the chip applies it around the timing view."""
    output = ["# The hand-off SDC around the block's timing view, as the chip would apply it."]
    text = pathlib.Path(handoff_sdc).read_text().replace("\\\n", " ")
    uncertainty = {name: float(value) for value, name in
                   re.findall(r"^set_clock_uncertainty -setup ([\d.]+) \[get_clocks (\w+)\]", text, re.M)}
    arrivals = {clock: (float(early), float(late)) for clock, early, late in
                re.findall(r"^# (\w+) reaches \S+ at ([\d.]+) ps early and ([\d.]+) ps late\.", text, re.M)}
    for line in text.splitlines():
        stripped = line.strip()
        delay = re.match(r"set_(input|output)_delay -clock (\w+) -reference_pin \[get_pins \{\S+\}\] -(max|min) ([-\d.]+) (.*)",
                         stripped)
        if delay:
            direction, clock, side, value, ports = delay.groups()
            if clock not in arrivals:
                raise SystemExit(f"{handoff_sdc} gives no arrival for {clock}")
            early, late = arrivals[clock]
            # The view holds the block's clock insertion in its arcs, so each budget moves to the port's clock
            # edge. An input's data leaves with the launching clock, an output's is captured by it.
            if direction == "input":
                total = float(value) + (late if side == "max" else early)
            else:
                total = float(value) - (early if side == "max" else late)
            output.append(f"set_{direction}_delay -clock {clock} -{side} {total:.3f} {ports}")
            continue
        if "-reference_pin" in stripped:
            raise SystemExit(f"{handoff_sdc}: unread reference pin: {stripped}")
        match = re.match(r"create_generated_clock -name (\w+) .*-edges \{1 2 (\d+)\}", stripped)
        if match:
            name = match.group(1)
            ratio = DIVIDED[name][0]
            output.append(f"# {name} is no clock of the view: a virtual clock of its ratio stands for it.")
            output.append(f"create_clock -name {name} -period [expr {{{ratio} * 740.7}}] -waveform {{0 370.35}}")
            continue
        # The view's arcs carry the block's derates already.
        if stripped.startswith("set_timing_derate"):
            continue
        output.append(line)
    output.append("")
    for name, (ratio, patterns) in DIVIDED.items():
        ports = " ".join(patterns)
        output += [
            f"# The view times {name} ports on clk_link edges: capture and launch go {ratio - 1} link periods",
            f"# out to the {name} edge, and the {name} uncertainty stands for clk_link's.",
            f"set_multicycle_path -setup -end {ratio} -from [get_clocks {name}] -to [get_clocks clk_link]",
            f"set_multicycle_path -hold -end {ratio - 1} -from [get_clocks {name}] -to [get_clocks clk_link]",
            f"set_multicycle_path -setup -start {ratio} -from [get_clocks clk_link] -to [get_clocks {name}]",
            f"set_multicycle_path -hold -start {ratio - 1} -from [get_clocks clk_link] -to [get_clocks {name}]",
            f"set_clock_uncertainty -setup {uncertainty[name]} -from [get_clocks {name}] -to [get_clocks clk_link]",
        ]
    pathlib.Path(path).write_text("\n".join(output) + "\n")


def run_timer(timer, script, log, result, inputs, reuse):
    if reuse and result.is_file() and all(result.stat().st_mtime > pathlib.Path(name).stat().st_mtime for name in inputs):
        return
    command = shlex.split(timer) + [str(script)]
    with open(log, "w") as stream:
        finished = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT)
    if finished.returncode != 0:
        tail = pathlib.Path(log).read_text().splitlines()[-20:]
        raise SystemExit(f"{' '.join(command)} exited {finished.returncode}:\n" + "\n".join(tail))


def figures(path):
    values = {}
    for line in pathlib.Path(path).read_text().splitlines():
        words = line.split()
        if len(words) < 3:
            raise SystemExit(f"{path}: unreadable line: {line}")
        values[" ".join(words[:-1])] = words[-1]
    if "worst max" not in values:
        raise SystemExit(f"{path} has no worst slack")
    return values


def flow_figures(log):
    text = pathlib.Path(log).read_text()
    found = {}
    for side in ("max", "min"):
        match = re.search(rf"^worst slack {side} (\S+)", text, re.M)
        if not match:
            raise SystemExit(f"{log} has no worst slack {side}")
        found[side] = match.group(1)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--timer", required=True, help="the open timer's command, taking a script")
    parser.add_argument("--flow-log", required=True, help="the flow's final report")
    parser.add_argument("--output", required=True)
    parser.add_argument("--reuse", action="store_true",
                        help="keep a session's figures where they are newer than its inputs")
    arguments = parser.parse_args()
    handoff = pathlib.Path(arguments.handoff)
    work = pathlib.Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    netlist = handoff / "llx_port.v"
    wrapper(netlist, work / "llx_chip.v")
    ports = netlist_ports(netlist)

    report = []
    flow = flow_figures(arguments.flow_log)
    report.append(f"flow's final report, both corners in one session: setup {flow['max']} ps, hold {flow['min']} ps")
    for corner in CORNERS:
        cells, memories = kit_libraries(corner)
        reads = "\n".join(f"read_liberty {library}" for library in cells)

        flat = work / f"integration_flat.{corner}.tcl"
        flat.write_text(
            f"{reads}\n" + "\n".join(f"read_liberty {library}" for library in memories) + "\n"
            f"read_verilog {netlist}\nlink_design llx_port\n"
            f"read_spef {handoff}/llx_port.{corner}.spef\n"
            f"read_sdc {handoff}/llx_port.func.{corner}.sdc\n"
            f"{SLACK_PROCS}\n"
            "set memory_pins [get_pins -of_objects [get_cells -filter {ref_name =~ fake*}]]\n"
            f"slack_report {work}/integration_flat.{corner}.txt $memory_pins\n")
        run_timer(arguments.timer, flat, work / f"integration_flat.{corner}.log", work / f"integration_flat.{corner}.txt",
                  [netlist, handoff / f"llx_port.{corner}.spef", handoff / f"llx_port.func.{corner}.sdc"], arguments.reuse)

        black_box_sdc(handoff / f"llx_port.func.{corner}.sdc", work / f"llx_chip.func.{corner}.sdc")
        box = work / f"integration_view.{corner}.tcl"
        box.write_text(
            f"{reads}\nread_liberty {handoff}/llx_port.{corner}.lib\n"
            f"read_verilog {work}/llx_chip.v\nlink_design llx_chip\n"
            f"read_sdc {work}/llx_chip.func.{corner}.sdc\n"
            f"{SLACK_PROCS}\n"
            f"slack_report {work}/integration_view.{corner}.txt\n")
        run_timer(arguments.timer, box, work / f"integration_view.{corner}.log", work / f"integration_view.{corner}.txt",
                  [handoff / f"llx_port.{corner}.lib", handoff / f"llx_port.func.{corner}.sdc"], arguments.reuse)

        flat_values = figures(work / f"integration_flat.{corner}.txt")
        view_values = figures(work / f"integration_view.{corner}.txt")
        flow_values = figures(work / f"slack.handoff.func.{corner}.txt")
        report.append("")
        report.append(f"{corner}: worst setup {flat_values['worst max']} ps and hold {flat_values['worst min']} ps "
                      f"flat in the open timer; {flow_values['worst max']} ps and {flow_values['worst min']} ps "
                      f"in the flow's timer, this corner alone")
        report.append(f"{'ports':10} {'check':6} {'flow':>9} {'flat':>9} {'view':>9} {'view-flat':>9} "
                      f"{'via SRAM':>9}")
        for side in ("max", "min"):
            for group in GROUPS:
                for way in ("in", "out"):
                    key = f"port {group} {way} {side}"
                    values = [flow_values.get(key, "?"), flat_values.get(key, "?"), view_values.get(key, "?")]
                    if values == ["-", "-", "-"]:
                        continue
                    try:
                        difference = f"{float(values[2]) - float(values[1]):+.2f}"
                    except ValueError:
                        difference = "-"
                    memory = flat_values.get(f"memory {group} {way} {side}", "?")
                    check = "setup" if side == "max" else "hold"
                    report.append(f"{group + ' ' + way:10} {check:6} {values[0]:>9} {values[1]:>9} {values[2]:>9} "
                                  f"{difference:>9} {memory:>9}")
    report.append("")
    report.append(f"{len(ports)} ports in the wrapper. flow: the flow's timer with the hand-off SDC, one corner a "
                  "session; flat: the open timer on the netlist and SPEF; view: the open timer on the Liberty view in "
                  "a wrapper; via SRAM: the worst flat path through a macro")
    text = "\n".join(report) + "\n"
    pathlib.Path(arguments.output).write_text(text)
    print(text, end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
