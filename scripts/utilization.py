#!/usr/bin/env python3
import sys

import views

TARGET = 62.0
TOLERANCE = 2.0
REGION_LIMIT = 70.0


def clip(box, zone):
    x1, y1 = max(box[0], zone[0]), max(box[1], zone[1])
    x2, y2 = min(box[2], zone[2]), min(box[3], zone[3])
    return max(0.0, x2 - x1) * max(0.0, y2 - y1)


def main():
    if len(sys.argv) not in (3, 4):
        raise SystemExit("usage: utilization.py SETTINGS DEF [--placed]")
    setting = views.settings(sys.argv[1])
    layout = views.Layout(sys.argv[2])
    placed_run = "--placed" in sys.argv[3:]
    sizes = views.lef_sizes()
    for key in ("notch_x", "notch_y", "core_margin"):
        if not isinstance(setting.get(key), float):
            raise SystemExit(f"the settings give no number for {key}")

    margin = setting["core_margin"]
    die = layout.die
    core = (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)
    inner_x, inner_y = setting["notch_x"] - margin, setting["notch_y"] - margin
    # The L as three boxes: the left arm above the elbow, the elbow, and the
    # bottom arm right of it.
    regions = {
        "left arm": (core[0], inner_y, inner_x, core[3]),
        "elbow": (core[0], core[1], inner_x, inner_y),
        "bottom arm": (inner_x, core[1], core[2], inner_y),
    }
    outline_area = sum((box[2] - box[0]) * (box[3] - box[1]) for box in regions.values())

    missing = sorted({component[1] for component in layout.components if component[1] not in sizes})
    if missing:
        raise SystemExit(f"no LEF size for {', '.join(missing[:5])}")
    used = [component for component in layout.components if not views.is_fill(component[1])]
    area = lambda component: sizes[component[1]][0] * sizes[component[1]][1]
    macro_area = sum(area(component) for component in used if component[1] in views.MEMORIES)
    cell_area = sum(area(component) for component in used if component[1] not in views.MEMORIES)
    total = 100.0 * (cell_area + macro_area) / outline_area

    print(f"L outline: {outline_area:.0f} um2 of core, cells {cell_area:.0f} um2, macros {macro_area:.0f} um2")
    print(f"utilization over the L: {total:.1f}% (target {TARGET:.0f}% within {TOLERANCE:.0f} points)")
    faults = []
    if not placed_run and abs(total - TARGET) > TOLERANCE:
        faults.append(f"utilization {total:.1f}% misses {TARGET:.0f}%")

    # REGION DENSITY
    # Standard cells over the room that macros and their halos leave.
    unplaced = [component[0] for component in used if component[2] is None]
    if placed_run and unplaced:
        faults.append(f"{len(unplaced)} instances are not placed, such as {unplaced[0]}")
    boxes = [(component[1] in views.MEMORIES, views.box_of(component, sizes)) for component in used if component[2] is not None]
    halo = setting.get("macro_halo", 0.0)
    for name, zone in regions.items():
        area = (zone[2] - zone[0]) * (zone[3] - zone[1])
        blocked = sum(clip((box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo), zone)
                      for is_macro, box in boxes if is_macro)
        cells = sum(clip(box, zone) for is_macro, box in boxes if not is_macro)
        room = area - blocked
        density = 100.0 * cells / room if room > 0 else 0.0
        print(f"  {name:10s} {area:8.0f} um2, macros and halos {blocked:7.0f}, cells {cells:7.0f}, density {density:5.1f}%")
        if placed_run and density > REGION_LIMIT:
            faults.append(f"{name} density {density:.1f}% is above {REGION_LIMIT:.0f}%")
    for fault in faults:
        print("FAIL", fault)
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
