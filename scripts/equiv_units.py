#!/usr/bin/env python3
import argparse
import collections
import json
import re
import subprocess
from pathlib import Path

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(" + IDENTIFIER + r")\s*$", re.S)
INSTANCE = re.compile(r"^\s*(" + IDENTIFIER + r")\s+(" + IDENTIFIER + r")\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(" + IDENTIFIER + r")\s*\(")
ASSIGN = re.compile(r"^\s*assign\s+(.*?)\s*=\s*(.*?)\s*$", re.S)
CONSTANT = re.compile(r"^(\d+)'[bB]([01]+)$")
COPY = re.compile(r"(.+)_(copy|inverse)\d+")


def plain(name):
    return name[1:] if name.startswith("\\") else name


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else "\\" + name + " "


# LIBERTY
# Only the lines that give cells, pins, directions, functions and clock pins
# are read, which takes a second for the slow corner.
def read_liberty(paths):
    command = "for f in " + " ".join(paths) + "; do zcat -f $f; done | grep -E " \
        "'^\\s*(cell|pin) ?\\(|^\\s*(direction|function|clock|clock_gating_integrated_cell) ?:'"
    lines = subprocess.run(["sh", "-c", command], capture_output=True, text=True, check=True).stdout.splitlines()
    cells = {}
    cell = pin = None
    for line in lines:
        line = line.strip()
        opening = re.match(r"(cell|pin) ?\(\s*\"?([^\")]+)\"?\s*\)", line)
        if opening:
            if opening.group(1) == "cell":
                cell = cells.setdefault(opening.group(2), {"pins": {}, "clock_gate": False})
                pin = None
            elif cell is not None:
                pin = cell["pins"].setdefault(opening.group(2), {})
            continue
        key, _, value = line.partition(":")
        key, value = key.strip(), value.strip().rstrip(";").strip().strip('"')
        if key == "clock_gating_integrated_cell" and cell is not None:
            cell["clock_gate"] = True
        elif pin is not None and key in ("direction", "function", "clock"):
            pin[key] = value
    return cells


def single_input(cell):
    """(input pin, inverted) of a buffer or inverter, else None."""
    inputs = [p for p, a in cell["pins"].items() if a.get("direction") == "input"]
    outputs = [a for a in cell["pins"].values() if a.get("direction") == "output"]
    if len(inputs) != 1 or len(outputs) != 1:
        return None
    function = outputs[0].get("function", "").replace(" ", "").replace("(", "").replace(")", "")
    if function == inputs[0]:
        return inputs[0], False
    if function in ("!" + inputs[0], inputs[0] + "'"):
        return inputs[0], True
    return None


def tie_value(cell):
    outputs = [a for a in cell["pins"].values() if a.get("direction") == "output"]
    inputs = [p for p, a in cell["pins"].items() if a.get("direction") == "input"]
    if len(outputs) == 1 and not inputs and outputs[0].get("function") in ("0", "1"):
        return int(outputs[0]["function"])
    return None


# NETLIST
class Module:
    def __init__(self, name, text):
        self.name = name
        self.text = text
        self.ports = {}
        self.order = []
        self.instances = []
        self.assigns = []
        self.wires = {}
        header = text.find(";")
        for statement in text[header + 1:].split(";"):
            declaration = DECLARATION.match(statement)
            if declaration:
                direction, msb, lsb, port = declaration.groups()
                port = plain(port)
                self.ports[port] = (direction, None if msb is None else (int(msb), int(lsb)))
                self.order.append(port)
                continue
            wire = re.match(r"^\s*wire\s+\[(\d+):(\d+)\]\s*(" + IDENTIFIER + r")\s*$", statement)
            if wire:
                self.wires[plain(wire.group(3))] = (int(wire.group(1)), int(wire.group(2)))
                continue
            if re.match(r"^\s*(wire|endmodule|$)", statement):
                continue
            assign = ASSIGN.match(statement)
            if assign:
                self.assigns.append((assign.group(1), assign.group(2)))
                continue
            instance = INSTANCE.match(statement)
            if instance:
                kind, name, body = instance.groups()
                self.instances.append((plain(kind), plain(name), self.connections(body)))

    def connections(self, body):
        pins = {}
        starts = list(CONNECTION.finditer(body))
        for index, start in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(body)
            expression = body[start.end():end].rstrip().rstrip(",").rstrip()
            if not expression.endswith(")"):
                raise SystemExit(f"{self.name}: cannot read the connection of {start.group(1)}")
            pins[plain(start.group(1))] = expression[:-1].strip()
        return pins

    def bits(self, expression):
        """Net bits of an expression, most significant first: names or '0'/'1'."""
        expression = expression.strip()
        if not expression:
            return []
        if expression.startswith("{"):
            result = []
            for part in split_concatenation(expression[1:-1]):
                result += self.bits(part)
            return result
        constant = CONSTANT.match(expression)
        if constant:
            width, value = int(constant.group(1)), constant.group(2)
            return list(value.zfill(width)[-width:])
        selected = re.fullmatch(r"(" + IDENTIFIER + r")\s*\[(\d+)(?::(\d+))?\]", expression)
        if selected and not expression.startswith("\\"):
            name, high, low = selected.group(1), int(selected.group(2)), selected.group(3)
            low = high if low is None else int(low)
            return [f"{name}[{i}]" for i in range(high, low - 1, -1)]
        name = plain(expression)
        declared = self.ports.get(name)
        if declared and declared[1]:
            high, low = declared[1]
            return [f"{name}[{i}]" for i in range(high, low - 1, -1)]
        if name in self.wires:
            high, low = self.wires[name]
            return [f"{name}[{i}]" for i in range(high, low - 1, -1)]
        return [name]

    def port_bits(self):
        """Port bits: RTL port, bit index, netlist port, net name and direction."""
        result = []
        for port in self.order:
            direction, width = self.ports[port]
            indexed = re.fullmatch(r"(.+)\[(\d+)\]", port)
            if width:
                high, low = width
                for i in range(low, high + 1):
                    result.append((port, i, port, f"{port}[{i}]", direction))
            elif indexed:
                result.append((indexed.group(1), int(indexed.group(2)), port, port, direction))
            else:
                result.append((port, 0, port, port, direction))
        return result


def split_concatenation(text):
    parts, depth, start = [], 0, 0
    for i, char in enumerate(text):
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        elif char == "," and depth == 0:
            parts.append(text[start:i])
            start = i + 1
    parts.append(text[start:])
    return [p for p in (part.strip() for part in parts) if p]


def read_netlist(path):
    text = Path(path).read_text()
    modules = {}
    for match in re.finditer(r"^module\s+(" + IDENTIFIER + r")\s*\(", text, re.M):
        end = text.find("endmodule", match.end())
        modules[plain(match.group(1))] = Module(plain(match.group(1)), text[match.start():end + len("endmodule")])
    return modules


def rtl_name(module):
    return re.sub(r"(\$\d+|__[0-9a-f]+)$", "", module)


class Top:
    """Drivers of the nets of the netlist's top, traced back through buffers and inverters."""

    def __init__(self, module, modules, cells):
        self.module = module
        self.cells = cells
        self.aliases = {}
        self.driver = {}
        for port, (direction, _) in module.ports.items():
            if direction == "input":
                for bit in module.bits(escaped(port)):
                    self.driver[bit] = ("port", bit)
        for kind, name, pins in module.instances:
            for pin, expression in pins.items():
                if kind in modules:
                    direction = modules[kind].ports.get(pin, ("input", None))[0]
                else:
                    direction = cells.get(kind, {"pins": {}})["pins"].get(pin, {}).get("direction")
                if direction == "output":
                    for bit in module.bits(expression):
                        self.driver[bit] = ("cell", kind, name, pin, pins)

    def root(self, bit):
        """(root net, inverted) or ('0'/'1', False) for a tie."""
        inverted = False
        seen = set()
        while bit not in ("0", "1") and bit not in seen:
            seen.add(bit)
            if bit in self.aliases:
                bit, flip = self.aliases[bit]
                inverted ^= flip
                continue
            driver = self.driver.get(bit)
            if not driver or driver[0] == "port":
                break
            _, kind, _, _, pins = driver
            cell = self.cells.get(kind)
            if cell is None:
                break
            tie = tie_value(cell)
            if tie is not None:
                return str(tie ^ inverted), False
            passing = single_input(cell)
            if passing is None:
                break
            bits = self.module.bits(pins[passing[0]])
            if len(bits) != 1:
                break
            bit, inverted = bits[0], inverted ^ passing[1]
        if bit in ("0", "1"):
            return str(int(bit) ^ inverted), False
        return bit, inverted


# REFERENCE OF THE TOP WITH BOXES
def read_boxed(path, boxes_path):
    design = json.loads(Path(path).read_text())
    top = next(m for m in design["modules"].values() if m.get("attributes", {}).get("top") or len(design["modules"]) == 1)
    parameters = {}
    for line in Path(boxes_path).read_text().splitlines():
        comment = re.match(r"//\s*(\S+):\s*(\S+)\s*(#\(.*\))\s*$", line)
        if comment:
            parameters[comment.group(1)] = comment.group(3)
    return top, parameters


def clock_ports(module, cells):
    """Inputs that reach a clock pin through buffers, inverters and the clock pins of clock gates."""
    readers = {}
    for kind, name, pins in module.instances:
        for pin, expression in pins.items():
            for bit in module.bits(expression):
                readers.setdefault(bit, []).append((kind, pin, pins))
    for left, right in module.assigns:
        for target, source in zip(module.bits(left), module.bits(right)):
            readers.setdefault(source, []).append(("=", target, None))
    found = []
    for port, _, _, net, direction in module.port_bits():
        if direction != "input":
            continue
        frontier, seen = [net], set()
        while frontier and port not in found:
            bit = frontier.pop()
            if bit in seen:
                continue
            seen.add(bit)
            for kind, pin, pins in readers.get(bit, []):
                if kind == "=":
                    frontier.append(pin)
                    continue
                cell = cells.get(kind)
                if cell is None:
                    continue
                attributes = cell["pins"].get(pin, {})
                if attributes.get("clock") == "true" and not cell["clock_gate"]:
                    found.append(port)
                    break
                if cell["clock_gate"] and attributes.get("clock") == "true" or single_input(cell):
                    for out_pin, out in cell["pins"].items():
                        if out.get("direction") == "output" and out_pin in pins:
                            frontier += module.bits(pins[out_pin])
    return found


def bit_name(port, index, width):
    return port if width == 1 else f"{port}_{index}"


# PLAN
# Each input bit of an RTL unit is present in the netlist, tied (a constant
# that synthesis folded in: a constant of the top or a constant output of the
# unit that drives it), or free (read by neither). A netlist input that the
# RTL lacks (_portN_) is a tie of the top or a copy of one of the unit's own
# inputs through buffers or inverters.
def plan(args):
    cells = read_liberty(args.liberty)
    modules = read_netlist(args.netlist)
    top_module = modules[args.top]
    top = Top(top_module, modules, cells)
    boxed, parameters = read_boxed(args.boxed_json, args.boxed_json.replace(".json", ".v") + ".boxes")
    rtl_cells = {name: cell for name, cell in boxed["cells"].items() if not cell["type"].startswith("$")}
    probes = {}
    for path in Path(args.probes).glob("*.json"):
        probes[path.stem] = json.loads(path.read_text())["modules"]["probe"]
    held = dict(item.split("=") for item in args.hold)

    # Drivers of the RTL top's nets, by box pin.
    rtl_driver = {}
    for name, cell in rtl_cells.items():
        for pin, bits in cell["connections"].items():
            if cell["port_directions"].get(pin) == "output":
                for index, bit in enumerate(bits):
                    rtl_driver[bit] = (name, pin, index)

    # An output named BASE_copyN or BASE_inverseN, where BASE is another output
    # of the unit, carries that bit or its complement. The unit proof compares
    # it with the RTL bit, and the top takes it as the base bit from the box.
    for kind, instance, pins in top_module.instances:
        if kind not in modules:
            continue
        module = modules[kind]
        for port, _, netlist_port, _, direction in module.port_bits():
            copy = COPY.fullmatch(netlist_port)
            if direction != "output" or not copy or copy.group(1) not in module.ports:
                continue
            source = {p: top_module.bits(e) for p, e in pins.items()}
            copy_bits, base_bits = source.get(netlist_port, []), source.get(copy.group(1), [])
            if len(copy_bits) == 1 and len(base_bits) == 1:
                top.aliases[copy_bits[0]] = (base_bits[0], copy.group(2) == "inverse")

    units = []
    for kind, instance, pins in top_module.instances:
        if kind not in modules:
            continue
        if instance not in rtl_cells:
            raise SystemExit(f"{instance}: no such instance in the RTL top")
        module = modules[kind]
        rtl_cell = rtl_cells[instance]
        box_type = rtl_cell["type"]
        widths = {pin: len(bits) for pin, bits in rtl_cell["connections"].items()}
        directions = rtl_cell["port_directions"]
        present = {(port, index): (netlist_port, net, direction)
                   for port, index, netlist_port, net, direction in module.port_bits()}
        unit = {"instance": instance, "netlist_module": kind, "module": rtl_name(box_type),
                "box_type": box_type, "parameters": parameters.get(box_type, ""),
                "rtl_ports": [[port, widths[port], directions[port]] for port in rtl_cell["connections"]],
                "ports": [], "tied": {}, "free": [], "extra": {}, "dropped": {}, "copies": {}, "problems": []}

        # RTL ports bit by bit
        for port in rtl_cell["connections"]:
            width = widths[port]
            for index in range(width):
                name = bit_name(port, index, width)
                if (port, index) in present:
                    netlist_port, net, direction = present.pop((port, index))
                    if direction != directions[port]:
                        unit["problems"].append(f"{name} is an {direction} in the netlist")
                    unit["ports"].append({"name": name, "port": port, "index": index, "width": width,
                                          "direction": directions[port], "netlist_port": netlist_port,
                                          "net": net})
                    continue
                if directions[port] == "output":
                    unit["dropped"][name] = {"port": port, "index": index}
                    continue
                bit = rtl_cell["connections"][port][index]
                value = None
                if bit in ("0", "1"):
                    value = bit
                elif bit in rtl_driver:
                    source, source_pin, source_index = rtl_driver[bit]
                    probe = probes.get(rtl_cells[source]["type"])
                    if probe is not None:
                        driven = probe["ports"][source_pin]["bits"][source_index]
                        if driven in ("0", "1"):
                            value = driven
                if value is None:
                    unit["free"].append(name)
                    unit["ports"].append({"name": name, "port": port, "index": index, "width": width,
                                          "direction": "input", "netlist_port": None, "net": None})
                else:
                    unit["tied"][name] = {"port": port, "index": index, "value": int(value)}

        # netlist inputs that the RTL lacks
        connections = {pin: top_module.bits(expression) for pin, expression in pins.items()}

        def top_net(netlist_port, index):
            bits = connections.get(netlist_port, [])
            width = module.ports[netlist_port][1]
            position = width[0] - index if width else 0
            return bits[position] if 0 <= position < len(bits) else None

        roots = {}
        for entry in unit["ports"]:
            if entry["direction"] == "input" and entry["netlist_port"]:
                net = top_net(entry["netlist_port"], entry["index"])
                if net is not None:
                    roots.setdefault(top.root(net), entry["name"])
        for (port, index), (netlist_port, net, direction) in present.items():
            copy = COPY.fullmatch(netlist_port)
            base = next((e for e in unit["ports"] if copy and e["netlist_port"] == copy.group(1)), None)
            if direction == "output" and base is not None and base["direction"] == "output":
                unit["copies"][netlist_port] = {"name": re.sub(r"\W", "_", netlist_port), "base": base["name"],
                                                "inverted": copy.group(2) == "inverse"}
                continue
            if direction != "input":
                unit["problems"].append(f"output {netlist_port} has no RTL port")
                continue
            bits = connections.get(netlist_port, [])
            if len(bits) != 1:
                unit["problems"].append(f"input {netlist_port} is not connected in the top")
                continue
            root, inverted = top.root(bits[0])
            if root in ("0", "1"):
                unit["extra"][netlist_port] = {"value": int(root)}
            elif (root, inverted) in roots:
                unit["extra"][netlist_port] = {"copy": roots[(root, inverted)], "inverted": False}
            elif (root, not inverted) in roots:
                unit["extra"][netlist_port] = {"copy": roots[(root, not inverted)], "inverted": True}
            elif root in held:
                unit["extra"][netlist_port] = {"value": int(held[root]) ^ inverted}
            else:
                unit["problems"].append(f"input {netlist_port} carries {root} from the top, "
                                        "which no input of the unit carries")

        # clocks and held inputs
        clocks = set(clock_ports(module, cells))
        unit["clocks"], unit["held"], unit["roots"] = [], {}, {}
        for entry in unit["ports"]:
            net = top_net(entry["netlist_port"], entry["index"]) if entry["netlist_port"] else None
            if net is not None:
                unit["roots"][entry["name"]] = top.root(net)[0]
        for entry in unit["ports"]:
            if entry["direction"] != "input" or not entry["netlist_port"]:
                continue
            net = top_net(entry["netlist_port"], entry["index"])
            root = top.root(net)[0] if net is not None else None
            if entry["netlist_port"] in clocks or root in args.clock:
                unit["clocks"].append(entry["name"])
            if root in held:
                unit["held"][entry["name"]] = int(held[root])
        units.append(unit)

    # The golden shell of a module serves every instance, so these must agree;
    # the shell takes the extra inputs of them all.
    by_module = {}
    for unit in units:
        shape = json.dumps([unit["ports"], unit["tied"], unit["dropped"]], sort_keys=True)
        shape = re.sub(r'"net": "[^"]*"', "", shape)
        first = by_module.setdefault(unit["box_type"], (unit["instance"], shape))
        if first[1] != shape:
            unit["problems"].append(f"its ports differ from those of {first[0]}, the same RTL module")

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "units.json").write_text(json.dumps(units, indent=1))
    for unit in units:
        if not unit["problems"]:
            try:
                write_unit(out / unit["instance"], unit, modules, cells)
            except SystemExit as error:
                unit["problems"].append(str(error))
    # With --keep, units that cannot be cut out are grouped by the nets that
    # join their unnamed ports, and each group is proved with the top as it
    # is, against its RTL modules, while the other units are boxes. A boxed
    # unit of another group leaves its unnamed ports out of its box, since
    # they join only units of its own group, whose proof checks them.
    groups = keep_groups(units, top, top_module, modules) if args.keep else []
    for unit in units:
        unit["kept"] = any(unit["instance"] in group for group in groups)

    # The unit that drives the clocks of a group stays with it as well, since
    # the checker takes clocks from inputs and clock gates, not from boxes.
    for group in groups:
        clock_roots = {unit["roots"].get(name) for unit in units if unit["instance"] in group
                       for name in unit["clocks"]}
        group |= {unit["instance"] for unit in units if not unit["problems"] and any(
            entry["direction"] == "output" and unit["roots"].get(entry["name"]) in clock_roots
            for entry in unit["ports"])}
    proofs = [("top", set())] if not groups else [(f"top_{index}", group) for index, group in enumerate(groups, 1)]
    for folder, group in proofs:
        write_top(out / folder, units, modules, probes, top_module, cells, group)
    for unit in units:
        if unit["kept"]:
            print(f"{unit['instance']} {unit['module']} kept: with the top, {'; '.join(unit['problems'])}")
            continue
        if unit["problems"]:
            print(f"{unit['instance']} {unit['module']} problem {'; '.join(unit['problems'])}")
            continue
        copies = sum("copy" in extra for extra in unit["extra"].values())
        print(f"{unit['instance']} {unit['module']} ready: {len(unit['free'])} inputs free, "
              f"{len(unit['tied'])} tied, {len(unit['extra']) - copies} extra tied and {copies} extra copied, "
              f"{len(unit['dropped'])} outputs dropped, {len(unit['copies'])} output copies, "
              f"clocks {' '.join(unit['clocks'])}")
    for folder, group in proofs:
        missing = [unit["instance"] for unit in units
                   if unit["problems"] and unit["instance"] not in group and not unit.get("boxable")]
        if missing:
            print(f"top {folder} problem no box for {', '.join(missing)}")
        else:
            print(f"top {folder} ready: {len(units) - len(group)} units as boxes"
                  + (f", {' '.join(sorted(group))} kept" if group else ""))


def keep_groups(units, top, top_module, modules):
    """Groups of the units with problems, joined where a problem port of one
    reaches a port of another through the top's buffers and inverters."""
    problem = {unit["instance"] for unit in units if unit["problems"]}
    if not problem:
        return []
    named = {}
    for unit in units:
        named[unit["instance"]] = {entry["netlist_port"] for entry in unit["ports"] if entry["netlist_port"]} \
            | set(unit["extra"]) | set(unit["copies"])
    owner = {}
    leaving = {}
    ends = collections.defaultdict(set)
    for kind, instance, pins in top_module.instances:
        if kind not in modules:
            continue
        module = modules[kind]
        for port, _, netlist_port, net, direction in module.port_bits():
            position = module.ports[netlist_port][1]
            bits = top_module.bits(pins.get(netlist_port, "")) if netlist_port in pins else []
            index = position[0] - int(net[net.rindex("[") + 1:-1]) if position else 0
            if not 0 <= index < len(bits):
                continue
            root = top.root(bits[index])[0]
            ends[root].add(instance)
            if netlist_port not in named[instance]:
                owner.setdefault(instance, set()).add(root)
                if direction == "output":
                    leaving.setdefault(instance, set()).add(root)
    for bit, direction in ((net, direction) for _, _, _, net, direction in top_module.port_bits()):
        if direction == "output":
            ends[top.root(bit)[0]].add("top")
    parent = {name: name for name in problem}

    def find(name):
        while parent[name] != name:
            name = parent[name]
        return name

    for instance, roots in owner.items():
        if instance not in problem:
            continue
        for root in roots:
            for other in ends[root]:
                if other in problem:
                    parent[find(other)] = find(instance)
    groups = collections.defaultdict(set)
    for name in problem:
        groups[find(name)].add(name)
    # A problem port that reaches a clean unit or the top's ports can only be
    # checked with its unit in every proof, so then all groups become one.
    reaches_out = any(other not in problem for instance, roots in leaving.items() if instance in problem
                      for root in roots for other in ends[root])
    for unit in units:
        unit["boxable"] = unit["instance"] in problem and all(
            re.match(r"(input|output) ", text) for text in unit["problems"])
    if reaches_out or not all(unit["boxable"] for unit in units if unit["instance"] in problem):
        return [problem]
    return sorted(groups.values(), key=lambda group: sorted(group))


def inverter(cells):
    for name in sorted(cells):
        passing = single_input(cells[name])
        if passing and passing[1]:
            output = next(p for p, a in cells[name]["pins"].items() if a.get("direction") == "output")
            return name, passing[0], output
    raise SystemExit("no inverter in the libraries")


def buffer(cells):
    for name in sorted(cells):
        passing = single_input(cells[name])
        if passing and not passing[1] and not cells[name]["clock_gate"]:
            output = next(p for p, a in cells[name]["pins"].items() if a.get("direction") == "output")
            return name, passing[0], output
    raise SystemExit("no buffer in the libraries")


def port_declarations(entries, language):
    lines = []
    for entry in entries:
        keyword = "input" if entry["direction"] == "input" else "output"
        lines.append(f"  {keyword} {'logic ' if language == 'sv' else ''}{entry['name']}")
    return ",\n".join(lines)


# UNIT WRAPPERS
# Both wrappers have one port for each bit that the netlist keeps, plus the
# free inputs, and hold the unit under its own instance name.
def write_unit(folder, unit, modules, cells):
    folder.mkdir(parents=True, exist_ok=True)
    ports = unit["ports"]
    names = [entry["name"] for entry in ports]
    if len(set(names)) != len(names):
        unit["problems"].append("two port bits get one name")

    # golden
    wrapper_ports = ports + [{"direction": "output", "name": copy["name"]} for copy in unit["copies"].values()]
    lines = [f"module unit_wrapper (", port_declarations(wrapper_ports, "sv"), ");"]
    connections = []
    by_port = {}
    for entry in ports:
        by_port.setdefault(entry["port"], {})[entry["index"]] = entry["name"]
    for name, tie in unit["tied"].items():
        by_port.setdefault(tie["port"], {})[tie["index"]] = f"1'b{tie['value']}"
    for name, drop in unit["dropped"].items():
        by_port.setdefault(drop["port"], {})[drop["index"]] = None
    for port, bits in by_port.items():
        width = max(bits) + 1
        if any(value is None for value in bits.values()):
            lines.append(f"  logic [{width - 1}:0] {port}_all;")
            for index, value in bits.items():
                if value is not None:
                    lines.append(f"  assign {value} = {port}_all[{index}];")
            connections.append(f"    .{port}({port}_all)")
        else:
            parts = [bits[i] for i in range(width - 1, -1, -1)]
            connections.append(f"    .{port}({parts[0] if width == 1 else '{' + ', '.join(parts) + '}'})")
    lines.append(f"  {unit['module']} {unit['parameters']} {unit['instance']} (")
    lines.append(",\n".join(connections))
    lines.append("  );")
    for copy in unit["copies"].values():
        lines.append(f"  assign {copy['name']} = {'~' if copy['inverted'] else ''}{copy['base']};")
    lines.append("endmodule")
    (folder / "golden.sv").write_text("\n".join(lines) + "\n")
    (folder / "clocks.txt").write_text(" ".join(unit["clocks"]) + "\n")
    (folder / "held.txt").write_text(", ".join(f"{port}: {value}" for port, value in unit["held"].items()) + "\n")

    # candidate
    module = modules[unit["netlist_module"]]
    cell, cell_input, cell_output = inverter(cells)
    lines = [f"module unit_wrapper (", port_declarations(wrapper_ports, "v"), ");"]
    lines += write_netlist_side(unit, module, cell, cell_input, cell_output)
    lines.append("endmodule")
    (folder / "candidate.v").write_text("\n".join(lines) + "\n" + module.text + "\n")


def write_netlist_side(unit, module, cell, cell_input, cell_output):
    """Instance of the netlist module with its extra inputs made from the wrapper's."""
    body = []
    source = {}
    for entry in unit["ports"]:
        if entry["netlist_port"]:
            vector = module.ports[entry["netlist_port"]][1]
            source[(entry["netlist_port"], entry["index"] if vector else 0)] = entry["name"]
    for port, copy in unit["copies"].items():
        source[(port, 0)] = copy["name"]
    for port, extra in unit["extra"].items():
        if "value" in extra:
            source[(port, 0)] = f"1'b{extra['value']}"
        elif extra["inverted"]:
            wire = f"{pin_name(port)}_inverted"
            body.append(f"  wire {wire};")
            body.append(f"  {cell} {pin_name(port)}_inverter (.{cell_input}({extra['copy']}), .{cell_output}({wire}));")
            source[(port, 0)] = wire
        else:
            source[(port, 0)] = extra["copy"]
    connections = []
    for port in module.order:
        width = module.ports[port][1]
        indexes = range(width[0], width[1] - 1, -1) if width else [0]
        parts = [source.get((port, i)) for i in indexes]
        if None in parts:
            raise SystemExit(f"{module.name}: no source for every bit of {port}")
        expression = parts[0] if not width else "{" + ", ".join(parts) + "}"
        connections.append(f"    .{escaped(port)}({expression})")
    body.append(f"  {escaped(module.name)} {unit['instance']} (")
    body.append(",\n".join(connections))
    body.append("  );")
    return body


# TOP WIRING
# Every unit becomes a box with one pin for each bit that crosses its border
# in the netlist, and one for each input that its proof took as tied, so that
# the top must show the tie. The golden shells keep the RTL ports and give
# the dropped outputs the constant that the RTL unit drives, or a box pin.
# Instances of one RTL module share a golden shell, which has the pins of
# them all. An instance without one of these pins feeds it as the shell
# reads it (a constant, or a copy of one of its own inputs), and an output
# copy is taken from the box pin of its base bit.
def pin_name(port):
    return re.sub(r"\W", "_", port)


def box_pins(unit, probe):
    """Pins of a unit's box: name, direction, golden assignment and meaning."""
    pins = {}
    for entry in unit["ports"]:
        if not entry["netlist_port"]:
            continue
        bit = f"{entry['port']}[{entry['index']}]"
        if entry["direction"] == "input":
            pins[entry["name"]] = ("input", f"assign {entry['name']}_pin = {bit};", ("bit", bit))
        else:
            pins[entry["name"]] = ("output", f"assign {bit} = {entry['name']}_pin;", ("bit", bit))
    for name, tie in unit["tied"].items():
        bit = f"{tie['port']}[{tie['index']}]"
        pins[name] = ("input", f"assign {name}_pin = {bit};", ("bit", bit))
    for port, extra in unit["extra"].items():
        name = pin_name(port)
        if "value" in extra:
            pins[name] = ("input", f"assign {name}_pin = 1'b{extra['value']};", ("value", extra["value"]))
        else:
            source = next(e for e in unit["ports"] if e["name"] == extra["copy"])
            invert = "~" if extra["inverted"] else ""
            bit = f"{source['port']}[{source['index']}]"
            pins[name] = ("input", f"assign {name}_pin = {invert}{bit};", ("copy", bit, extra["inverted"]))
    constants = []
    for name, drop in unit["dropped"].items():
        bit = f"{drop['port']}[{drop['index']}]"
        driven = probe["ports"][drop["port"]]["bits"][drop["index"]] if probe else None
        if driven not in ("0", "1"):
            pins[name] = ("output", f"assign {bit} = {name}_pin;", ("open", bit))
        else:
            constants.append(f"assign {bit} = 1'b{driven};")
    return pins, constants


def write_top(folder, units, modules, probes, top_module, cells, group=frozenset()):
    folder.mkdir(parents=True, exist_ok=True)
    cell, cell_input, cell_output = inverter(cells)
    buffer_cell, buffer_input, buffer_output = buffer(cells)
    golden, boxes, candidate = [], [], []
    kept_types = {unit["box_type"] for unit in units if unit["instance"] in group}
    ready = [unit for unit in units if unit["box_type"] not in kept_types
             and (not unit["problems"] or unit.get("boxable"))]

    # shared shells
    shells = {}
    for unit in ready:
        pins, constants = box_pins(unit, probes.get(unit["box_type"]))
        unit["pins"] = pins
        shell = shells.setdefault(unit["box_type"], {"unit": unit, "pins": {}, "constants": set()})
        for name, pin in pins.items():
            if shell["pins"].setdefault(name, pin) != pin:
                raise SystemExit(f"{unit['instance']}: box pin {name} differs from that of {shell['unit']['instance']}")
        shell["constants"] |= set(constants)
    for box_type, shell in shells.items():
        lines = [pin[1] for pin in shell["pins"].values()] + sorted(shell["constants"])
        targets = [re.match(r"assign (\S+) =", line).group(1) for line in lines
                   if not re.match(r"assign \w+_pin =", line)]
        if len(targets) != len(set(targets)):
            raise SystemExit(f"{shell['unit']['instance']}: the instances of its module drive one RTL bit differently")

    for box_type, shell in shells.items():
        unit = shell["unit"]
        box = f"{unit['module']}_box"
        pins = shell["pins"]
        boxes.append(f"module {box} (" + ", ".join(pins) + ");")
        boxes += [f"  {pin[0]} {name};" for name, pin in pins.items()]
        boxes.append("endmodule")
        parameter_names = re.findall(r"\.(\w+)\(", unit["parameters"])
        header = f"module {unit['module']}"
        if parameter_names:
            header += " #(" + ", ".join(f"parameter {p} = 0" for p in parameter_names) + ")"
        golden.append(header + " (")
        golden.append(",\n".join(f"  {direction} logic [{width - 1}:0] {port}"
                                 for port, width, direction in unit["rtl_ports"]) + ");")
        golden += [f"  logic {name}_pin;" for name in pins]
        golden += [f"  {pin[1]}" for pin in pins.values()]
        golden += [f"  {line}" for line in sorted(shell["constants"])]
        golden.append(f"  {box} u_box (")
        golden.append(",\n".join(f"    .{name}({name}_pin)" for name in pins))
        golden.append("  );")
        golden.append("endmodule")

    # candidate shells with the netlist ports
    for unit in ready:
        module = modules[unit["netlist_module"]]
        shell = shells[unit["box_type"]]
        candidate.append(f"module {escaped(module.name)} (" + ", ".join(escaped(p) for p in module.order) + ");")
        for port in module.order:
            direction, width = module.ports[port]
            span = f"[{width[0]}:{width[1]}] " if width else ""
            candidate.append(f"  {direction} {span}{escaped(port)};")
        nets = {}
        for entry in unit["ports"]:
            if entry["netlist_port"]:
                nets[entry["name"]] = entry["net"] if module.ports[entry["netlist_port"]][1] \
                    else escaped(entry["netlist_port"])
        by_bit = {f"{e['port']}[{e['index']}]": nets[e["name"]] for e in unit["ports"] if e["name"] in nets}
        tied_bits = {f"{t['port']}[{t['index']}]": t["value"] for t in unit["tied"].values()}
        links = []
        for name, pin in shell["pins"].items():
            if name in unit["pins"]:
                if name in nets:
                    links.append(f"    .{name}({nets[name]})")
                elif name in unit["tied"]:
                    links.append(f"    .{name}(1'b{unit['tied'][name]['value']})")
                elif pin[0] == "input":
                    port = next(p for p in unit["extra"] if pin_name(p) == name)
                    links.append(f"    .{name}({escaped(port)})")
                else:
                    links.append(f"    .{name}()")
                continue
            meaning = pin[2]
            if pin[0] == "output":
                links.append(f"    .{name}()")
            elif meaning[0] == "value":
                links.append(f"    .{name}(1'b{meaning[1]})")
            elif meaning[0] == "copy" and meaning[1] in by_bit:
                source = by_bit[meaning[1]]
                if meaning[2]:
                    candidate.append(f"  wire {name}_inverted;")
                    candidate.append(f"  {cell} {name}_inverter (.{cell_input}({source}), .{cell_output}({name}_inverted));")
                    source = f"{name}_inverted"
                links.append(f"    .{name}({source})")
            elif meaning[0] == "bit" and meaning[1] in tied_bits:
                links.append(f"    .{name}(1'b{tied_bits[meaning[1]]})")
            else:
                raise SystemExit(f"{unit['instance']}: no source for the box pin {name} of its module")
        for port, copy in unit["copies"].items():
            base = nets[copy["base"]]
            kind, input_pin, output_pin = (cell, cell_input, cell_output) if copy["inverted"] \
                else (buffer_cell, buffer_input, buffer_output)
            candidate.append(f"  {kind} {copy['name']}_driver (.{input_pin}({base}), .{output_pin}({escaped(port)}));")
        candidate.append(f"  {unit['module']}_box u_box (")
        candidate.append(",\n".join(links))
        candidate.append("  );")
        candidate.append("endmodule")

    kept = [modules[unit["netlist_module"]].text for unit in units if unit["box_type"] in kept_types]
    (folder / "shells.sv").write_text("\n".join(golden + boxes) + "\n")
    (folder / "candidate.v").write_text("\n".join([top_module.text] + kept + candidate) + "\n")
    (folder / "boxes.txt").write_text("\n".join(sorted({f"{u['module']}_box" for u in ready})) + "\n")
    (folder / "shelled.txt").write_text(" ".join(sorted({u["module"] for u in ready})) + "\n")



# PROBES
# A wrapper for each RTL unit with its parameters from the top, so that the
# reference shows which outputs the RTL ties to a constant.
def probes(args):
    boxed, parameters = read_boxed(args.boxed_json, args.boxed_json.replace(".json", ".v") + ".boxes")
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    seen = set()
    for name, cell in boxed["cells"].items():
        box_type = cell["type"]
        if box_type.startswith("$") or box_type in seen:
            continue
        seen.add(box_type)
        ports = cell["port_directions"]
        widths = {pin: len(bits) for pin, bits in cell["connections"].items()}
        lines = [f"module probe (", ",\n".join(
            f"  {ports[p]} logic [{widths[p] - 1}:0] {p}" for p in ports) + ");"]
        lines.append(f"  {rtl_name(box_type)} {parameters.get(box_type, '')} u_unit (")
        lines.append(",\n".join(f"    .{p}({p})" for p in ports))
        lines.append("  );")
        lines.append("endmodule")
        (out / f"{box_type}.sv").write_text("\n".join(lines) + "\n")
        print(box_type)


def unit_modules(args):
    modules = read_netlist(args.netlist)
    kinds = {kind for kind, _, _ in modules[args.top].instances if kind in modules}
    print(" ".join(sorted({rtl_name(kind) for kind in kinds})))


def sources(args):
    """The file list without the files of the unit modules, which the shells replace."""
    names = set(args.modules)
    kept = []
    for line in Path(args.file_list).read_text().splitlines():
        path = line.strip()
        if not path or path.startswith("#"):
            continue
        defined = re.findall(r"^\s*module\s+(\w+)", Path(path).read_text(), re.M)
        if names & set(defined):
            if not set(defined) <= names:
                raise SystemExit(f"{path} holds other modules beside a unit: {', '.join(defined)}")
            continue
        kept.append(path)
    print("\n".join(kept))


def replace_module(args):
    """A copy of the netlist with one module taken from another file."""
    text = Path(args.netlist).read_text()
    swap = read_netlist(args.module_file)
    for name, module in swap.items():
        match = re.search(r"^module\s+" + re.escape(escaped(name).strip()) + r"\s*\(", text, re.M)
        if not match:
            raise SystemExit(f"{args.netlist}: no module {name}")
        end = text.find("endmodule", match.end()) + len("endmodule")
        text = text[:match.start()] + module.text + text[end:]
    Path(args.output).write_text(text)


def break_module(args):
    """One module of the netlist, alone, with its first NAND2 turned into an AND2, or where it has no
    NAND2, its first AND2 into an OR2."""
    modules = read_netlist(args.netlist)
    if args.module not in modules:
        raise SystemExit(f"{args.netlist}: no module {args.module}")
    text = modules[args.module].text
    for gate, swap in (("NAND2", "AND2x2"), ("AND2", "OR2x2")):
        match = re.search(r"^(\s*)" + gate + r"\w*?_ASAP7_75t_(\w+)(\s+" + IDENTIFIER + r"\s*\()", text, re.M)
        if match:
            break
    else:
        raise SystemExit(f"{args.netlist}: module {args.module} has no NAND2 and no AND2")
    text = text[:match.start()] + match.group(1) + swap + "_ASAP7_75t_" + match.group(2) + match.group(3) \
        + text[match.end():]
    header = (f"// Written by scripts/equiv_units.py break from {args.netlist}: the first {gate} is an "
              f"{swap[:-2]}\n")
    Path(args.output).write_text(header + text + "\n")


def main():
    parser = argparse.ArgumentParser(description="Sets up the unit by unit equivalence of a netlist with the RTL.")
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("modules", help="the RTL modules of the units that the netlist keeps")
    command.add_argument("netlist")
    command.add_argument("--top", required=True)
    command.set_defaults(run=unit_modules)
    command = commands.add_parser("probes", help="a wrapper for each RTL unit with the parameters of the top")
    command.add_argument("--boxed-json", required=True)
    command.add_argument("--out", required=True)
    command.set_defaults(run=probes)
    command = commands.add_parser("sources", help="the file list without the units")
    command.add_argument("file_list")
    command.add_argument("modules", nargs="+")
    command.set_defaults(run=sources)
    command = commands.add_parser("replace", help="a netlist with one module taken from another file")
    command.add_argument("netlist")
    command.add_argument("module_file")
    command.add_argument("output")
    command.set_defaults(run=replace_module)
    command = commands.add_parser("break", help="one module with its first NAND2 turned into an AND2, or its first AND2 into an OR2")
    command.add_argument("netlist")
    command.add_argument("module")
    command.add_argument("output")
    command.set_defaults(run=break_module)
    command = commands.add_parser("plan", help="wrappers for the units and shells for the top")
    command.add_argument("--netlist", required=True)
    command.add_argument("--top", required=True)
    command.add_argument("--boxed-json", required=True)
    command.add_argument("--probes", required=True)
    command.add_argument("--liberty", nargs="+", required=True)
    command.add_argument("--clock", nargs="*", default=[])
    command.add_argument("--hold", nargs="*", default=[], metavar="PORT=VALUE")
    command.add_argument("--keep", action="store_true", help="keep units that cannot be cut out in the top's proof")
    command.add_argument("--out", required=True)
    command.set_defaults(run=plan)
    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
