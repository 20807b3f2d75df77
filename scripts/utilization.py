#!/usr/bin/env python3
import re
import sys

import views

TARGET = 62.0
TOLERANCE = 2.0
REGION_LIMIT = 70.0
# A miss that signoff/pending lists at its figure, to this many points, is reported and not failed.
LISTED_WITHIN = 0.2


def listed_figures(path, key):
    """Figures in percent of the pending row KEY, by the words before each, or None without a row."""
    for line in open(path):
        words = line.split(maxsplit=1)
        if words and words[0] == key and not line.startswith("#"):
            text = words[1] if len(words) > 1 else ""
            figures = {name.strip().lower(): float(value)
                       for name, value in re.findall(r"([a-z ]+?) (\d+(?:\.\d+)?)%", text)}
            if not figures:
                raise SystemExit(f"the {key} row of {path} gives no figure in percent")
            return figures
    return None


def is_listed(figures, name, value):
    return figures is not None and name in figures and abs(figures[name] - value) <= LISTED_WITHIN


def clip(box, zone):
    x1, y1 = max(box[0], zone[0]), max(box[1], zone[1])
    x2, y2 = min(box[2], zone[2]), min(box[3], zone[3])
    return max(0.0, x2 - x1) * max(0.0, y2 - y1)


def main():
    arguments = sys.argv[1:]
    pending = None
    if "--pending" in arguments:
        at = arguments.index("--pending")
        if at + 1 >= len(arguments):
            raise SystemExit("--pending needs a file")
        pending = arguments[at + 1]
        del arguments[at:at + 2]
    if len(arguments) not in (2, 3) or arguments[2:] not in ([], ["--placed"]):
        raise SystemExit("usage: utilization.py SETTINGS DEF [--placed] [--pending PENDING]")
    setting = views.settings(arguments[0])
    layout = views.Layout(arguments[1])
    placed_run = len(arguments) == 3
    start_listed = listed_figures(pending, "utilization") if pending else None
    density_listed = listed_figures(pending, "region_density") if pending else None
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
        if is_listed(start_listed, "start", round(total, 1)):
            print(f"utilization {total:.1f}% misses {TARGET:.0f}%, listed in {pending}")
        else:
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
            if is_listed(density_listed, name, round(density, 1)):
                print(f"{name} density {density:.1f}% is above {REGION_LIMIT:.0f}%, listed in {pending}")
            else:
                faults.append(f"{name} density {density:.1f}% is above {REGION_LIMIT:.0f}%")
    for fault in faults:
        print("FAIL", fault)
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
