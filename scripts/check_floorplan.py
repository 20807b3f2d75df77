#!/usr/bin/env python3
import re
import sys

import views

TOP_SIGNAL_LAYER = 7
EDGE_TOLERANCE = 0.5

# Interface by port name, as the floorplan places them.
SIDES = (
    (r"clk_link$|pcs_rx_", "notch lower edge"),
    (r"pcs_tx_", "notch left edge"),
    (r"gen_", "bottom edge, generator part"),
    (r"ana_", "bottom edge, analyzer part"),
    (r"cap_|reg_|div_|scan_|clk_reg$|rst_link_n$|rst_reg_n$", "short right edge"),
)


def layer_number(layer):
    match = re.fullmatch(r"M(\d+)", layer or "")
    return int(match.group(1)) if match else None


def edge_of(box, die, setting):
    """The edge that a pin's shape touches, named as in SIDES."""
    x1, y1, x2, y2 = box
    width, height = die[2], die[3]
    notch_x, notch_y = setting["notch_x"], setting["notch_y"]
    split = setting["gen_ana_split"]
    near = lambda a, b: abs(a - b) <= EDGE_TOLERANCE
    if near(x2, width):
        return "short right edge" if y2 <= notch_y + EDGE_TOLERANCE else "notch right edge"
    if near(y2, notch_y) and x1 >= notch_x:
        return "notch lower edge"
    if near(x2, notch_x) and y1 >= notch_y:
        return "notch left edge"
    if near(y1, die[1]):
        return "bottom edge, generator part" if x2 <= split else "bottom edge, analyzer part"
    if near(x1, die[0]):
        return "left edge"
    if near(y2, height):
        return "top edge"
    return "no edge"


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: check_floorplan.py SETTINGS DEF")
    setting = views.settings(sys.argv[1])
    layout = views.Layout(sys.argv[2])
    sizes = views.lef_sizes()
    faults = []

    for key in ("die_width", "die_height", "notch_x", "notch_y", "core_margin", "macro_halo", "gen_ana_split"):
        if not isinstance(setting.get(key), float):
            raise SystemExit(f"the settings give no number for {key}")
    die = layout.die
    if abs(die[2] - setting["die_width"]) > 0.01 or abs(die[3] - setting["die_height"]) > 0.01:
        faults.append(f"die {die} is not the outline of the settings")
    notch = (setting["notch_x"], setting["notch_y"], die[2], die[3])

    # KEEP-OUTS
    macros = [component for component in layout.components if component[1] in views.MEMORIES]
    cells = [component for component in layout.components if component[1] not in views.MEMORIES]
    unknown = sorted({component[1] for component in layout.components if component[1] not in sizes})
    if unknown:
        raise SystemExit(f"no LEF size for {', '.join(unknown[:5])}")
    unplaced = [component[0] for component in layout.components if component[2] is None]
    if unplaced:
        faults.append(f"{len(unplaced)} instances are not placed, such as {unplaced[0]}")
    placed = [component for component in layout.components if component[2] is not None]
    in_notch = [component[0] for component in placed if views.overlap(views.box_of(component, sizes), notch)]
    if in_notch:
        faults.append(f"{len(in_notch)} instances reach into the notch, such as {in_notch[0]}")
    halo = setting["macro_halo"] - 0.01
    macro_boxes = [views.box_of(macro, sizes) for macro in macros if macro[2] is not None]
    kept_out = [(box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo) for box in macro_boxes]
    crowded = [cell[0] for cell in cells if cell[2] is not None
               and any(views.overlap(views.box_of(cell, sizes), zone) for zone in kept_out)]
    if crowded:
        faults.append(f"{len(crowded)} cells lie within a macro's halo, such as {crowded[0]}")
    for index, first in enumerate(macro_boxes):
        for second in macro_boxes[index + 1:]:
            if views.overlap(first, second):
                faults.append(f"macros overlap at {first} and {second}")
    blocked = {blockage[0] for blockage in layout.routing_blockages
               if views.inside((notch[0] + setting.get("notch_clearance", 0.0), notch[1] + setting.get("notch_clearance", 0.0), notch[2], notch[3]),
                               blockage[1:])}
    missing = [f"M{number}" for number in range(1, 10) if f"M{number}" not in blocked]
    if missing:
        faults.append(f"the notch has no routing keep-out on {', '.join(missing)}")
    if not any(views.inside(notch, blockage) for blockage in layout.placement_blockages):
        faults.append("the notch has no placement blockage")

    # MACROS
    for name, master, x, y, orient, status in macros:
        if x is None:
            continue
        if orient not in ("N", "FN"):
            faults.append(f"macro {name} is turned ({orient}): its pin edge must stand upright")
        if round(y * 1000) % 48:
            faults.append(f"macro {name} at y {y} puts its pins off the M4 tracks")
    channels = [setting[key] for key in ("pin_channel", "regfile_channel") if isinstance(setting.get(key), float)]
    if not channels:
        raise SystemExit("the settings give no pin channel")
    # Pin edges of a pair stand a channel apart, less the pin depth, plus a track of snapping.
    widest_channel = max(channels) + 0.1
    pin_edges = {}
    for name, master, x, y, orient, status in macros:
        if x is None:
            continue
        width = sizes[master][0]
        edge = x + width if orient == "FN" else x
        pin_edges.setdefault((master, round(y, 3)), []).append((edge, orient, name))
    for (master, y), edges in pin_edges.items():
        edges.sort()
        for edge, orient, name in edges:
            partner = [other for other in edges if other[1] != orient and abs(other[0] - edge) <= widest_channel
                       and ((orient == "FN" and other[0] > edge) or (orient == "N" and other[0] < edge))]
            if not partner:
                faults.append(f"macro {name} has no mirrored partner facing its pin edge")

    # PINS
    for name, layer, x, y, box in layout.pins:
        if name in ("VDD", "VSS"):
            continue
        if box is None:
            faults.append(f"pin {name} is not placed")
            continue
        number = layer_number(layer)
        if number is None or number > TOP_SIGNAL_LAYER:
            faults.append(f"pin {name} is on {layer}, above the signal layers")
        wanted = next((side for pattern, side in SIDES if re.match(pattern, name)), None)
        if wanted is None:
            faults.append(f"pin {name} belongs to no interface")
            continue
        found = edge_of(box, die, setting)
        if found != wanted:
            faults.append(f"pin {name} is on the {found}, not on the {wanted}")

    # ROUTING LAYERS
    high = sorted(layer for layer in layout.net_layers if (layer_number(layer) or 0) > TOP_SIGNAL_LAYER)
    if high:
        faults.append(f"signal wires on {', '.join(high)}, above M{TOP_SIGNAL_LAYER}")
    signal_top = str(setting.get("signal_layers", "")).split("-")[-1]
    if layer_number(signal_top) is None or layer_number(signal_top) > TOP_SIGNAL_LAYER:
        faults.append(f"the settings route signals up to {signal_top}")

    for fault in faults[:40]:
        print("FAIL", fault)
    if len(faults) > 40:
        print(f"FAIL ... and {len(faults) - 40} more")
    print(f"floorplan check: {len(layout.components)} instances, {len(macros)} macros, {len(layout.pins)} pins, "
          f"{len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
