#!/usr/bin/env python3
import re
import sys

import views

TARGET = 0.62
# Units by arm: the transmit side in the left arm, the clocks, scripts and
# generator stages in the elbow, the receive side and capture in the bottom arm.
ARMS = {
    "left": ("u_tx", "u_txbuf"),
    "elbow": ("u_clocks", "u_script0", "u_script1", "u_gen", "top"),
    "bottom": ("u_rx", "u_rxbuf", "u_capture", "u_ana", "u_regs"),
}
MACROS = {
    "left": {"fakeram_256x128": 8, "fakeregfile_128x64": 2},
    "elbow": {"fakeram_256x64": 8},
    "bottom": {"fakeram_256x128": 12, "fakeregfile_128x64": 2},
}


def unit_areas(path):
    areas = {}
    for line in open(path):
        words = line.split()
        if len(words) == 5 and re.fullmatch(r"[\d.]+", words[2]) and words[0] != "total":
            areas[words[0]] = float(words[2])
    if not areas:
        raise SystemExit(f"{path} holds no unit table")
    return areas


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: size_outline.py UNIT_TABLE SETTINGS")
    areas = unit_areas(sys.argv[1])
    setting = views.settings(sys.argv[2])
    sizes = views.lef_sizes()
    halo = setting["macro_halo"]
    margin = setting["core_margin"]
    unplaced = sorted(set(areas) - {unit for units in ARMS.values() for unit in units})
    if unplaced:
        raise SystemExit(f"units without an arm: {', '.join(unplaced)}")

    cells = {arm: sum(areas.get(unit, 0.0) for unit in units) for arm, units in ARMS.items()}
    raw = {arm: sum(count * sizes[master][0] * sizes[master][1] for master, count in macros.items())
           for arm, macros in MACROS.items()}
    footprint = {arm: sum(count * (sizes[master][0] + 2 * halo) * (sizes[master][1] + 2 * halo)
                          for master, count in macros.items()) for arm, macros in MACROS.items()}
    outline = (sum(cells.values()) + sum(raw.values())) / TARGET
    # Cell density in the rows that the macros leave, such that the arms add
    # up to the outline at the target utilization.
    density = sum(cells.values()) / (outline - sum(footprint.values()))
    arm_area = {arm: footprint[arm] + cells[arm] / density for arm in ARMS}

    # The bottom arm is as long as its row of memories under the notch, and
    # the notch is a third of the bounding box. The left arm and the elbow
    # form one column, whose width and height follow from its area and that
    # third.
    ram_width, ram_height = sizes["fakeram_256x128"]
    file_width = sizes["fakeregfile_128x64"][0]
    gap = setting["pair_gap"]
    bottom_row = (2 * file_width + setting["regfile_channel"] + gap
                  + 6 * (2 * ram_width + setting["pin_channel"]) + 6 * gap)
    notch_width = bottom_row + 2 * margin
    bottom_height = arm_area["bottom"] / notch_width
    column = arm_area["left"] + arm_area["elbow"]
    height = (column + 3 * notch_width * bottom_height) / (2 * notch_width)
    height = max(height, bottom_height + 2 * ram_height + setting["row_gap"] + 2 * margin)
    left_width = column / height
    width = left_width + notch_width
    left_height = height - bottom_height
    core_l = width * height - notch_width * left_height

    print(f"{'arm':8s} {'cells um2':>10s} {'macros um2':>11s} {'with halos':>11s} {'area um2':>9s}")
    for arm in ARMS:
        print(f"{arm:8s} {cells[arm]:10.0f} {raw[arm]:11.0f} {footprint[arm]:11.0f} {arm_area[arm]:9.0f}")
    print(f"cell density in the free rows: {100 * density:.1f}%")
    print(f"outline: die_width {width:.1f}, die_height {height:.1f}, notch_x {left_width:.1f}, notch_y {bottom_height:.1f}")
    print(f"notch: {100 * notch_width * left_height / (width * height):.1f}% of the bounding box; "
          f"utilization over the L: {100 * (sum(cells.values()) + sum(raw.values())) / core_l:.1f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
