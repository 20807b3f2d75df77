#!/usr/bin/env python3

import argparse
import hashlib
import pathlib
import subprocess
import sys


def digest(inputs, values, command):
    total = hashlib.sha256()
    total.update("\0".join(command).encode())
    for value in values:
        total.update(b"\0value\0" + value.encode())
    for name in inputs:
        path = pathlib.Path(name)
        if not path.is_file():
            sys.exit(f"stamp: input {name} does not exist")
        total.update(b"\0file\0" + name.encode() + b"\0")
        with path.open("rb") as stream:
            for block in iter(lambda: stream.read(1 << 20), b""):
                total.update(block)
    return total.hexdigest()


def main():
    argv = sys.argv[1:]
    if "--" not in argv:
        sys.exit("stamp: no command after --")
    split = argv.index("--")
    parser = argparse.ArgumentParser(
        prog="stamp.py",
        description="Runs the command after -- unless the stamp matches the digest of the command, "
        "the values and the content of every input, and every output exists.")
    parser.add_argument("stamp")
    parser.add_argument("--input", nargs="*", default=[], action="extend")
    parser.add_argument("--output", nargs="*", default=[], action="extend")
    parser.add_argument("--value", nargs="*", default=[], action="extend")
    options = parser.parse_args(argv[:split])
    command = argv[split + 1:]
    if not command:
        sys.exit("stamp: empty command")

    stamp = pathlib.Path(options.stamp)
    wanted = digest(options.input, options.value, command)
    outputs_there = all(pathlib.Path(name).exists() for name in options.output)
    if outputs_there and stamp.is_file() and stamp.read_text().strip() == wanted:
        print(f"stamp: {stamp.stem} is up to date")
        return 0

    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.unlink(missing_ok=True)
    result = subprocess.run(command)
    if result.returncode != 0:
        return result.returncode
    missing = [name for name in options.output if not pathlib.Path(name).exists()]
    if missing:
        sys.exit(f"stamp: {stamp.stem} left no {', '.join(missing)}")
    stamp.write_text(wanted + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
