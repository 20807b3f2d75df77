import os
import pathlib
import re

MEMORIES = ("fakeram_256x128", "fakeram_256x64", "fakeregfile_128x64")
FLAVOURS = ("R", "L", "SL")
FILL_PREFIXES = ("FILLER", "DECAP")


def platform_dir():
    if "PLATFORM_DIR" in os.environ:
        return pathlib.Path(os.environ["PLATFORM_DIR"])
    if "FLOW_HOME" in os.environ:
        return pathlib.Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7"
    raise SystemExit("neither PLATFORM_DIR nor FLOW_HOME is set, so the kit's LEF cannot be found")


def lef_sizes():
    """{master: (width, height)} in um, from the kit's cell and memory LEF."""
    lef = platform_dir() / "lef"
    files = [lef / f"asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in FLAVOURS]
    files += [lef / f"{memory}.lef" for memory in MEMORIES]
    sizes = {}
    for path in files:
        if not path.is_file():
            raise SystemExit(f"LEF {path} is missing")
        master = None
        for line in path.read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif len(words) >= 4 and words[0] == "SIZE" and master:
                sizes[master] = (float(words[1]), float(words[3]))
    return sizes


def settings(path):
    """Scalar values of the flow's settings file, as written after 'set NAME'."""
    values = {}
    for line in pathlib.Path(path).read_text().splitlines():
        match = re.match(r"\s*set\s+(\w+)\s+(\S+)\s*$", line)
        if match:
            text = match.group(2)
            try:
                values[match.group(1)] = float(text)
            except ValueError:
                values[match.group(1)] = text
    return values


def is_flavoured_cell(master):
    return re.search(r"_ASAP7_75t_(R|L|SL)$", master) is not None


def flavour(master):
    match = re.search(r"_ASAP7_75t_(R|L|SL)$", master)
    return match.group(1) if match else None


def is_fill(master):
    return master.startswith(FILL_PREFIXES)


def unescape(name):
    return name.replace("\\", "")


def _statements(lines):
    text = []
    for line in lines:
        text.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []


class Layout:
    """The parts of a DEF that the checks read: die, components, pins, blockages, routed layers."""

    def __init__(self, path):
        self.units = 1000
        self.die = None
        self.components = []      # (name, master, x, y, orient, status), um
        self.pins = []            # (name, layer, x, y, rect), um; rect is absolute
        self.routing_blockages = []   # (layer, x1, y1, x2, y2), um
        self.placement_blockages = []  # (x1, y1, x2, y2), um
        self.net_layers = {}      # layer: number of signal wire segments
        self.special_layers = {}
        self._read(pathlib.Path(path))

    def _read(self, path):
        section = None
        block = []
        with path.open() as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if section is None:
                    if words[0] == "UNITS":
                        self.units = int(words[3])
                    elif words[0] == "DIEAREA":
                        numbers = [float(value) / self.units for value in re.findall(r"-?\d+", line)]
                        xs, ys = numbers[0::2], numbers[1::2]
                        self.die = (min(xs), min(ys), max(xs), max(ys))
                    elif words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "NETS", "SPECIALNETS"):
                        section = words[0]
                        block = []
                    continue
                if words[0] == "END" and len(words) > 1 and words[1] == section:
                    getattr(self, "_" + section.lower())(block)
                    section = None
                    continue
                block.append(line)
        if self.die is None:
            raise SystemExit(f"{path} has no DIEAREA")

    def _um(self, value):
        return float(value) / self.units

    def _components(self, lines):
        for statement in _statements(lines):
            words = statement.replace("(", " ( ").replace(")", " ) ").split()
            if words[0] != "-":
                continue
            name, master = words[1], words[2]
            x = y = None
            orient = status = None
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                    status = word
                    x, y = self._um(words[index + 2]), self._um(words[index + 3])
                    orient = words[index + 5]
            self.components.append((unescape(name), master, x, y, orient, status))

    def _pins(self, lines):
        for statement in _statements(lines):
            words = statement.replace("(", " ( ").replace(")", " ) ").split()
            if words[0] != "-":
                continue
            name = unescape(words[1])
            layer = rect = None
            x = y = None
            orient = "N"
            for index, word in enumerate(words):
                if word == "LAYER":
                    layer = words[index + 1]
                    numbers = [self._um(value) for value in words[index + 2:index + 12] if re.fullmatch(r"-?\d+", value)]
                    rect = numbers[:4]
                elif word in ("PLACED", "FIXED", "COVER"):
                    x, y = self._um(words[index + 2]), self._um(words[index + 3])
                    orient = words[index + 5]
            if layer is None or x is None:
                self.pins.append((name, layer, None, None, None))
                continue
            x1, y1, x2, y2 = rect
            if orient in ("E", "W", "FE", "FW"):
                x1, y1, x2, y2 = y1, x1, y2, x2
            box = (x + min(x1, x2), y + min(y1, y2), x + max(x1, x2), y + max(y1, y2))
            self.pins.append((name, layer, x, y, box))

    def _blockages(self, lines):
        for statement in _statements(lines):
            numbers = [self._um(value) for value in re.findall(r"-?\d+", statement.split("RECT", 1)[-1])]
            box = tuple(numbers[:4])
            layer = re.search(r"LAYER\s+(\S+)", statement)
            if layer:
                self.routing_blockages.append((layer.group(1), *box))
            elif "PLACEMENT" in statement:
                self.placement_blockages.append(box)

    def _layers(self, lines, counts):
        for line in lines:
            for layer in re.findall(r"(?:ROUTED|NEW|FIXED|COVER)\s+(\w+)", line):
                counts[layer] = counts.get(layer, 0) + 1

    def _nets(self, lines):
        self._layers(lines, self.net_layers)

    def _specialnets(self, lines):
        self._layers(lines, self.special_layers)


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def inside(inner, outer):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and inner[2] <= outer[2] and inner[3] <= outer[3]


def box_of(component, sizes):
    name, master, x, y, orient, status = component
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "logic"}


def instances(path):
    """[(instance path, master)] of the leaf cells, from a DEF or a structural Verilog netlist, flattened."""
    path = pathlib.Path(path)
    if path.suffix == ".def":
        return [(component[0], component[1]) for component in Layout(path).components]
    modules = {}
    module = None
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    with path.open() as stream:
        for line in stream:
            header = re.match(r"^\s*module\s+([A-Za-z_][\w$]*)", line)
            if header:
                module = modules.setdefault(header.group(1), [])
                continue
            match = pattern.match(line)
            if match and module is not None and match.group(1) not in KEYWORDS:
                module.append((unescape(match.group(2)), match.group(1)))
    if not modules:
        raise SystemExit(f"{path} holds no module")
    used = {master for cells in modules.values() for name, master in cells}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise SystemExit(f"{path} has {len(tops)} top modules: {', '.join(tops[:5])}")
    found = []

    def expand(name, prefix):
        for instance, master in modules[name]:
            if master in modules:
                expand(master, prefix + instance + "/")
            else:
                found.append((prefix + instance, master))

    expand(tops[0], "")
    if not found:
        raise SystemExit(f"{path} holds no instance")
    return found
