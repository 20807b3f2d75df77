#!/usr/bin/env python3
import argparse
import pathlib
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]

ASSERTION = """  // WALK PROOF
  logic proof_started = 1'b0;
  always_ff @(posedge clk) if (rst) proof_started <= 1'b1;
  always_comb begin
    for (int k = 1; k < WALK; k++) begin
      if (proof_started) assert ({check});
    end
  end

"""

SBY = """[options]
mode prove
depth 4

[engines]
abc pdr

[script]
read_slang llx_pkg.sv llx_txbuf_pkg.sv llx_txbuf_send.sv --top llx_txbuf_send -G CRC_SLOTS={slots}
prep -top llx_txbuf_send
async2sync

[files]
llx_pkg.sv
llx_txbuf_pkg.sv
llx_txbuf_send.sv
"""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--reverse", action="store_true")
    parser.add_argument("--slots", type=int, default=1)
    args = parser.parse_args()

    folder = pathlib.Path(args.folder)
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    for name in ("llx_pkg.sv", "llx_txbuf_pkg.sv"):
        shutil.copy(ROOT / "rtl" / name, folder / name)

    # The module's own concurrent checks are left out, since the reader takes immediate assertions only.
    text = (ROOT / "rtl" / "llx_txbuf_send.sv").read_text()
    checks = text.find("  // CHECKS\n")
    end = text.rfind("endmodule")
    if checks < 0 or end < checks:
        sys.exit("walk proof: no CHECKS section in llx_txbuf_send.sv")
    check = "!run[k-1].open || run[k].open" if args.reverse else "!run[k].open || run[k-1].open"
    (folder / "llx_txbuf_send.sv").write_text(text[:checks] + ASSERTION.format(check=check) + text[end:])
    (folder / "walk.sby").write_text(SBY.format(slots=args.slots))

    result = subprocess.run(["sby", "-f", "walk.sby"], cwd=folder, capture_output=True, text=True, timeout=900)
    (folder / "walk.log").write_text(result.stdout + result.stderr)
    verdict = [line for line in result.stdout.splitlines() if "DONE" in line]
    print(verdict[-1] if verdict else "walk proof: no verdict")
    sys.exit(0 if result.returncode == 0 and verdict and "PASS" in verdict[-1] else 1)


if __name__ == "__main__":
    main()
