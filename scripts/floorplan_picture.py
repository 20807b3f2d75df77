"""Draw the placed cells of a DEF coloured by unit, with the memories and the outline, as a PNG."""
import argparse
import pathlib
import struct
import sys
import zlib

import numpy

sys.path.insert(0, str(pathlib.Path(__file__).parent))
import views  # noqa: E402

# UNIT COLOURS
UNITS = {
    "u_tx": (230, 120, 40),
    "u_txbuf": (240, 200, 60),
    "u_rx": (60, 150, 240),
    "u_rxbuf": (90, 210, 220),
    "u_capture": (200, 90, 220),
    "u_script0": (240, 90, 120),
    "u_script1": (240, 90, 120),
    "u_regs": (150, 230, 90),
    "u_gen": (250, 250, 250),
    "u_ana": (250, 250, 250),
    "u_clocks": (250, 60, 60),
}
ADDED = (110, 110, 110)        # tree, hold, repair and scan buffers that carry no unit name
MACRO = (70, 70, 90)
OUTLINE = (200, 200, 200)


def unit_of(name):
    head = name.split("/", 1)[0]
    return head if head in UNITS and "/" in name else None


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height - 1, -1, -1))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    pathlib.Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                                   + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("settings", help="the flow's settings, for the notch")
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--pixel", type=float, default=1.0, help="um a pixel")
    args = parser.parse_args()

    layout = views.Layout(args.def_file)
    sizes = views.lef_sizes()
    x0, y0, x1, y1 = layout.die
    width = int(round((x1 - x0) / args.pixel))
    height = int(round((y1 - y0) / args.pixel))
    names = list(UNITS) + ["added"]
    area = numpy.zeros((len(names), height, width))
    image = numpy.zeros((height, width, 3))
    macros = []
    drawn = 0

    # CELL AREA BY UNIT AND PIXEL
    for component in layout.components:
        name, master = component[0], component[1]
        if component[2] is None:
            raise SystemExit(f"{name} is not placed")
        if master not in sizes:
            raise SystemExit(f"{master} of {name} is in no LEF")
        box = views.box_of(component, sizes)
        if master.startswith("fake"):
            macros.append(box)
            continue
        if views.is_fill(master) or master.startswith("TAPCELL"):
            continue
        unit = unit_of(name)
        plane = names.index(unit) if unit else len(names) - 1
        column = min(width - 1, int((box[0] + box[2]) / 2 / args.pixel))
        row = min(height - 1, int((box[1] + box[3]) / 2 / args.pixel))
        area[plane, row, column] += (box[2] - box[0]) * (box[3] - box[1])
        drawn += 1
    if drawn == 0:
        raise SystemExit(f"{args.def_file} has no placed cell")

    # COLOUR
    # Each pixel takes the colour of the unit with the most cell area there,
    # brighter the denser the cells.
    total = area.sum(axis=0)
    density = numpy.clip(total / (args.pixel * args.pixel), 0.0, 1.0)
    winner = area.argmax(axis=0)
    palette = numpy.array([UNITS[name] for name in UNITS] + [ADDED], dtype=float)
    image = palette[winner] * (0.25 + 0.75 * density)[..., None]
    image[total == 0] = 0

    # MEMORIES AND OUTLINE
    def fill(box, colour, border=None):
        left, bottom = int(box[0] / args.pixel), int(box[1] / args.pixel)
        right, top = int(box[2] / args.pixel), int(box[3] / args.pixel)
        image[bottom:top, left:right] = colour
        if border:
            image[bottom:top, [left, max(left, right - 1)]] = border
            image[[bottom, max(bottom, top - 1)], left:right] = border

    for box in macros:
        fill(box, MACRO, OUTLINE)
    values = views.settings(args.settings)
    if "notch_x" not in values or "notch_y" not in values:
        raise SystemExit(f"{args.settings} sets no notch_x and notch_y")
    notch_column = int((values["notch_x"] - x0) / args.pixel)
    notch_row = int((values["notch_y"] - y0) / args.pixel)
    image[notch_row:, notch_column:] = 0
    image[:, 0] = OUTLINE
    image[0, :] = OUTLINE
    image[:notch_row + 1, -1] = OUTLINE
    image[-1, :notch_column + 1] = OUTLINE
    image[notch_row:, notch_column] = OUTLINE
    image[notch_row, notch_column:] = OUTLINE
    write_png(args.png, image.astype(numpy.uint8))
    print(f"{args.png}: {drawn} cells and {len(macros)} memories on {width} x {height} pixels")


if __name__ == "__main__":
    main()
