#!/usr/bin/env python3
import sys

import views

SLVT_LIMIT = 32.0


def main():
    if len(sys.argv) != 2:
        raise SystemExit("usage: vt_mix.py NETLIST_OR_DEF")
    counts = {flavour: 0 for flavour in views.FLAVOURS}
    for name, master in views.instances(sys.argv[1]):
        flavour = views.flavour(master)
        if flavour is None or views.is_fill(master) or master.startswith("TAPCELL"):
            continue
        counts[flavour] += 1
    total = sum(counts.values())
    if total == 0:
        raise SystemExit("no standard cell found")
    shares = {flavour: 100.0 * count / total for flavour, count in counts.items()}
    print("Vt mix: " + ", ".join(f"{name} {counts[flavour]} ({shares[flavour]:.1f}%)"
                                 for flavour, name in (("R", "RVT"), ("L", "LVT"), ("SL", "SLVT"))))
    if shares["SL"] > SLVT_LIMIT:
        print(f"FAIL SLVT is {shares['SL']:.1f}% of {total} cells, above {SLVT_LIMIT:.0f}%")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
