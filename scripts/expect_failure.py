#!/usr/bin/env python3
import subprocess
import sys


def main():
    if len(sys.argv) < 4 or sys.argv[1] != "--says":
        raise SystemExit("usage: expect_failure.py --says TEXT COMMAND ...")
    wanted, command = sys.argv[2], sys.argv[3:]
    result = subprocess.run(command, capture_output=True, text=True)
    faults = [line for line in result.stdout.splitlines() if line.startswith("FAIL ") and wanted in line]
    # A crash or an unreadable input is no proof that the check can fail.
    if result.returncode == 1 and faults:
        print(f"failed as it must: {' '.join(command)}: {faults[0][5:]}")
        return 0
    print(result.stdout + result.stderr)
    print(f"expected exit code 1 and a FAIL line with '{wanted}' from: {' '.join(command)} (exit {result.returncode})")
    return 1


if __name__ == "__main__":
    sys.exit(main())
