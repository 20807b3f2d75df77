#!/usr/bin/env python3
import argparse
import collections
import json
import re
from pathlib import Path

from equiv_units import escaped, read_liberty, read_netlist, single_input, tie_value


# FLAT VIEW
# Cells by full instance name with the net on each pin, and the driver and
# loads of every net. The nets of a kept module are named by the top's nets
# where they are ports, and by the instance path elsewhere.
class Flat:
    def __init__(self, cells_info):
        self.info = cells_info
        self.cells = {}
        self.ports = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.passing_cache = {}

    def direction(self, kind, pin):
        pins = self.info.get(kind, {"pins": {}})["pins"]
        found = pins.get(pin) or pins.get(pin.split("[")[0], {})
        return found.get("direction")

    def add_cell(self, name, kind, pins):
        self.cells[name] = (kind, pins)

    def index(self):
        for bit, direction in self.ports.items():
            if direction == "input":
                self.driver[bit] = ("port", bit)
            else:
                self.loads[bit].append(("port", bit))
        for name, (kind, pins) in self.cells.items():
            for pin, net in pins.items():
                if net in ("0", "1"):
                    continue
                if self.direction(kind, pin) == "output":
                    if net in self.driver:
                        raise SystemExit(f"net {net} has two drivers, {self.driver[net]} and {name}.{pin}")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def passing(self, name):
        """(input pin, output pin, inverted) of a buffer or inverter, else None."""
        return self.passing_pins(self.cells[name][0])

    def passing_pins(self, kind):
        if kind not in self.passing_cache:
            self.passing_cache[kind] = self.find_passing(kind)
        return self.passing_cache[kind]

    def find_passing(self, kind):
        cell = self.info.get(kind)
        if cell is None:
            return None
        found = single_input(cell)
        if found is None:
            return None
        output = next(p for p, a in cell["pins"].items() if a.get("direction") == "output")
        return found[0], output, found[1]

    def tie(self, name):
        cell = self.info.get(self.cells[name][0])
        return None if cell is None else tie_value(cell)

    def root(self, net):
        """(key, inverted): the first driver that is no buffer or inverter."""
        inverted = False
        seen = set()
        while net not in ("0", "1") and net not in seen:
            seen.add(net)
            driver = self.driver.get(net)
            if driver is None:
                return ("open", net), inverted
            if driver[0] == "port":
                return ("port", driver[1]), inverted
            name, pin = driver
            tie = self.tie(name)
            if tie is not None:
                return ("const", str(tie ^ inverted)), False
            passing = self.passing(name)
            if passing is None:
                return ("cell", name, pin), inverted
            net = self.cells[name][1].get(passing[0])
            if net is None:
                return ("open", name), inverted
            inverted ^= passing[2]
        if net in ("0", "1"):
            return ("const", str(int(net) ^ inverted)), False
        return ("loop", net), inverted


def port_bits(module):
    """(bit name, direction) of a module's ports, a vector bit as name[i]."""
    for port, _, _, net, direction in module.port_bits():
        yield net, direction


def flatten_synthesized(modules, top, cells_info):
    flat = Flat(cells_info)
    top_module = modules[top]
    for bit, direction in port_bits(top_module):
        flat.ports[bit] = direction
    units = {}
    for kind, name, pins in top_module.instances:
        if kind not in modules:
            flat.add_cell(name, kind, pin_bits(top_module, pins))
            continue
        module = modules[kind]
        units[name] = kind
        outer = {}
        for pin, expression in pins.items():
            bits = top_module.bits(expression)
            width = module.ports[pin][1]
            inner = module.bits(escaped(pin)) if width else [pin]
            if len(bits) != len(inner):
                raise SystemExit(f"{name}.{pin}: {len(bits)} bits against {len(inner)}")
            outer.update(zip(inner, bits))
        if module.assigns:
            raise SystemExit(f"{kind}: assignments inside a unit are not handled")

        def rename(bit):
            if bit in ("0", "1"):
                return bit
            return outer.get(bit, f"{name}/{bit}")

        for cell_kind, cell_name, cell_pins in module.instances:
            if cell_kind in modules:
                raise SystemExit(f"{kind}: a second level of hierarchy is not handled")
            flat.add_cell(f"{name}/{cell_name}", cell_kind,
                          {pin: rename(bit) for pin, bit in pin_bits(module, cell_pins).items()})
    flat.index()
    return flat, units


def pin_bits(module, pins):
    """Every pin bit with its net; a bus pin of a macro is split into pin[i]."""
    result = {}
    for pin, expression in pins.items():
        bits = module.bits(expression)
        if len(bits) == 1:
            result[pin] = bits[0]
        else:
            for position, bit in enumerate(bits):
                result[f"{pin}[{len(bits) - 1 - position}]"] = bit
    return result


def read_routed(path, cells_info):
    modules = read_netlist(path)
    if len(modules) != 1:
        raise SystemExit(f"{path}: {len(modules)} modules, a flat netlist has one")
    module = next(iter(modules.values()))
    flat = Flat(cells_info)
    for bit, direction in port_bits(module):
        flat.ports[bit] = direction
    for kind, name, pins in module.instances:
        flat.add_cell(name, kind, pin_bits(module, pins))
    for left, right in module.assigns:
        raise SystemExit(f"{path}: assignment {left} = {right} is not handled")
    flat.index()
    return flat, module


# LIBRARIES
# The shared reader skips bus groups, so a memory's clock takes the direction
# of the bus after it. The memories' pins are read again here with their buses.
def load_libraries(paths):
    cells = read_liberty(paths)
    for path in paths:
        text = "" if path.endswith(".gz") else Path(path).read_text()
        if not re.search(r"^\s*bus\s*\(", text, re.M):
            continue
        cell = None
        group = None
        for line in text.splitlines():
            opening = re.match(r"\s*(cell|bus|pin)\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
            if opening:
                kind, name = opening.groups()
                if kind == "cell":
                    cell = cells.setdefault(name, {"pins": {}, "clock_gate": False})
                    cell["pins"] = {}
                    group = None
                elif cell is not None:
                    group = cell["pins"].setdefault(name, {})
                continue
            direction = re.match(r"\s*direction\s*:\s*(\w+)", line)
            if direction and group is not None:
                group["direction"] = direction.group(1)
            if re.match(r"\s*clock\s*:\s*true", line) and group is not None:
                group["clock"] = "true"
    return cells


# FUNCTIONS OF NETS
# A net of the routed netlist is known by its root, the first driver on its
# way back through buffers and inverters, with the parity of that way. A
# root that kept its name from synthesis matches the root of the same name
# there. The repairs rebuild inverter trees and may leave a net name on the
# complement of its former signal, so a name alone is trusted only where
# the root is new: the first net on the way back that the synthesized
# netlist also has then gives the root there.
def function_key(routed, synthesized, net):
    key, parity = routed.root(net) if net not in ("0", "1") else (("const", net), False)
    if key[0] in ("port", "const") or (key[0] == "cell" and key[1] in synthesized.cells):
        return key, parity
    inverted = False
    seen = set()
    while net not in ("0", "1") and net not in seen:
        seen.add(net)
        if net in synthesized.driver:
            found, found_parity = synthesized.root(net)
            return found, (found_parity ^ inverted) if found[0] != "const" else False
        driver = routed.driver.get(net)
        if driver is None or driver[0] == "port":
            break
        passing = routed.passing(driver[0])
        if passing is None or routed.tie(driver[0]) is not None:
            break
        inverted ^= passing[2]
        net = routed.cells[driver[0]][1].get(passing[0])
    return key, parity


def load_key(routed, synthesized, net):
    """The function that the loads kept from synthesis read on the same pins,
    through buffers and inverters."""
    votes = collections.Counter()
    pending = [(net, False)]
    seen = set()
    while pending:
        net, inverted = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for cell, pin in routed.loads.get(net, []):
            if cell == "port":
                continue
            passing = routed.passing(cell)
            if cell not in synthesized.cells:
                if passing and pin == passing[0]:
                    pending.append((routed.cells[cell][1][passing[1]], inverted ^ passing[2]))
                continue
            before = synthesized.cells[cell][1].get(pin)
            if before is None or before in ("0", "1"):
                continue
            key, parity = synthesized.root(before)
            votes[(key, parity ^ inverted)] += 1
    return votes.most_common(1)[0][0] if votes else None


def matching_key(routed, synthesized, net, found):
    key, parity = function_key(routed, synthesized, net)
    if (key, parity) in found or (key, not parity) in found:
        return key, parity
    voted = load_key(routed, synthesized, net)
    if voted and voted[0][0] != "const" and (voted in found or (voted[0], not voted[1]) in found):
        return voted
    return key, parity


def port_functions(modules, top, synthesized):
    """For each unit, its RTL port bits by direction and function key. The
    inputs that synthesis added (_port3_) are left out, so that a net of
    theirs is named as a copy of the RTL bit."""
    top_module = modules[top]
    functions = {}
    for kind, name, pins in top_module.instances:
        if kind not in modules:
            continue
        module = modules[kind]
        found = {"input": collections.defaultdict(list), "output": collections.defaultdict(list)}
        order = []
        for pin, expression in pins.items():
            bits = top_module.bits(expression)
            width = module.ports[pin][1]
            indexes = list(range(width[0], width[1] - 1, -1)) if width else [None]
            direction = module.ports[pin][0]
            if re.fullmatch(r"_port\d+_", pin):
                continue
            for bit, index in zip(bits, indexes):
                bit_name = pin if index is None else f"{pin}[{index}]"
                if bit in ("0", "1"):
                    key = (("const", bit), False)
                else:
                    key = synthesized.root(bit)
                found[direction][key].append(bit_name)
                order.append((bit_name, direction))
        functions[name] = (kind, found, order)
    return functions


# OWNERS
# A cell belongs to the unit that its name begins with, and new logic
# without such a name goes to the unit that drives most of its inputs. Buffers and inverters are then placed by the
# units that their outputs reach: all in one unit, in that unit; some in the
# unit that drives them, in the driving unit; otherwise in the top. A unit
# thus keeps the repair buffers of its own nets, and leaves by the net that
# carries the signal of its RTL port.
def owners(routed, synthesized, units):
    owner = {}
    for name in routed.cells:
        head = name.split("/")[0] if "/" in name else None
        owner[name] = head if head in units else "top"

        # The clock tree builder clones a root cell as clone_4_u_clocks_u_mux_reg_u_select.
        clone = re.match(r"clone_\d+_(.+)$", name)
        if clone and "/" not in name:
            owner[name] = next((unit for unit in units if clone.group(1).startswith(unit + "_")), "top")
    moved = collections.Counter()
    for name, (kind, pins) in routed.cells.items():
        if owner[name] != "top" or name in synthesized.cells or routed.passing(name) \
                or routed.tie(name) is not None:
            continue
        sources = collections.Counter()
        for pin, net in pins.items():
            if routed.direction(kind, pin) == "output":
                continue
            driver = routed.driver.get(net)
            if driver and driver[0] != "port":
                sources[owner[driver[0]]] += 1
        if sources:
            unit = sources.most_common(1)[0][0]
            if unit != "top":
                owner[name] = unit
                moved["logic into a unit"] += 1

    reach = {}

    def reached(name):
        """Owners of the cells and ports that a buffer or inverter feeds."""
        stack = [(name, False)]
        while stack:
            cell, done = stack.pop()
            if cell in reach:
                continue
            output = routed.cells[cell][1].get(routed.passing(cell)[1])
            followers = [load[0] for load in routed.loads.get(output, [])
                         if load[0] != "port" and routed.passing(load[0])
                         and load[1] == routed.passing(load[0])[0]]
            if not done:
                stack.append((cell, True))
                stack += [(follower, False) for follower in followers if follower not in reach]
                continue
            found = set()
            for load in routed.loads.get(output, []):
                if load[0] == "port":
                    found.add("top")
                elif load[0] in followers:
                    found |= reach[load[0]]
                else:
                    found.add(owner[load[0]])
            reach[cell] = found
        return reach[name]

    def source(name):
        while True:
            net = routed.cells[name][1].get(routed.passing(name)[0])
            driver = routed.driver.get(net)
            if driver is None or driver[0] == "port":
                return "top"
            if not routed.passing(driver[0]):
                return owner[driver[0]]
            name = driver[0]

    placed = {}
    for name in routed.cells:
        if not routed.passing(name):
            continue
        targets = reached(name)
        root = source(name)
        if len(targets) == 1:
            placed[name] = next(iter(targets))
        elif not targets or root in targets:
            placed[name] = root
        else:
            placed[name] = "top"
    for name, unit in placed.items():
        if owner[name] != unit:
            moved[f"buffers from {'a unit' if owner[name] != 'top' else 'the top'} to "
                  f"{'a unit' if unit != 'top' else 'the top'}"] += 1
            owner[name] = unit
    return owner, moved


# SCAN
# With scan_en held low a scan flop takes D, so every scan input is tied low
# and the buffers that fed only scan inputs are dropped. The scan output is
# tied low, as in the RTL, so it is not compared.
def cut_scan(routed, scan_pin, scan_ports):
    cut = []
    for name, (kind, pins) in routed.cells.items():
        net = pins.get(scan_pin)
        if net is None or net in ("0", "1"):
            continue
        pins[scan_pin] = "0"
        routed.loads[net].remove((name, scan_pin))
        cut.append(name)
    tied = []
    for bit in list(routed.ports):
        if re.sub(r"\[\d+\]$", "", bit) in scan_ports and routed.ports[bit] == "output":
            routed.loads[bit].remove(("port", bit))
            tied.append(bit)
    dropped = []
    pending = list(routed.cells)
    while pending:
        name = pending.pop()
        if name not in routed.cells or not routed.passing(name):
            continue
        kind, pins = routed.cells[name]
        source_pin, output_pin, _ = routed.passing(name)
        output = pins.get(output_pin)
        if routed.loads.get(output) or (output in routed.ports and output not in tied):
            continue
        source = pins.get(source_pin)
        del routed.cells[name]
        routed.driver.pop(output, None)
        if source in routed.loads:
            routed.loads[source].remove((name, source_pin))
            driver = routed.driver.get(source)
            if driver and driver[0] != "port" and not routed.loads[source]:
                pending.append(driver[0])
        dropped.append(name)
    return cut, tied, dropped


# BORDERS
# Every net that joins cells of two owners, or a unit and a port of the top,
# gives the unit that drives it one output and every unit that reads it one
# input.
def crossings(routed, owner):
    outputs = collections.defaultdict(list)
    inputs = collections.defaultdict(list)
    for net in sorted(set(routed.driver) | set(routed.loads)):
        driver = routed.driver.get(net)
        source = "top" if driver is None or driver[0] == "port" else owner[driver[0]]
        readers = {"top" if load[0] == "port" else owner[load[0]] for load in routed.loads.get(net, [])}
        if source != "top" and readers - {source}:
            outputs[source].append(net)
        for unit in sorted(readers - {source, "top"}):
            inputs[unit].append(net)
    return outputs, inputs


# PORT NAMES
# An output or input of a unit takes the name of the RTL port bit of the same
# function, or of its complement where only that matches, which a pair of
# inverters then restores. A further port of a function already named is a
# copy or inverse of that bit and named after it (in_lane[0]_copy2). Where the
# repairs remapped the gate at the border, so that no net of the synthesized
# netlist is left on the way back, the net takes the function that its kept
# loads read on the same pins in the synthesized netlist. The
# unit proof compares an output copy with the RTL bit, and the top proof
# checks that an input copy carries it.
def name_ports(routed, synthesized, functions, outputs, inputs, held):
    plan = {}
    problems = collections.defaultdict(list)
    for unit in sorted(functions):
        kind, found, order = functions[unit]
        used = set()
        ports = []
        copies = collections.Counter()
        for direction, nets in (("output", outputs.get(unit, [])), ("input", inputs.get(unit, []))):
            for net in nets:
                key, parity = matching_key(routed, synthesized, net, found[direction])
                same = found[direction].get((key, parity), [])
                other = found[direction].get((key, not parity), []) if key[0] != "const" else []
                free_same = [bit for bit in same if bit not in used]
                free_other = [bit for bit in other if bit not in used]
                entry = {"net": net, "direction": direction, "inverted": False}
                if free_same:
                    entry["name"] = free_same[0]
                elif free_other:
                    entry["name"] = free_other[0]
                    entry["inverted"] = True
                elif same or other:
                    base = (same or other)[0]
                    relation = "copy" if same else "inverse"
                    copies[base] += 1
                    entry["name"] = f"{base}_{relation}{copies[base]}"
                    entry["copy"] = (base, relation)
                elif direction == "input" and key[0] == "const":
                    copies[key[1]] += 1
                    entry["name"] = f"tie{key[1]}_copy{copies[key[1]]}"
                    entry["copy"] = (key[1], "tie")
                elif direction == "input" and key[0] == "port" and key[1] in held:
                    copies[key[1]] += 1
                    entry["name"] = f"{key[1]}_copy{copies[key[1]]}"
                    entry["copy"] = (key[1], "held")
                else:
                    copies["cut"] += 1
                    entry["name"] = f"cut_{direction}{copies['cut']}"
                    problems[unit].append((direction, net, describe(key, parity)))
                used.add(entry["name"])
                ports.append(entry)
        plan[unit] = {"module": kind, "ports": ports}
    return plan, problems


def describe(key, parity):
    return ("not " if parity else "") + "/".join(str(part) for part in key)


# Where a border net matches no port bit, a buffer, inverter or new gate of
# the repairs beside it moves across, so that the border falls on its output,
# if that one matches.
def refine(routed, synthesized, functions, owner, problems):
    moves = 0

    def movable(cell):
        return cell != "port" and (routed.passing(cell) or cell not in synthesized.cells)

    def output_of(cell):
        kind, pins = routed.cells[cell]
        outputs = [net for pin, net in pins.items() if routed.direction(kind, pin) == "output"]
        return outputs[0] if len(outputs) == 1 else None

    for unit, entries in problems.items():
        found = functions[unit][1]
        for direction, net in entries:
            driver = routed.driver.get(net)
            if direction == "output":
                candidates = [load[0] for load in routed.loads.get(net, [])
                              if movable(load[0]) and owner[load[0]] != unit]
                for cell in candidates:
                    output = output_of(cell)
                    if output is None:
                        continue
                    key, parity = matching_key(routed, synthesized, output, found["output"])
                    if found["output"].get((key, parity)) or found["output"].get((key, not parity)):
                        owner[cell] = unit
                        moves += 1
            elif driver and movable(driver[0]) and owner[driver[0]] != unit and routed.passing(driver[0]):
                source = routed.cells[driver[0]][1][routed.passing(driver[0])[0]]
                key, parity = matching_key(routed, synthesized, source, found["input"])
                if found["input"].get((key, parity)) or found["input"].get((key, not parity)):
                    owner[driver[0]] = unit
                    moves += 1
    return moves


# WRITING
# The rebuilt netlist has the routed top with one instance for each unit,
# under the module names of the synthesized netlist. The pairs of inverters
# that restore a complemented border and the ties of the scan outputs are
# the only cells added, and every name of theirs begins with cut_.
class Writer:
    def __init__(self, routed, top_bits):
        self.routed = routed
        self.top_bits = top_bits
        cells = routed.info
        self.inverter = next((name, found[0], next(p for p, a in cells[name]["pins"].items()
                                                   if a.get("direction") == "output"))
                             for name in sorted(cells)
                             for found in [single_input(cells[name])] if found and found[1])
        self.tie_low = next((name, next(iter(cells[name]["pins"]))) for name in sorted(cells)
                            if tie_value(cells[name]) == 0)

    def net(self, net, rename):
        if net in ("0", "1"):
            return f"1'b{net}"
        if net in rename:
            return rename[net]
        return net if net in self.top_bits else escaped(net)

    def instance(self, kind, name, pins, rename):
        groups = {}
        for pin, net in pins.items():
            bus = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
            if bus:
                groups.setdefault(bus.group(1), {})[int(bus.group(2))] = net
            else:
                groups[pin] = net
        links = []
        for pin, value in groups.items():
            if isinstance(value, dict):
                bits = [self.net(value[i], rename) for i in sorted(value, reverse=True)]
                links.append(f".{pin}({{{', '.join(bits)}}})")
            else:
                links.append(f".{pin}({self.net(value, rename)})")
        return f"  {kind} {escaped(name)} ({', '.join(links)});"

    def invert(self, name, source, target):
        kind, input_pin, output_pin = self.inverter
        return f"  {kind} {name} (.{input_pin}({source}), .{output_pin}({target}));"


def write_rebuilt(path, routed, routed_module, owner, plan, tied_ports):
    top_bits = set(routed.ports)
    writer = Writer(routed, top_bits)
    lines = []
    by_owner = collections.defaultdict(list)
    for name in routed.cells:
        by_owner[owner[name]].append(name)
    top_rename = {}
    top_lines = []
    count = 0

    for unit in sorted(plan):
        module = plan[unit]["module"]
        ports = plan[unit]["ports"]
        rename = {}
        body = []
        header = []
        links = []
        for entry in ports:
            identifier = escaped(entry["name"])
            header.append(f"  {entry['direction']} {identifier};")
            outer = writer.net(entry["net"], top_rename)
            if not entry["inverted"]:
                rename[entry["net"]] = identifier
                links.append(f".{identifier}({outer})")
                continue
            count += 1
            inner_wire = f"cut_net_{count}"
            top_wire = f"cut_net_{count}"
            if entry["direction"] == "input":
                body.append(writer.invert(f"cut_inverter_{count}", identifier, escaped(entry["net"])))
                top_lines.append(f"  wire {top_wire};")
                top_lines.append(writer.invert(f"cut_inverter_{count}", outer, top_wire))
            else:
                body.append(writer.invert(f"cut_inverter_{count}", escaped(entry["net"]), identifier))
                top_lines.append(f"  wire {top_wire};")
                top_lines.append(writer.invert(f"cut_inverter_{count}", top_wire, outer))
            links.append(f".{identifier}({top_wire})")
        nets = set()
        for name in by_owner[unit]:
            kind, pins = routed.cells[name]
            inner = name[len(unit) + 1:] if name.startswith(unit + "/") else name
            body.append(writer.instance(kind, inner, pins, rename))
            nets |= {net for net in pins.values() if net not in ("0", "1") and net not in rename}
        for entry in ports:
            if entry["inverted"]:
                nets.add(entry["net"])
        lines.append(f"module {escaped(module)} ({', '.join(escaped(entry['name']) for entry in ports)});")
        lines += header
        lines += [f"  wire {escaped(net)};" for net in sorted(nets)]
        lines += body
        lines.append("endmodule")
        lines.append("")
        top_lines.append(f"  {escaped(module)} {unit} ({', '.join(links)});")

    # top
    declarations = []
    for port in routed_module.order:
        direction, width = routed_module.ports[port]
        span = f"[{width[0]}:{width[1]}] " if width else ""
        declarations.append(f"  {direction} {span}{escaped(port)};")
    nets = set()
    for name in by_owner["top"]:
        kind, pins = routed.cells[name]
        top_lines.append(writer.instance(kind, name, pins, {}))
        nets |= {net for net in pins.values() if net not in ("0", "1")}
    for unit in plan:
        nets |= {entry["net"] for entry in plan[unit]["ports"]}
    for index, bit in enumerate(tied_ports):
        kind, pin = writer.tie_low
        top_lines.append(f"  {kind} cut_tie_{index} (.{pin}({bit}));")
    lines.append(f"module {escaped(routed_module.name)} ({', '.join(escaped(p) for p in routed_module.order)});")
    lines += declarations
    lines += [f"  wire {escaped(net)};" for net in sorted(nets - top_bits)]
    lines += top_lines
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")


# COMMAND
def cut(args):
    cells = load_libraries(args.liberty)
    modules = read_netlist(args.synthesized)
    synthesized, units = flatten_synthesized(modules, args.top, cells)
    routed, routed_module = read_routed(args.routed, cells)
    scan_cut, tied, dropped = cut_scan(routed, args.scan_input, args.scan_output)
    owner, moved = owners(routed, synthesized, units)
    functions = port_functions(modules, args.top, synthesized)
    held = set(args.held)
    plan, problems = None, None
    for _ in range(args.rounds):
        outputs, inputs = crossings(routed, owner)
        plan, problems = name_ports(routed, synthesized, functions, outputs, inputs, held)
        if not refine(routed, synthesized, functions, owner,
                      {unit: [(d, n) for d, n, _ in entries] for unit, entries in problems.items()}):
            break
    outputs, inputs = crossings(routed, owner)
    plan, problems = name_ports(routed, synthesized, functions, outputs, inputs, held)
    write_rebuilt(args.output, routed, routed_module, owner, plan, tied)

    report = {"cells": len(routed.cells), "scan inputs tied": len(scan_cut), "scan outputs tied": len(tied),
              "scan buffers dropped": len(dropped), "moved": dict(moved), "units": {}}
    for unit in sorted(plan):
        kinds = collections.Counter()
        for entry in plan[unit]["ports"]:
            kind = entry["copy"][1] if entry.get("copy") else ("complement" if entry["inverted"] else "named")
            kinds[f"{entry['direction']}s {kind}"] += 1
        report["units"][unit] = {"cells": sum(1 for name in owner if owner[name] == unit and name in routed.cells),
                                 "ports": dict(kinds),
                                 "unmatched": [f"{d} {n}: {f}" for d, n, f in problems.get(unit, [])]}
    Path(args.report).write_text(json.dumps(report, indent=1) + "\n")
    for unit, entry in report["units"].items():
        ports = ", ".join(f"{count} {kind}" for kind, count in sorted(entry["ports"].items()))
        print(f"{unit}: {entry['cells']} cells, {ports}, {len(entry['unmatched'])} unmatched")
    print(f"top: {sum(1 for name in owner if owner[name] == 'top' and name in routed.cells)} cells, "
          f"{len(scan_cut)} scan inputs and {len(tied)} scan outputs tied, {len(dropped)} scan buffers dropped")


def main():
    parser = argparse.ArgumentParser(description="Cuts a flat routed netlist back into the units of the synthesized one.")
    parser.add_argument("--synthesized", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--held", nargs="*", default=["scan_en"])
    parser.add_argument("--scan-input", default="SI")
    parser.add_argument("--scan-output", nargs="*", default=["scan_out"])
    parser.add_argument("--rounds", type=int, default=3)
    parser.add_argument("--output", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    cut(args)


if __name__ == "__main__":
    main()
