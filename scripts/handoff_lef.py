#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

import views

SUPPLY_LAYERS = ("M8", "M9")


def tech_layers(path):
    """[(name, type)] of the technology LEF's layers, in order."""
    layers = []
    name = None
    for line in pathlib.Path(path).read_text().splitlines():
        words = line.split("#", 1)[0].split()
        if len(words) >= 2 and words[0] == "LAYER" and name is None and not line.startswith(" "):
            name = words[1]
        elif name and len(words) >= 2 and words[0] == "TYPE" and name not in [known for known, kind in layers]:
            layers.append((name, words[1]))
        elif name and words[:2] == ["END", name]:
            name = None
    if not layers:
        raise SystemExit(f"{path} defines no layer")
    return layers


def blocked_layers(path):
    return [name for name, kind in tech_layers(path) if kind in ("ROUTING", "CUT")]


def netlist_ports(path):
    """{bit name: direction} of the top module's ports."""
    ports = {}
    text = pathlib.Path(path).read_text()
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_]\w*)\s*;", text, re.M):
        direction, high, low, name = match.groups()
        if high is None:
            ports[name] = direction
            continue
        for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
            ports[f"{name}[{bit}]"] = direction
    if not ports:
        raise SystemExit(f"{path} declares no port")
    return ports


class Abstract:
    """Macro size, class, pins with their shapes and obstructions of a one-macro LEF."""

    def __init__(self, path):
        self.path = pathlib.Path(path)
        self.lines = self.path.read_text().splitlines()
        self.size = None
        self.macro_class = None
        self.pins = {}         # name: {"direction", "use", "shapes": [(layer, box)]}
        self.obstructions = []  # (layer, box)
        self.obs_end = None    # index of the line that ends OBS
        self.macro_end = None
        self._read()

    def _read(self):
        section = None
        pin = None
        layer = None
        for number, line in enumerate(self.lines):
            words = line.replace(";", " ; ").split()
            if not words or words[0].startswith("#"):
                continue
            head = words[0]
            if head == "MACRO":
                section = "macro"
            elif section == "macro" and head == "SIZE":
                self.size = (float(words[1]), float(words[3]))
            elif section == "macro" and head == "CLASS":
                self.macro_class = words[1]
            elif section == "macro" and head == "PIN":
                pin = words[1]
                self.pins[pin] = {"direction": None, "use": None, "shapes": []}
                section = "pin"
            elif section == "pin" and head == "DIRECTION":
                self.pins[pin]["direction"] = words[1]
            elif section == "pin" and head == "USE":
                self.pins[pin]["use"] = words[1]
            elif section in ("pin", "obs") and head == "LAYER":
                layer = words[1]
            elif section in ("pin", "obs") and head == "RECT":
                try:
                    box = tuple(float(value) for value in words[1:5])
                except ValueError:
                    raise SystemExit(f"{self.path}:{number + 1}: unreadable RECT: {line.strip()}") from None
                if layer is None:
                    raise SystemExit(f"{self.path}:{number + 1}: RECT before any LAYER")
                if section == "pin":
                    self.pins[pin]["shapes"].append((layer, box))
                else:
                    self.obstructions.append((layer, box))
            elif section in ("pin", "obs") and head == "POLYGON":
                raise SystemExit(f"{self.path}:{number + 1}: POLYGON is not read here")
            elif section == "pin" and words[:2] == ["END", pin]:
                section = "macro"
                pin = None
                layer = None
            elif section == "macro" and head == "OBS":
                section = "obs"
                layer = None
            elif section == "obs" and words == ["END"]:
                self.obs_end = number
                section = "macro"
            elif section == "macro" and head == "END" and len(words) > 1:
                self.macro_end = number
                section = None
        if self.size is None or self.macro_end is None:
            raise SystemExit(f"{self.path} holds no whole MACRO")


def notch_box(values):
    return (values["notch_x"], values["notch_y"], values["die_width"], values["die_height"])


def covered(boxes, target):
    """Whether the union of the boxes covers the target, on the grid of their clipped edges."""
    clipped = []
    for box in boxes:
        x1, y1 = max(box[0], target[0]), max(box[1], target[1])
        x2, y2 = min(box[2], target[2]), min(box[3], target[3])
        if x1 < x2 and y1 < y2:
            clipped.append((x1, y1, x2, y2))
    xs = sorted({target[0], target[2], *(box[0] for box in clipped), *(box[2] for box in clipped)})
    ys = sorted({target[1], target[3], *(box[1] for box in clipped), *(box[3] for box in clipped)})
    for left, right in zip(xs, xs[1:]):
        for bottom, top in zip(ys, ys[1:]):
            x, y = (left + right) / 2, (bottom + top) / 2
            if not any(box[0] <= x <= box[2] and box[1] <= y <= box[3] for box in clipped):
                return False
    return True


def notch_layers(abstract, notch):
    """The layers whose obstructions together cover the notch."""
    boxes = {}
    for layer, box in abstract.obstructions:
        boxes.setdefault(layer, []).append(box)
    return {layer for layer, shapes in boxes.items() if covered(shapes, notch)}


def finish(arguments):
    """Adds the notch obstruction on each routing and cut layer that the writer left without it."""
    values = views.settings(arguments.settings)
    notch = notch_box(values)
    abstract = Abstract(arguments.lef)
    have = notch_layers(abstract, notch)
    added = [layer for layer in blocked_layers(arguments.tech) if layer not in have]
    text = [f"    LAYER {layer} ;\n      RECT  {notch[0]:g} {notch[1]:g} {notch[2]:g} {notch[3]:g} ;" for layer in added]
    lines = list(abstract.lines)
    if abstract.obs_end is None:
        lines[abstract.macro_end:abstract.macro_end] = ["  OBS", *text, "  END"]
    else:
        lines[abstract.obs_end:abstract.obs_end] = text
    pathlib.Path(arguments.output).write_text("\n".join(lines) + "\n")
    print(f"notch obstruction added on {len(added)} layers: {' '.join(added)}")
    return 0


def check(arguments):
    values = views.settings(arguments.settings)
    notch = notch_box(values)
    abstract = Abstract(arguments.lef)
    faults = []

    # OUTLINE
    die = (values["die_width"], values["die_height"])
    if abstract.size != die:
        faults.append(f"SIZE {abstract.size[0]:g} BY {abstract.size[1]:g} is not the die's {die[0]:g} BY {die[1]:g}")
    if abstract.macro_class != "BLOCK":
        faults.append(f"CLASS {abstract.macro_class} is not BLOCK")
    have = notch_layers(abstract, notch)
    for layer in blocked_layers(arguments.tech):
        if layer not in have:
            faults.append(f"the notch is not blocked on {layer}")

    # SIGNAL PINS
    ports = netlist_ports(arguments.netlist)
    direction_word = {"input": "INPUT", "output": "OUTPUT", "inout": "INOUT"}
    by_layer = {}
    for name, direction in ports.items():
        pin = abstract.pins.get(name)
        if pin is None:
            faults.append(f"port {name} has no PIN")
            continue
        if pin["direction"] != direction_word[direction]:
            faults.append(f"PIN {name} is {pin['direction']}, the netlist's port is {direction}")
        if not pin["shapes"]:
            faults.append(f"PIN {name} has no shape")
        for layer, box in pin["shapes"]:
            by_layer[layer] = by_layer.get(layer, 0) + 1
            if box[2] <= box[0] or box[3] <= box[1]:
                faults.append(f"PIN {name} has an empty shape on {layer}")
            if box[0] > notch[0] and box[1] > notch[1]:
                faults.append(f"PIN {name} lies inside the notch on {layer}")
    for name, pin in abstract.pins.items():
        if name not in ports and pin["use"] not in ("POWER", "GROUND"):
            faults.append(f"PIN {name} is no port of the netlist")

    # SUPPLY PINS
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = abstract.pins.get(name)
        if pin is None:
            faults.append(f"no supply PIN {name}")
            continue
        if pin["use"] != use:
            faults.append(f"PIN {name} has USE {pin['use']}, not {use}")
        layers = [layer for layer, box in pin["shapes"]]
        counts = ", ".join(f"{layers.count(layer)} on {layer}" for layer in SUPPLY_LAYERS)
        print(f"{name}: {counts}")
        for layer in SUPPLY_LAYERS:
            if layer not in layers:
                faults.append(f"supply PIN {name} has no shape on {layer}")

    print(f"SIZE {abstract.size[0]:g} BY {abstract.size[1]:g}, {len(ports)} signal pins: "
          + ", ".join(f"{count} on {layer}" for layer, count in sorted(by_layer.items())))
    print(f"notch {notch[0]:g} {notch[1]:g} {notch[2]:g} {notch[3]:g} blocked on {len(have)} layers")
    for fault in faults[:40]:
        print(f"FAIL {fault}")
    if len(faults) > 40:
        print(f"FAIL {len(faults) - 40} more")
    if faults:
        return 1
    print("PASS")
    return 0


def main():
    parser = argparse.ArgumentParser()
    steps = parser.add_subparsers(dest="step", required=True)
    finishing = steps.add_parser("finish")
    finishing.add_argument("lef")
    finishing.add_argument("output")
    checking = steps.add_parser("check")
    checking.add_argument("lef")
    checking.add_argument("--netlist", required=True)
    for step in (finishing, checking):
        step.add_argument("--settings", required=True)
        step.add_argument("--tech", required=True)
    arguments = parser.parse_args()
    return finish(arguments) if arguments.step == "finish" else check(arguments)


if __name__ == "__main__":
    sys.exit(main())
