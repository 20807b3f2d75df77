#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(
        description="Copies a netlist with some outputs of its top module turned into inner wires.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--remove", action="append", required=True, metavar="PORT")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()

    # MODULE HEADER
    header = re.search(r"\bmodule\s+" + re.escape(args.top) + r"\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        sys.exit(f"{args.netlist}: no module {args.top}")
    ports = [port.strip() for port in header.group(1).split(",")]
    missing = [port for port in args.remove if port not in ports]
    if missing:
        sys.exit(f"{args.netlist}: {args.top} has no port {', '.join(missing)}")
    kept = [port for port in ports if port not in args.remove]
    new_header = f"module {args.top} (" + ",\n    ".join(kept) + ");"
    body_start = header.end()
    body_end = text.find("endmodule", body_start)

    # DECLARATIONS
    # The port stays as a wire, so the cells that drive it keep their pins.
    body = text[body_start:body_end]
    for port in args.remove:
        pattern = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        body, count = pattern.subn(lambda m: f"{m.group(1)}wire{m.group(2)}{port};", body)
        if count != 1:
            sys.exit(f"{args.netlist}: {count} output declarations of {port}")

    with open(args.output, "w") as target:
        target.write(text[:header.start()] + new_header + body + text[body_end:])


if __name__ == "__main__":
    main()
