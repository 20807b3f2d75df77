#!/usr/bin/env python3
import collections
import pathlib
import re
import sys

import views

SEQUENTIAL = re.compile(r"(DFF|SDF|DHL|DLL)\w*_ASAP7_75t_")
CLOCK_GATE = re.compile(r"ICG\w*_ASAP7_75t_")
INVERTER = re.compile(r"INVx\w*_ASAP7_75t_")


def unit_table(path):
    sizes = views.lef_sizes()
    units = {}
    for name, master in views.instances(path):
        if master not in sizes:
            raise SystemExit(f"no LEF size for {master} ({name})")
        unit = name.split("/", 1)[0] if "/" in name else "top"
        count, cells, area, macros, macro_area = units.get(unit, (0, 0, 0.0, 0, 0.0))
        width, height = sizes[master]
        if master in views.MEMORIES:
            macros += 1
            macro_area += width * height
        else:
            cells += 1
            area += width * height
        units[unit] = (count + 1, cells, area, macros, macro_area)
    print(f"{'unit':12s} {'cells':>8s} {'cell um2':>10s} {'macros':>7s} {'macro um2':>10s}")
    for unit in sorted(units):
        count, cells, area, macros, macro_area = units[unit]
        print(f"{unit:12s} {cells:8d} {area:10.1f} {macros:7d} {macro_area:10.1f}")
    print(f"{'total':12s} {sum(u[1] for u in units.values()):8d} {sum(u[2] for u in units.values()):10.1f} "
          f"{sum(u[3] for u in units.values()):7d} {sum(u[4] for u in units.values()):10.1f}")


# NETLIST WITH CONNECTIONS
# Each module's leaf cells with their pin connections, and the module's
# submodule instances; nets are traced within a module only.
def read_modules(path):
    modules = {}
    module = None
    statement = []
    header = re.compile(r"^\s*module\s+(\S+?)\s*\(")
    with pathlib.Path(path).open() as stream:
        for line in stream:
            found = header.match(line)
            if found:
                module = modules.setdefault(found.group(1).lstrip("\\"), [])
                statement = []
                continue
            if module is None:
                continue
            words = line.split()
            if not statement:
                if len(words) < 2 or words[0] in views.KEYWORDS or words[0].startswith((".", "endmodule")):
                    continue
                if "(" not in line:
                    continue
            statement.append(line)
            if line.rstrip().endswith(");"):
                text = " ".join(statement)
                statement = []
                head = re.match(r"\s*(\S+)\s+(\\\S+|\S+?)\s*\(", text)
                if not head:
                    raise SystemExit(f"unparsed instance in {path}: {text[:120]}")
                pins = dict(re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", text))
                module.append((views.unescape(head.group(2)), head.group(1), pins))
    if not modules:
        raise SystemExit(f"{path} holds no module")
    return modules


def flattened(modules):
    used = {master for cells in modules.values() for _, master, _ in cells}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise SystemExit(f"netlist has {len(tops)} top modules: {', '.join(tops[:5])}")
    found = []

    def expand(name, prefix):
        cells = modules[name]
        registers = {pins.get("QN") for _, master, pins in cells if SEQUENTIAL.match(master)}
        registers.discard(None)
        for instance, master, pins in cells:
            if master in modules:
                expand(master, prefix + instance + "/")
            else:
                fed_by_register = INVERTER.match(master) is not None and pins.get("A") in registers
                found.append((prefix + instance, master, fed_by_register))

    expand(tops[0], "")
    return found


def register_name(instance):
    name = re.sub(r"\$_\w+_$", "", instance)
    return re.sub(r"\[\d+\]$", "", name)


# FLOPS BY UNIT
# Flops, the inverters on their outputs (the kit's flops have only QN),
# other inverters, clock gates and the remaining logic.
def flop_table(path):
    cells = flattened(read_modules(path))
    # Both readers must see the same leaf cells, or a statement was missed.
    expected = len(views.instances(path))
    if len(cells) != expected:
        raise SystemExit(f"{path}: {len(cells)} cells read with connections, {expected} without")
    counts = collections.defaultdict(collections.Counter)
    for name, master, fed_by_register in cells:
        if master in views.MEMORIES:
            continue
        unit = name.split("/", 1)[0] if "/" in name else "top"
        if SEQUENTIAL.match(master):
            kind = "flops"
        elif fed_by_register:
            kind = "flop inverters"
        elif INVERTER.match(master):
            kind = "other inverters"
        elif CLOCK_GATE.match(master):
            kind = "clock gates"
        else:
            kind = "logic"
        counts[unit][kind] += 1
    kinds = ("flops", "flop inverters", "other inverters", "clock gates", "logic")
    print(f"{'unit':12s} {'flops':>7s} {'flop inv':>9s} {'other inv':>10s} {'gates':>6s} {'logic':>7s} {'cells':>8s}")
    total = collections.Counter()
    for unit in sorted(counts):
        row = counts[unit]
        total.update(row)
        print(f"{unit:12s} " + " ".join(f"{row[kind]:{width}d}" for kind, width in zip(kinds, (7, 9, 10, 6, 7)))
              + f" {sum(row.values()):8d}")
    print(f"{'total':12s} " + " ".join(f"{total[kind]:{width}d}" for kind, width in zip(kinds, (7, 9, 10, 6, 7)))
          + f" {sum(total.values()):8d}")


# REGISTERS OF ONE UNIT
# Flops by register name, with the bit index and the synthesis suffix taken off.
def register_list(path, unit):
    registers = collections.Counter()
    for name, master, _ in flattened(read_modules(path)):
        if SEQUENTIAL.match(master) and name.startswith(unit + "/"):
            registers[register_name(name[len(unit) + 1:])] += 1
    if not registers:
        raise SystemExit(f"no flop in unit {unit}")
    for register, count in sorted(registers.items(), key=lambda item: (-item[1], item[0])):
        print(f"{count:7d} {register}")
    print(f"{sum(registers.values()):7d} in all")


def main():
    arguments = sys.argv[1:]
    if len(arguments) == 1:
        unit_table(arguments[0])
    elif len(arguments) == 2 and arguments[0] == "--flops":
        flop_table(arguments[1])
    elif len(arguments) == 3 and arguments[0] == "--registers":
        register_list(arguments[2], arguments[1])
    else:
        raise SystemExit("usage: unit_cells.py NETLIST_OR_DEF | --flops NETLIST | --registers UNIT NETLIST")
    return 0


if __name__ == "__main__":
    sys.exit(main())
