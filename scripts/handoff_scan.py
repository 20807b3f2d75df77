#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

from views import unescape

# Roots of the clock trees in the chain list, and the functional clock that each carries.
# In shift mode scan_clk drives every one of them.
TREES = {
    "u_clocks/u_root_link/u_cell": "clk_link",
    "u_clocks/u_gate_half/u_cell": "clk_half",
    "u_clocks/u_gate_quarter/u_cell": "clk_quarter",
    "u_clocks/u_mux_reg/u_select": "clk_reg",
}
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(INV|CKINVDC)\w*_ASAP7_75t_\w+$")
SCAN_FLOP = re.compile(r"^SDF\w*_ASAP7_75t_\w+$")


def read_chains(path):
    """[(chain, scan_in, scan_out, tree, length, [registers])] as the stitch step wrote them."""
    chains = []
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "chain":
            if len(words) != 8 or words[4] != "tree" or words[6] != "length":
                raise SystemExit(f"{path}:{number}: unreadable chain line: {line}")
            chains.append((int(words[1]), words[2], words[3], words[5], int(words[7]), []))
        elif len(words) == 1 and chains:
            chains[-1][5].append(words[0])
        else:
            raise SystemExit(f"{path}:{number}: unreadable line: {line}")
    if not chains:
        raise SystemExit(f"{path} lists no chain")
    return sorted(chains)


def read_netlist(path):
    """{instance: (master, {pin: net})} and {net: (instance or None, pin or port)} of the drivers."""
    text = pathlib.Path(path).read_text()
    instances = {}
    pattern = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\((.*?)\);", re.M | re.S)
    for match in pattern.finditer(text):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "inout", "wire"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+|[^()\s]+)\s*\)", body):
            pins[pin] = unescape(net)
        instances[unescape(name)] = (master, pins)
    if not instances:
        raise SystemExit(f"{path} holds no instance")
    if re.search(r"^\s*assign\s", text, re.M):
        raise SystemExit(f"{path} has assign statements, which this script does not follow")
    drivers = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if pin in ("Y", "QN", "Q", "GCLK"):
                drivers[net] = (name, pin)
    return instances, drivers


def trace_back(net, instances, drivers):
    """The register or port that drives the net through buffers and inverters, and the inversions between."""
    inversions = 0
    seen = set()
    while net in drivers:
        if net in seen:
            raise SystemExit(f"loop of buffers at {net}")
        seen.add(net)
        name, pin = drivers[net]
        master, pins = instances[name]
        if BUFFER.match(master) or INVERTER.match(master):
            inversions += 1 if INVERTER.match(master) else 0
            net = pins["A"]
            continue
        return name, master, pin, inversions
    return net, None, None, inversions


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("chains", help="the stitch step's chain list")
    parser.add_argument("netlist", help="the final netlist")
    parser.add_argument("output")
    arguments = parser.parse_args()
    chains = read_chains(arguments.chains)
    instances, drivers = read_netlist(arguments.netlist)
    faults = []
    rows = []
    for chain, scan_in, scan_out, tree, length, registers in chains:
        if len(registers) != length:
            faults.append(f"chain {chain}: {len(registers)} registers listed, length {length}")
        inversions = 0
        previous = scan_in
        for register in registers:
            if register not in instances:
                faults.append(f"chain {chain}: {register} is not in the netlist")
                break
            master, pins = instances[register]
            if not SCAN_FLOP.match(master) or "SI" not in pins:
                faults.append(f"chain {chain}: {register} is a {master}, no scan flip-flop")
                break
            source, source_master, pin, count = trace_back(pins["SI"], instances, drivers)
            if source != previous:
                faults.append(f"chain {chain}: {register}/SI comes from {source}, not {previous}")
                break
            # The kit's scan flip-flop has only QN, so every register inverts.
            inversions += count + (1 if pin == "QN" else 0)
            previous = register
        else:
            output_net = scan_out
            source, source_master, pin, count = trace_back(output_net, instances, drivers)
            if source != previous:
                faults.append(f"chain {chain}: {scan_out} comes from {source}, not {previous}")
            inversions += count + (1 if pin == "QN" else 0)
        rows.append((chain, scan_in, scan_out, length, TREES.get(tree, "-"), tree, inversions % 2 == 1))

    lines = [f"# Written by scripts/handoff_scan.py from {arguments.chains} and {arguments.netlist}.",
             "# Each chain was traced in the netlist from its scan input through buffers and inverters to its",
             "# scan output. In shift mode scan_clk drives every tree; inverted means that a pattern leaves the",
             "# chain complemented.",
             f"{'chain':>5} {'scan input':12} {'scan output':13} {'length':>6} {'clock':12} {'inverted':8} tree root"]
    for chain, scan_in, scan_out, length, clock, tree, inverted in rows:
        lines.append(f"{chain:5d} {scan_in:12} {scan_out:13} {length:6d} {clock:12} {'yes' if inverted else 'no':8} {tree}")
    lines.append(f"# {len(rows)} chains, {sum(row[3] for row in rows)} registers, longest {max(row[3] for row in rows)}")
    for chain, scan_in, scan_out, tree, length, registers in chains:
        lines.append("")
        lines.append(f"chain {chain} {scan_in} {scan_out} in shift order")
        lines.extend(f"  {register}" for register in registers)
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        return 1
    pathlib.Path(arguments.output).write_text("\n".join(lines) + "\n")
    print("\n".join(lines[4:5 + len(rows) + 1]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
