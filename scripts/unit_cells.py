#!/usr/bin/env python3
import sys

import views


def main():
    if len(sys.argv) != 2:
        raise SystemExit("usage: unit_cells.py NETLIST_OR_DEF")
    sizes = views.lef_sizes()
    units = {}
    for name, master in views.instances(sys.argv[1]):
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
    return 0


if __name__ == "__main__":
    sys.exit(main())
