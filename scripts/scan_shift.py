#!/usr/bin/env python3
import argparse
import gzip
import os
import pathlib
import random
import re
import shlex
import shutil
import subprocess
import sys

VT_FLAVOURS = ("RVT", "LVT", "SLVT")
FAMILIES = ("SEQ", "INVBUF", "SIMPLE", "AO", "OA")
WINDOW = 64

# Read from Liberty, the clock gates come out empty, so they are modelled
# here: the enable is latched while the clock is low.
CLOCK_GATE_MODEL = """
module {name} (input CLK, input ENA, input SE, output GCLK);
  reg enable_latched;
  always @(CLK or ENA or SE)
    if (!CLK) enable_latched <= ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
"""


def liberty_files(platform):
    folder = pathlib.Path(platform) / "lib" / "NLDM"
    files = []
    for vt in VT_FLAVOURS:
        for family in FAMILIES:
            found = sorted(folder.glob(f"asap7sc7p5t_{family}_{vt}_SS_nldm_*.lib*"))
            if not found:
                raise SystemExit(f"no {family} {vt} slow-corner Liberty in {folder}")
            files.append(found[0])
    return files


def cell_models(platform, work):
    """Verilog models of the kit's cells, written from their Liberty functions."""
    script = []
    for path in liberty_files(platform):
        plain = work / path.name.removesuffix(".gz")
        if path.suffix == ".gz":
            with gzip.open(path, "rb") as source, plain.open("wb") as target:
                shutil.copyfileobj(source, target)
        else:
            shutil.copyfile(path, plain)
        script.append(f"read_liberty -ignore_miss_func {plain}")
    models = work / "cells.v"
    script.append(f"write_verilog -noattr {models}")
    result = subprocess.run(["yosys", "-q", "-p", "; ".join(script)], capture_output=True, text=True)
    if result.returncode != 0:
        raise SystemExit(f"cell models failed:\n{result.stdout}{result.stderr}")
    text = models.read_text()
    gates = sorted(set(re.findall(r"^module (ICG\w+)\s*\(", text, re.M)))
    for gate in gates:
        text = re.sub(rf"^module {gate}\s*\(.*?^endmodule\n", "", text, flags=re.M | re.S)
    names = set(re.findall(r"^module (\w+)", text, re.M))
    for vt in ("R", "L", "SL"):
        for size in ("x1", "x2", "x3"):
            name = f"ICG{size}_ASAP7_75t_{vt}"
            if name not in names:
                text += CLOCK_GATE_MODEL.format(name=name)
    models.write_text(text)
    return models


def top_ports(netlist, top):
    """[(direction, msb, lsb, name)] of the top module's ports."""
    text = pathlib.Path(netlist).read_text()
    match = re.search(rf"^module {re.escape(top)}\b.*?;(.*?)^endmodule", text, re.M | re.S)
    if not match:
        raise SystemExit(f"{netlist} has no module {top}")
    ports = []
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", match.group(1), re.M):
        for name in names.split(","):
            ports.append((direction, int(msb or 0), int(lsb or 0), name.strip()))
    return ports


def scan_registers(netlist):
    return len(re.findall(r"^\s*SDFH\w+\s", pathlib.Path(netlist).read_text(), re.M))


def port_directions(text):
    """{module: {pin: direction}} of the cell and memory models."""
    directions = {}
    for match in re.finditer(r"^module\s+(\w+)\s*(?:#\s*\(.*?\)\s*)?\((.*?)^endmodule", text, re.M | re.S):
        pins = {}
        for direction, name in re.findall(r"\b(input|output)\b\s+(?:logic\s+|wire\s+|reg\s+)?(?:\[[^\]]*\]\s*)*(\w+)",
                                           match.group(2)):
            pins[name] = direction
        directions[match.group(1)] = pins
    return directions


def nets_of(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        expression = expression[1:-1]
    return [net.strip() for net in expression.split(",") if net.strip()]


def shift_cone(netlist, top, models, pruned):
    """Writes the part of the netlist that shift mode exercises.

    With SE high every scan register takes SI, so the logic that only feeds
    register D inputs and the memories is left out and each D is tied low.
    Kept are the cones of the scan inputs, clocks and scan enables of the
    scan registers and of the scan outputs."""
    text = pathlib.Path(netlist).read_text()
    match = re.search(rf"^module {re.escape(top)}\b.*?^endmodule", text, re.M | re.S)
    if not match:
        raise SystemExit(f"{netlist} has no module {top}")
    body = match.group(0)
    directions = port_directions("\n".join(pathlib.Path(path).read_text() for path in models))

    # Each instance or assign is (cell, inputs, outputs, statement).
    statements = []
    head_end = None
    for statement in re.finditer(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);\s*$", body, re.M | re.S):
        cell, name, pins_text = statement.groups()
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        head_end = statement.start() if head_end is None else head_end
        # Taps and fillers have no pins and no model.
        if not pins_text.strip():
            continue
        if cell not in directions:
            raise SystemExit(f"no model gives the pins of {cell}")
        inputs, outputs = [], []
        for pin, expression in re.findall(r"\.(\w+)\s*\(([^()]*)\)", pins_text):
            direction = directions[cell].get(pin)
            if direction is None:
                raise SystemExit(f"{cell} has no pin {pin}")
            (outputs if direction == "output" else inputs).extend(nets_of(expression))
        statements.append((cell, inputs, outputs, statement.group(0)))
    if not statements:
        raise SystemExit(f"{netlist} has no instance in {top}")
    head = body[:head_end]
    # Assigns join nets, a port to an inner net for one: they stay in the
    # cone like buffers.
    for statement in re.finditer(r"^\s*assign\s+(.+?)\s*=\s*(.+?);\s*$", body, re.M):
        statements.append(("assign", nets_of(statement.group(2)), nets_of(statement.group(1)), statement.group(0)))
        head = head.replace(statement.group(0), "")

    driver = {}
    for index, (cell, inputs, outputs, _) in enumerate(statements):
        for net in outputs:
            driver[net] = index
    kept = set()
    pending = [net for net in re.findall(r"\bscan_out\[\d+\]", body)]
    for index, (cell, inputs, outputs, statement) in enumerate(statements):
        if cell.startswith("SDFH"):
            kept.add(index)
            pins = dict(re.findall(r"\.(\w+)\s*\(([^()]*)\)", statement))
            pending += [net for pin in ("SI", "CLK", "SE") for net in nets_of(pins.get(pin, ""))]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        # A bit of a bus may be driven by a pin that takes the whole bus.
        index = driver.get(net, driver.get(re.sub(r"\[\d+\]$", "", net)))
        if index is None or index in kept:
            continue
        kept.add(index)
        pending += statements[index][1]

    lines = [head.rstrip() + "\n"]
    for index in sorted(kept):
        cell, inputs, outputs, statement = statements[index]
        if cell.startswith("SDFH"):
            statement = re.sub(r"\.D\s*\([^()]*\)", ".D(1'b0)", statement)
        lines.append(statement.rstrip() + "\n")
    lines.append("endmodule\n")
    pathlib.Path(pruned).write_text("".join(lines))
    return len(kept), len(statements)


def read_chain_lengths(path):
    lengths = {}
    for line in pathlib.Path(path).read_text().splitlines():
        match = re.match(r"chain (\d+) \S+ \S+ tree \S+ length (\d+)", line)
        if match:
            lengths[int(match.group(1))] = int(match.group(2))
    if not lengths:
        raise SystemExit(f"no chain in {path}")
    return lengths


def bench(top, ports, chains, cycles, stimulus, response):
    """Shift mode: scan clock at every root, clock gates open, resets released."""
    held = {"scan_mode": "1'b1", "scan_en": "1'b1", "rst_link_n": "1'b1", "rst_reg_n": "1'b1"}
    connections = []
    for direction, msb, lsb, name in ports:
        if name == "scan_clk":
            connections.append(".scan_clk(scan_clk)")
        elif name == "scan_in":
            connections.append(".scan_in(scan_in)")
        elif name == "scan_out":
            connections.append(".scan_out(scan_out)")
        elif direction == "input":
            connections.append(f".{name}({held.get(name, str(msb - lsb + 1) + chr(39) + 'd0')})")
    return f"""
module scan_bench;
  logic scan_clk = 1'b0;
  logic [{chains - 1}:0] scan_in;
  wire [{chains - 1}:0] scan_out;
  logic [{chains - 1}:0] pattern [0:{cycles - 1}];
  integer cycle;
  integer file;

  {top} dut ({", ".join(connections)});

  initial begin
    $readmemh("{stimulus}", pattern);
    file = $fopen("{response}", "w");
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      scan_in = pattern[cycle];
      #5 scan_clk = 1'b1;
      #4 $fwrite(file, "%h\\n", scan_out);
      #1 scan_clk = 1'b0;
    end
    $fclose(file);
    $finish;
  end
endmodule
"""


def chain_delay(inputs, outputs, first):
    """(delay, inverted) with which outputs follow inputs from cycle first on, or None."""
    text_in = "".join(inputs)
    flipped = "".join("1" if bit == "0" else "0" for bit in inputs)
    start = len(outputs) - WINDOW
    window = "".join(outputs[start:])
    found = []
    for inverted, source in ((False, text_in), (True, flipped)):
        position = source.find(window)
        while position >= 0:
            delay = start - position
            if delay >= 0 and all(outputs[t] == source[t - delay] for t in range(max(first, delay), len(outputs))):
                found.append((delay, inverted))
            position = source.find(window, position + 1)
    return found[0] if len(found) == 1 else None


def main():
    parser = argparse.ArgumentParser(description="Shifts random data through every scan chain of a netlist in "
                                     "Verilator and checks that each chain delivers it, as long as stitched.")
    parser.add_argument("netlist")
    parser.add_argument("--top", default="llx_port")
    parser.add_argument("--chains", help="chain list of the stitching, with the length of each chain")
    parser.add_argument("--models", nargs="*", default=[], help="Verilog models of the macros")
    parser.add_argument("--work", required=True, help="folder for the bench and the simulator's build")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--simulator", default="verilator", help="command that takes Verilator's options")
    parser.add_argument("--jobs", type=int, default=1, help="threads of the simulator's build")
    options = parser.parse_args()

    platform = os.environ.get("PLATFORM_DIR")
    if not platform:
        raise SystemExit("PLATFORM_DIR is not set")
    work = pathlib.Path(options.work).resolve()
    work.mkdir(parents=True, exist_ok=True)

    ports = top_ports(options.netlist, options.top)
    widths = {name: msb - lsb + 1 for _, msb, lsb, name in ports}
    if "scan_in" not in widths or widths.get("scan_out") != widths["scan_in"] or "scan_clk" not in widths:
        raise SystemExit(f"{options.top} lacks scan_clk or matching scan_in and scan_out")
    chains = widths["scan_in"]
    registers = scan_registers(options.netlist)
    expected = read_chain_lengths(options.chains) if options.chains else None
    longest = max(expected.values()) if expected else registers
    cycles = 2 * longest + 2 * WINDOW

    # STIMULUS
    generator = random.Random(options.seed)
    inputs = [[generator.choice("01") for _ in range(cycles)] for _ in range(chains)]
    stimulus = work / "stimulus.hex"
    response = work / "response.hex"
    with stimulus.open("w") as stream:
        for cycle in range(cycles):
            value = sum(int(inputs[chain][cycle]) << chain for chain in range(chains))
            stream.write(f"{value:x}\n")
    response.unlink(missing_ok=True)

    # SIMULATION
    models = cell_models(platform, work)
    cone = work / "shift_cone.v"
    kept, total = shift_cone(options.netlist, options.top, [models, *options.models], cone)
    print(f"shift cone: {kept} of {total} instances")
    bench_file = work / "scan_bench.sv"
    bench_file.write_text(bench(options.top, ports, chains, cycles, stimulus, response))
    build = work / "obj"
    # The generated model is large: it is compiled without optimization,
    # which takes a fraction of the time and runs fast enough.
    command = [*shlex.split(options.simulator), "--binary", "--timing", "-j", str(options.jobs),
               "--top-module", "scan_bench", "--MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "--x-initial", "unique",
               "--Mdir", str(build), str(bench_file), str(models), *options.models, str(cone)]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        raise SystemExit(f"the simulator's build failed:\n{result.stderr[-3000:]}")
    result = subprocess.run([str(build / "Vscan_bench"), "+verilator+rand+reset+2", f"+verilator+seed+{options.seed}"],
                            capture_output=True, text=True, cwd=work)
    if result.returncode != 0 or not response.is_file():
        raise SystemExit(f"the simulation failed:\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
    lines = response.read_text().split()
    if len(lines) != cycles:
        raise SystemExit(f"the simulation gave {len(lines)} cycles of {cycles}")
    outputs = [["1" if int(line, 16) >> chain & 1 else "0" for line in lines] for chain in range(chains)]

    # CHECK
    # Each register inverts (SDFH holds the complement), so a chain of n
    # registers gives the input n - 1 cycles late, inverted if n is odd.
    faults = []
    total = 0
    print(f"{'chain':>5s} {'registers':>9s} {'stitched':>8s}")
    for chain in range(chains):
        found = chain_delay(inputs[chain], outputs[chain], longest + 1)
        if found is None:
            faults.append(f"chain {chain} does not deliver the shifted data")
            print(f"{chain:5d} {'-':>9s}")
            continue
        delay, inverted = found
        length = delay + 1
        total += length
        stitched = expected.get(chain) if expected else None
        print(f"{chain:5d} {length:9d} {stitched if stitched is not None else '-':>8}")
        if inverted != bool(length % 2):
            faults.append(f"chain {chain}: {length} registers but the data comes out {'inverted' if inverted else 'true'}")
        if expected and stitched != length:
            faults.append(f"chain {chain} shifts through {length} registers, stitched with {stitched}")
    if not faults and total != registers:
        faults.append(f"the chains hold {total} registers of the {registers} scan registers in the netlist")
    for fault in faults:
        print("FAIL", fault)
    if not faults:
        print(f"PASS {chains} chains shift {total} registers in {cycles} cycles")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
